Release run
===========

This run builds every level from a clean checkout with ``make signoff
SIGNOFF_FLAGS=--record``, in a folder of its own, and takes the top on the
lane of run 15 for the first time. The partitions ran on 4 threads each and
the top on 12. The top's flow carries the fixes that run 15's reports and
three trials at the clock tree called for. The RTL is unchanged since run 15
and is frozen with this run.

Partitions
----------

Both partitions came out of the clean checkout identical to the databases
of runs 15 (lane) and 12 (rebuild): the final DEF, the netlist, the LEF and
the timing views have the same checksums. Their sign-off runs started as
soon as their views were written, beside the top's flow::

  SIGNOFF PASS dse_rebuild: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS dse_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Their recorded figures equal those of runs 15 and 12.

Causes and fixes at the top
---------------------------

VSS drop of 4.31% (run 15). The drop rose smoothly along the first row above
lane 1 from x = 280 um to a peak at 303.5 um and fell again towards 333 um,
as on a rail fed only at its ends. The database showed why: pdngen had put
M2 to M5 vias on that row's VSS rail at 260.0, 270.8 and 281.6 um and then
none until 335.6 um, since it stopped the M5 VSS straps there one rail
higher (156.577 um against the rail at 156.06 um). A scan of every
followpin rail for its longest stretch without a via found this one (59.4
um) and the rail along the hub column's south edge (47.8 um), and nothing
else over 25 um. Rows now start 2.28 um above the lanes' north edges, on
the VDD rail, and the same scan of the new grid finds only the south-edge
rail.

Clock slew at TT (104.9 ps on 274 pins). The pins over the limit sat on 16
leaf nets of the ungated tree, each with 17 to 25 sinks over 50 to 70 um,
where the tree builder had chosen clusters of 20 sinks within 50 um. The
leaves now take at most 12 sinks within 35 um. In the trials this also
lowered the mean register arrival from 579.5 to 508.3 ps, since the builder
needed three delay buffers on the ungated branch instead of six.

Partition outputs. ``rebuilt_data`` left the rebuild partition 626 ps after
its clock pin, against 406 ps for ``rebuilt_lane``, because its pins drove
top wires of up to 15 fF through the partition's own small port buffers::

  14.9  120.7  625.8  994.7 ^ u_rebuild/rebuilt_data[237] (dse_rebuild)

A buffer now stands just outside each of the 1,444 partition output pins.
In trial c it brought the rebuild-to-crossbar misses from 38 to 24
endpoints at the tree, while those from the rebuild partition into the
ingest register rose from 29 to 80.

Hold margin on partition arcs. Flat timing of run 15 found lane 1's match
outputs into station 1 at -10.2 ps of hold at FF, where sign-off on the
lane's views read +10.4 ps for the same path. The top's flow now repairs
hold with the partitions' arcs derated by 0.85 early instead of 0.95, about
20 ps on a lane's outputs at FF. Sign-off's constraints are unchanged.

