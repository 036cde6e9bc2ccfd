Top closure pass
================

Run 14 left the top with eight open sign-off items. This run takes the
causes that its reports show, puts every fix that could be justified into
one new top run from synthesis, and routes the lane again with a tighter
slew target. It ran on 8 threads for the top and 4 for the lane.

Causes and fixes
----------------

Setup from ``result_tready`` (-155.7 ps). The port budget is measured from
the registers' clock, but the result register's enable was checked at the
split clones of its clock gate, whose clock arrives about 210 ps earlier::

  0.3186 ^ clkbuf_leaf_90_clk_core/Y (BUFx12f_ASAP7_75t_L)
  1.2081 ^ u_merge.u_main_gate.u_icg_split_8/CLK (ICGx1_ASAP7_75t_R)
  -0.1557   slack (VIOLATED)

The result register now loads through a hold multiplexer on the ungated
tree. The spare entry keeps its gate, since its enable is a local register.

Port-register skew (63.2 ps against 44.45 ps). The worst port registers
were the ingest entries behind their clock gates, 63 ps after the mean of
the 960 port registers at SS. Both ingest entries now load through hold
multiplexers as well, so that every port register of ``clk_core`` hangs on
the ungated tree.

Scan outputs in functional mode (-182.6 ps). Global placement runs before
the chains are stitched, so each scan output's port buffer lay beside the
partition pin that had driven it, up to 430 um from its port, and the chain's
last flop reached it through 800 ps of repeaters. The stitch hook now puts
the port buffers back at their ports and feeds them from a buffer of their
own beside the last flop.

Slew at SS (59 pins, worst 902.8 ps). The worst net was the inverter behind
``scan_mode``, whose loads sit at the two reset synchronizers 333 um away.
The flow holds ``scan_mode`` at 0 by case analysis, so the net is constant
and repair passes it by. A first try cut its paths by a false path instead,
but that opened the synchronizers' scan bypass to timing, and the reset
inputs' bounds then ran through it into the whole reset tree without the
clock's latency (-438.3 ps at ``result_tvalid`` and 1,670 endpoints after
the tree). It was stopped after the tree step. The placement hook now strings
repeaters every 80 um toward the far loads of ``scan_mode``, and the case
analysis stays. The other 57 pins were routed nets into the partitions, up
to 378 ps where the global route had estimated them under 256 ps. The flow
now repairs data nets to a 260 ps target less its 20% margin, and the same
target went into the lane's constraints (14 pins at 323.8 ps at FF in run
12).

Clock slew at TT (92.7 ps against 60 ps). The pins sat at the far ends of
leaf nets below the split clock gates. The flow constrains clock nets to
50 ps at SS, so that the tree's repair buffers them.

Crossings (1,059 unlisted). The top's configuration now lists the commit and
snapshot handshakes, the held data they qualify and both reset synchronizers.
``signoff run --only crossings`` on run 14's database passes.

Static IR drop (8.09% VDD, 8.20% VSS at lane 2). The drop was found by
running the command's own analysis script of run 14 with the layers'
resistances scaled, one group at a time:

==================================================  ============
change to run 14's layer resistances                worst drop
==================================================  ============
none (sign-off)                                     8.09%
M8, M9 and V8 at 0.31 (the densest legal mesh)      4.79%
as above, and M7, V6, V7 at 0.31                    4.06%
as above, and M6, M7, V6, V7 nearly ideal           0.79%
M8, M9, V7, V8 nearly ideal                         3.06%
as above, and M7 nearly ideal                       2.48%
as above, and V6 nearly ideal                       2.06%
==================================================  ============

So the M8 and M9 mesh gave about half of the drop, and the rest lay at the
partitions' M6 pins, whose current the analysis takes in near each
partition's centre: with everything above M6 ideal, a lane whose centre lay
0.6 um from an M7 strap read 0.59% and one 3.6 um away read 2.06%. The
changes:

- M8 and M9 straps 1.8 um wide every 5.6 um, as dense as their 2 um width
  and 1 um spacing rules allow (1.6 um every 16 um before). Each bump now
  feeds about ten points on three straps.
- Two VDD and two VSS straps on M7 across each partition's centre line, 0.1
  um apart, added after pdngen with its own via arrays (pdngen refused
  stripes in a macro grid, PDN-0179). The core's M7 pairs moved to keep 2 um
  clear of them.
- No rows in the strips of under 6 um between a partition and the core's
  edge, where cells had read 6.7% with no strap above them.

On the new grid, with only the partitions' power, the command's analysis
script read 2.39% on VDD and 2.49% on VSS at the lanes, so this item is not
expected to close.

ECO trials
----------

A scripted ECO on the routed databases (``flow/scripts/eco.tcl``: repair
against extracted parasitics, then the changed nets routed again) was tried
on run 14's top and run 12's lane. Repair itself took a minute and found the
same 60 and 14 slew violations as sign-off, but the detailed router then
took up every net again::

  Completing 20% with 510275 violations.     (top)
  Completing 30% with 343773 violations.     (lane)

Both were stopped, since each would cost a full detailed route. The script
stays in the repository, outside the flow, and the fixes above go in before
routing instead.

Top run
-------

The top ran from synthesis to GDS on the partition views of run 12, with all
of the above. The first two starts were stopped at placement, when the scan
outputs still reached their port buffers across the die and when the ingest
entries were moved off their clock gates, and the third after the tree, as
described for ``scan_mode``.

