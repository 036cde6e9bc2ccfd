Cornerstone-DSE port budgets and floorplan figures
==================================================

Both partitions register every input at the port and drive every output from a
flop, and so does the top on the other side of each boundary. A path across a
boundary therefore starts at one register, crosses one wire and ends at
another, and its budget follows from the length of that wire. This document
derives the figures that the floorplan script and the constraints use. The
script (``flow/scripts/floorplan.py``) recomputes every figure from the frozen
outline (``flow/floorplan/outline.yaml``), the synthesized netlists and their
wire counts, and writes them to ``floorplan.json`` in the level's floorplan
folder of the build. If you change the outline or the RTL, rerun it and compare
that file with the tables below.

Outline
-------

All lengths are in um, with the origin at the southwest corner of the die.

==========================  =====================  ==================================
item                        frozen figure          derived from
==========================  =====================  ==================================
die bounding box            554 x 418              rows of lanes, spine, edge margins
notch (decoder array)       x 332 to 554,          40% of the width, half the height
                            y 209 to 418
lane                        158 x 150              lane area at 52%, SRAM stack height
rebuild partition           102 x 179              rebuild area at 52%, room under the strip
spine                       y 154 to 264           wire count at the hub end
strip under the notch       y 183 to 209           ingest wire count and one register band
hub column                  x 332 to 448           what is left between lane 1 and rebuild
edge margin                 4                      partition to die edge
plain channel               12                     between lanes 0 and 1, and 3 and 2
==========================  =====================  ==================================

Lanes 0 and 1 stand at y = 4 with their pins on the north edge. Lanes 3 and 2
stand at y = 264, mirrored about the x axis (MX), so their pins face the spine
too. The rebuild partition stands at x = 448, y = 4, with its pins on its west
edge facing the hub column. The notch carries a placement blockage and an
obstruction on M1 to M9, and the die is the L-shaped polygon, so it has no rows
or pins.

Partition sizes
---------------

A partition's core area is its scan netlist's cell area, grown by 20% for the
clock tree, buffers and repair, plus its SRAMs, divided by the 52% target.
Flops count at the area of their scan twin (SDFHx1 for DFFHQNx1), which the flow
swaps in at the floorplan.

===========  ==========  ======  ==========  ==========  ========  ==========
partition    cells       SRAMs   cell area   SRAM area   needed    frozen
===========  ==========  ======  ==========  ==========  ========  ==========
dse_lane     22,498      12      3,228       8,427       23,655    23,700
dse_rebuild  18,224      8       3,161       5,618       18,105    18,258
===========  ==========  ======  ==========  ==========  ========  ==========

Areas are in um2, and the cell counts are those of the first synthesis with
eight predicates. A lane's height is set by its SRAM stacks: three SRAMs of
42 um stand in each column, so 150 um leaves a 22 um band along the pin edge for
the port registers. Its width then follows from the area, so the pin edge is
the long one. The rebuild partition takes the height left under the strip, and
its width follows from its area.

Inside a partition the SRAMs stand in facing pairs of columns, the west column
of a pair mirrored (MY) so that both pin edges face the gap between them (12 um
in a lane, 8 um in the rebuild partition). Each column holds one 64-bit part of
every bank, so a data bus splits into four 64-bit slices, each beside its own
column. In a lane the pairs stand at the west and east ends, against the south
edge, and the slices' pins lie above them on the north edge with the control
pins between. In the rebuild partition both pairs stand against the east edge,
and the west edge is shared out by pin count: the south pair's slices, the
control pins, then the north pair's slices.

The script stops when its estimate of routed utilization exceeds the target by
more than two points, which means that the frozen outline no longer fits the
netlist.

Spine and strip
---------------

Every lane's wires run along the spine to the hub, because lanes 1 and 2 join
it at its hub end. Top-level buses use the horizontal layers M4 (pitch
0.048 um) and M6 (0.064 um) at 60% of their tracks, which gives 21.9 wires for
each um of height.

=========================  =======  ==========  =======
channel                    wires    needed um   frozen
=========================  =======  ==========  =======
spine, at the hub end      2,396    109.5       110
strip under the notch      327      24.9        26
=========================  =======  ==========  =======

The spine's count is every signal pin of the four lane instances in the top
netlist. The strip holds the ingest register and the ingest bus to the hub, so
it gets the bus's height plus a 10 um band for the register.

Wire delay
----------

``flow/scripts/wire_delay.tcl`` measures a line of BUFx12f (LVT) repeaters at
the slow corner with the flow's own wire model. Repeaters every 100 to 125 um
give the lowest delay:

=====  ================  ===============
layer  every 100 um      every 125 um
=====  ================  ===============
M4     518 ps/mm         517 ps/mm
M6     415 ps/mm         398 ps/mm
=====  ================  ===============

The budgets take 520 ps/mm, the M4 figure, because a bus cannot count on M6
alone, and add the 5% late derate that the constraints apply to nets and
cells, which gives 0.546 ps for each um.

Partition port budgets
----------------------

The top register across each boundary is a station for a lane and the hub for
the rebuild partition. The stations of the near lanes (1 and 2) stand at the
hub, taken as the point where the notch's west edge meets the spine's middle
(x = 332, y = 181.5). The stations of the far lanes (0 and 3) stand halfway
along the spine, between the centre of their pins and the hub. The distance
that counts is the Manhattan distance from the station to the farthest signal
pin of the partition.