Early input registers. A placement hook delays the clock leaves of
registers that the ingest and result inputs reach, when they come more than
10 ps before the register mean. In the trials no leaf was that early at the
tree step (it found 16 on trial b's database after repair), so it inserted
nothing.

Result register. Run 15's result register sat next to the merge, 200 um
from its pins, so both the outputs and ``result_tready``'s load fanout
crossed the hub column within their 445 ps budgets. Three trials to put it
beside the pins failed and none is in this run:

- An inclusive region in the floorplan had no effect: the placers keep a
  cell in a region only as a member of its group. The reset synchronizers'
  regions have never held their cells either, though both synchronizers
  land within 3 um of them.
- With a group, global placement diverged at its first iteration, twice,
  with a 10 um and a 20 um band::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

- Moving the register, its input multiplexers and the ``result_tready``
  logic into the band after global placement (trial d) left the load
  enable's buffer tree spread over the old positions: -286.3 ps at the
  tree, against -59.2 ps without the move.

Trials at the clock tree
------------------------

==========  ===============================  ========  =========  =================
trial       change                           WNS       hold       register mean
==========  ===============================  ========  =========  =================
a           none, lane of run 15             -58.9 ps  +12.0 ps   579.5 ps
b           leaves of 12, rows at 2.28 um    -56.1 ps  +11.5 ps   508.3 ps
c           b and partition output buffers   -56.1 ps  +12.0 ps   508.3 ps
d           c and the moved result register  -312.1 ps +6.1 ps    -
==========  ===============================  ========  =========  =================

WNS and hold are the flow's own after repair at the tree, with both corners
loaded. Trial c reached global route with no overflow (9.57% of the
resources), as did this run.

Top run
-------

=======================  ===============================================
step                     result
=======================  ===============================================
placement                9.5 min for the timing-driven global placement;
                         1,444 partition output buffers
clock tree               registers 417.3 to 555.4 ps at SS, mean 508.3 ps
                         (525.2 in run 15); lane 0 and lane 3 clock pins
                         58 and 74 ps after their targets, the rebuild's
                         33 ps; 4,708 hold buffers (9,637 in run 15)
global route             no overflow, 9.57% of the resources, 23 min,
                         604 more hold buffers
detailed route           0 faults, 101 min on 12 threads
=======================  ===============================================

Sign-off
--------

``make signoff`` ran ``signoff run signoff/dse_top.toml --record`` once the
top's views were written, beside the project's own checks::

  SIGNOFF OPEN dse_top (not signed off): 25 passed; open: ir, slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

==========================  ========================================  ==========  ==========
check                       worst                                     run 15      limit
==========================  ========================================  ==========  ==========
setup, func, SS             -57.2 ps, 503 endpoints                   -69.0 ps    0
output setup, func, SS      -3.9 ps at result_tuser[17]               -20.9 ps    0
hold, FF                    -6.2 ps, 2 ingest inputs                  -1.8 ps     0
port register skew, SS      passes                                    60.7 ps     44.45 ps
clock slew, TT              73.7 ps, 65 pins                          104.9 ps    60 ps
IR drop, VDD / VSS          2.40% / 2.47%                             2.40% / 4.31%  2%
==========================  ========================================  ==========  ==========

Every other check passes, DRC on the deck's 471 sampled windows of 2,352
among them, and each open item fails only under its row in
``signoff/pending``. ``make signoff`` itself ended with status 1, since flat
timing failed (below). It took 3 h 34 min from its start to the top's
verdict. The partitions' flows had been run before it in the same folder,
by ``make lane-views`` and ``make rebuild-views`` side by side (87 and 59
min) on the commit before the top's changes, which leaves the partitions'
inputs as they are, so ``make signoff`` found them up to date.

The setup misses fall in three groups::

  295  result_tready -> u_merge      -57.2 ps
  151  u_merge -> u_merge            -52.3 ps
   57  u_rebuild -> u_crossbar       -25.5 ps

The misses from the rebuild partition into the ingest register and from the
merge into station 0 are gone. The result register still sits 200 um from
its pins, and ``result_tready`` loses about 56 ps of its budget to the 5%
derates on 500 ps of clock latency between the register that anchors the
budget and the one that captures. Both VDD and VSS drops now lie at the
points where the analysis takes in a lane's whole current, 0.35 um from the
nearest strap of the net.

Own checks, run by the same ``make signoff``:

- Flat timing: func setup -79.5 ps at SS (494 endpoints; -83.7 ps in run
  15), hold +1.4 ps at FF (-10.2 ps, 122 endpoints, in run 15), shift mode
  passes at both corners. Port-register skew at SS 57.4 ps at the top and
  34.8 ps in every partition copy, against 30 ps.
- Four-state reset simulation, Vt mix (SLVT 7.6%, 0.0% and 4.0% of the
  lane's, rebuild's and top's cells), routed utilization (53.1%, 52.7%) and
  channel widths pass, and the scan chains flush at every level (4, 4 and 6
  chains).

What was not done
-----------------

- The result register band, which needs a placement method that neither
  diverges nor leaves the enable's buffer tree behind.
- A routed-database ECO for the two hold misses and the output miss.
- The lane clock pins' lateness (lanes 0 and 3) was not addressed.