=======================  ===============================================
step                     result
=======================  ===============================================
placement                -18.5 ps, ideal clocks
clock tree               registers 442.6 to 574.4 ps at SS, mean 525.2 ps;
                         partition clock pins 15 to 65 ps after their
                         targets (lane 3 the latest)
hold repair              9,637 buffers after the tree, 823 at global route
global route             no overflow, 9.6% of the resources, 23 min
detailed route           0 faults, about 115 min
=======================  ===============================================

Sign-off
--------

``signoff run signoff/dse_top.toml --record``. Lock, design, bench, coverage,
mutants, gatesim (24 of 24), size, equivalence, RTL, structure, placement,
macros, grid, power, routing, corners, parasitics, constraints, LVS and DRC
pass (the deck ran on 471 of the die's 2,352 windows)::

  SIGNOFF FAIL dse_top (not signed off): 23 passed; failed: crossings, electrical, levels; open: ir, slack, clocks

Crossings and electrical failed only on their pending rows, which nothing
failed under any more, and the rows are gone. Levels failed because the
partitions' sign-off runs were older than this run's RTL changes, so both
partitions were judged again afterwards. The figures:

==========================  ========================================  ==========  ==========
check                       worst                                     run 14      limit
==========================  ========================================  ==========  ==========
setup, func, SS             -69.0 ps, 589 endpoints                   -155.7 ps   0
output setup, func, SS      -20.9 ps at result_tuser[12]              -182.6 ps   0
hold, FF                    -1.8 ps, 9 scan links                     -10.7 ps    0
slew, SS                    under 320 ps                              902.8 ps    320 ps
port register skew, SS      60.7 ps, 16 of 960 registers              63.2 ps     44.45 ps
clock slew, TT              104.9 ps, 274 pins                        92.7 ps     60 ps
IR drop, VDD / VSS          2.40% / 4.31%                             8.09% / 8.20%  2%
crossings                   all listed                                1,059       0
==========================  ========================================  ==========  ==========

The setup misses fall in five groups::

  284  result_tready -> u_merge      -63.4 ps
  121  u_merge -> u_merge            -63.1 ps
   95  u_rebuild -> u_crossbar       -69.0 ps
   55  u_rebuild -> u_ingest         -19.6 ps
   34  u_merge -> u_station0         -45.2 ps

The result register on its hold multiplexer gained about 90 ps, but its
input path still spans the die's south edge, where the 258 register bits
face their ports, and the register's clock arrives before the one that
anchors the port budget. The rebuild partition's clock pin came 17 ps late
and lane 3's 65 ps late in this tree (within 15 ps in run 14), which moves
the misses onto the paths out of the rebuild partition. The ingest entries'
new multiplexers now load from ``beat_ready``, which comes from the rebuild
side.

The clock slew limit on clock nets did not reach the far sinks of the leaf
nets below the split gates, and the worst grew to 104.9 ps. The VDD drop of
2.40% lies at lane 1, as the estimate on the new grid foretold. The VSS drop
of 4.31% lies at a cluster of the tree's delay buffers beside lane 1's top
edge, where rows of BUFx24 cells draw the tree's current through the first
rows above the partition's halo.

Flat timing (``make flat-timing``, the flow's extraction of this run and the
partitions' sign-off parasitics of run 12): func setup -83.7 ps at SS (527
endpoints), hold -10.2 ps at FF (122 endpoints), shift passes at SS.
Port-register skew 64.3 ps at the top (123.2 in run 14), 37.5 to 43.6 ps in
the lane copies and 34.9 ps in the rebuild copy, against 30 ps.

The top's scan chains flush (``make scan-flush LEVEL=dse_top``: 6 chains).
This was the check's first run on the top with partition segments, and it
stopped on a parsing error of its own in the segment lines, fixed here. The
Vt mix passes (SLVT 4.2% of the top's cells) and so do the channel widths.

Lane run
--------

The lane ran from synthesis to GDS in its own flow variant with the 260 ps
slew target, and its sign-off run passed every check but the record, which
needs the run on the lane's own configuration:

==========================  ==============  ==============
figure                      run 12          run 15
==========================  ==============  ==============
setup, SS                   +12.9 ps        +26.2 ps
hold, FF                    +10.0 ps        +1.9 ps
slew, worst                 323.8 ps (FF)   249.8 ps (FF)
IR drop, VDD / VSS          0.62%           0.65% / 0.58%
port register skew, SS      -               23.7 ps
==========================  ==============  ==============

Since the lane's abstract keeps its own routing shapes, the top, routed
around the shapes of run 12, could not take the new lane without routing
again. The new lane therefore replaced the old one only after the top's
sign-off run, and was then recorded on the lane's configuration
(``signoff run signoff/dse_lane.toml --record``, routed utilization 53.1%).
The first recorded run failed only on the pending row of the old slew miss,
which nothing failed under any more; with the row gone the lane passes. The
rebuild partition, unchanged since run 12, was judged again for the RTL
changes of this run and passes (setup +65.9 ps, hold +4.8 ps)::

  SIGNOFF PASS dse_rebuild: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Not done
--------

- The top's next run on the lane of run 15.
- The result interface's port budget, the rebuild partition's outputs and
  the clock slew below the split gates (see above).
- The ECO stage (see above).