An input budget is the station's clock-to-output time with its derate
(63 ps x 1.05), the wire, and 30 ps for the skew between the port registers of
the two levels, which sign-off holds within 30 ps of the mean arrival on ASAP7.
An output budget is the wire, the station's setup time (44 ps) and the same
30 ps. The register figures are those of SDFHx1 at the slow corner in the
placed lane.

==========  ==============  =========  ==========  ===========
instance    farthest pin    wire       input       output
==========  ==============  =========  ==========  ===========
u_lane0     257.7 um        141 ps     237 ps      215 ps
u_lane1     184.7 um        101 ps     197 ps      175 ps
u_lane2     239.7 um        131 ps     227 ps      205 ps
u_lane3     257.7 um        141 ps     237 ps      215 ps
u_rebuild   292.6 um        160 ps     256 ps      234 ps
==========  ==============  =========  ==========  ===========

Every lane instance shares one view, so the lane takes the worst of the four:
237 ps in and 215 ps out (``flow/constraints/dse_lane_func.sdc``). The rebuild
partition takes 256 ps in and 234 ps out
(``flow/constraints/dse_rebuild_func.sdc``). A lane therefore keeps
889 - 27 - 237 = 625 ps from an input pin to its port register, and
889 - 27 - 215 = 647 ps from its output register to the pin.

The core reset and scan enable are global nets of the top. The reset leaves its
synchronizer beside the ``rst_core_n`` pin at the corner of the L, and its
farthest partition pin is 382.2 um away, so both inputs get
96 + 209 = 305 ps.

Budgets are counted from the mean clock arrival at the partition's registers
(``at_mean_arrival``), so the clock tree of either level does not enter them.
In shift mode every port of a partition gets 4.0 ns in and out: the
neighbouring chain segment drives ``scan_in`` and takes ``scan_out``, and the
top's wire between two segments then has 2.0 ns of the 10 ns cycle.

Constraints and closure
~~~~~~~~~~~~~~~~~~~~~~~

Each partition was closed against the delays below, which its functional
constraints set by port group on ``clk_core`` (``flow/constraints/dse_lane_func.sdc``
and ``flow/constraints/dse_rebuild_func.sdc``). Every delay counts from the
mean clock arrival at the partition's registers, and every minimum is 0. The
last two columns give the least slack across each boundary when the top is
timed flat with both levels' netlists and parasitics (``make flat-timing``).

===============  ==============================  ====  =======  ===================  =====================
partition        port group                      dir   max ps   flat setup, SS       flat hold, FF
===============  ==============================  ====  =======  ===================  =====================
``dse_lane``     ``wr_*``, ``emit_*``,           in    237      +0.3 ps or more      +2.0 ps or more
                 ``cfg_*``, ``match_ready``,                    (run 29)             (run 29)
                 ``scan_in[3:0]``
``dse_lane``     ``match_*`` outputs,            out   215      +0.3 ps or more      +2.0 ps or more
                 ``slot_done_*``,                               (run 29)             (run 29)
                 ``scan_out[3:0]``
``dse_lane``     ``rst_core_n``                  in    305      +0.3 ps or more      +2.0 ps or more
                                                                (run 29)             (run 29)
``dse_lane``     ``scan_enable``                 in    305      held at 0, untimed   held at 0, untimed
``dse_rebuild``  ``copy_*`` inputs,              in    256      +0.3 ps or more      +2.0 ps or more
                 ``scan_in[3:0]``                               (run 29)             (run 29)
``dse_rebuild``  ``copy_credit``,                out   234      +0.3 ps or more      +2.0 ps or more
                 ``rebuilt_*``, ``check_*``,                    (run 29)             (run 29)
                 ``scan_out[3:0]``
``dse_rebuild``  ``rst_core_n``                  in    305      +0.3 ps or more      +2.0 ps or more
                                                                (run 29)             (run 29)
``dse_rebuild``  ``scan_enable``                 in    305      held at 0, untimed   held at 0, untimed
both             every port, shift mode          both  4,000    passes (run 29)      passes (run 29)
===============  ==============================  ====  =======  ===================  =====================

Run 29's flat timing gives the worst slack of the whole block in each
session, so every boundary holds at least these figures. The functional
setup figure at SS belongs to a path inside the top (the merge's head-lane
select into the result stage), not to a boundary; the boundaries' own
slacks were not listed one by one in this run.

=======================  ============  ============
session                  setup WNS     hold WNS
=======================  ============  ============
functional, SS           +0.3 ps       +16.0 ps
shift, SS                +280.4 ps     +16.8 ps
functional, FF           +177.4 ps     +2.0 ps
shift, FF                +565.2 ps     +2.0 ps
=======================  ============  ============

Inside each partition the same constraints closed in sign-off, at +48.9 ps of
setup at SS and +2.0 ps of hold at FF in the lane, and +149.7 ps and +5.8 ps
in the rebuild partition (run 22, every path of the partition). The budgets
also assume at most 30 ps between the port registers of the two levels. Run
29's flat timing reads 14.0 ps at the top's ``clk_core`` registers, 29.7 ps
at its ``clk_apb`` registers, 29.4 ps in each lane copy and 27.4 ps in the
rebuild copy at SS, and at most 25.4 ps at FF.

Top port budgets
----------------

The top's port budgets are the specification's: ingest 311 ps, results 445 ps
and APB 2.0 ns, in and out, each port driven by BUFx2_ASAP7_75t_R and loaded
with 5 fF. The scan ports get 4.0 ns in shift mode, the time at which the
tester drives and strobes them, which leaves 6.0 ns of the cycle for the tester
and the package. In functional mode they carry nothing, and get the same 40% of
their chain's clock period (356 ps on ``clk_core``, 2.0 ns on ``clk_apb``).
