Cornerstone-DSE integration notes
=================================

``dse_top`` is delivered to the SSD controller's die as one hardened block in
ASAP7. It occupies an L-shaped outline of 554 x 418 um. The northeast notch,
from x = 332 um, y = 209 um to the corner, is left empty on every layer for the
LDPC decoder array. The block contains four placements of the lane partition
``dse_lane`` and one of the rebuild partition ``dse_rebuild``, each a hardened
block of its own, and 56 single-port SRAMs (``fakeram_256x64``) inside them.
The block routes signals on M1 to M7 and carries its supply mesh on M8 and M9.
What the block does at its ports and registers is specified in
*Cornerstone-DSE interface*, and these notes do not repeat it.

The block is not signed off yet. Release 1.0 is commit ``45a5ca1``, and its
release run (run 24, ``make signoff`` from a clean checkout) is the source of
the views under "Hand-off views" and of the top's figures in these notes,
unless a figure names another run. In that run the partitions pass sign-off
(with the same views as run 22, whose clock trees balance their port
registers), and the top, with the result stage (*Cornerstone-DSE
interface*, section "Result stream") and a clock trunk, is open in setup,
hold, clock slew and static IR drop by the figures under "Open items".

Hand-off views
--------------

``make handoff`` runs every level through the flow to its timing views and then
writes the hand-off into ``build/handoff``. ``make handoff-collect`` does the
second step alone, from the views already in the build. The script behind both
(``scripts/handoff_manifest.py``) fails when an input is missing, when a view
names another level or a Liberty file another corner, or when the partitions in
the top's GDS differ from their own GDS. It builds the hand-off in a folder
beside ``build/handoff`` and renames it at the end, so a failed run leaves no
hand-off behind.

==============================  =========================  ================================================
file                            levels                     content
==============================  =========================  ================================================
``dse_top/dse_top.gds``         ``dse_top``                layout of the assembled engine, both partitions
                                                           merged in
``LEVEL/LEVEL.lef``             all three                  abstract with pins and the layout's own shapes
                                                           as obstructions
``LEVEL/LEVEL_slow.lib``        all three                  timing view at SS, 0.63 V, 100 C
``LEVEL/LEVEL_typical.lib``     all three                  timing view at TT, 0.70 V, 25 C
``LEVEL/LEVEL_fast.lib``        all three                  timing view at FF, 0.77 V, 0 C
``LEVEL/LEVEL_CORNER.latency``  all three                  mean ``clk_core`` arrival at the level's
                                                           registers, in ps
``LEVEL/LEVEL.v``               all three                  routed netlist
``LEVEL/LEVEL.spef``            all three                  parasitics of the routed layout
``LEVEL/LEVEL_func.sdc``        all three                  functional-mode constraints
``LEVEL/LEVEL_shift.sdc``       all three                  scan shift-mode constraints
``doc/*.rst``                   -                          the interface specification, these notes, the
                                                           port budgets and the ingest pin order
``manifest.txt``                -                          every file with its size, SHA-256 checksum and
                                                           content, and notes on the GDS, SPEF and SDC
``SHA256SUMS``                  -                          checksums in the format of ``sha256sum -c``
==============================  =========================  ================================================

You integrate the block from the ``dse_top`` set. The partition sets are there
so that you can time the block flat and check the partitions' abstracts.

Layout
~~~~~~

The flow writes the top's GDS with the partitions' own GDS read in. The script
reads that GDS with KLayout and checks that ``dse_top`` places ``dse_lane`` four
times and ``dse_rebuild`` once, and that each partition cell holds the same
shapes and child cells as the partition's own GDS. When a partition cell is
empty, the script merges the partition's GDS into it and checks the result the
same way. The manifest states which of the two happened.

``fakeram_256x64`` has no GDS. The platform provides only its LEF and a typical
Liberty view, so it stays a black box in the assembled layout: an empty cell,
placed 56 times, that takes its outline and pins from the LEF. Sign-off ran DRC
and LVS with these SRAMs taken as their LEF pins. You must supply the SRAM's
layout from its provider before tape-out, and check it again in place.

Timing views and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty view is written by OpenSTA's ``write_timing_model`` in a session
that loads its own corner alone, since with several corners loaded the fast view
would take the slow clock-to-output and hide hold misses at the next level. The
views are written without a driving cell on the clock, so that the clock
buffer's delay is not counted into every arc. The clock insertion delay of the
level is carried in the arcs.

The SPEF of each level is the extraction that the flow makes of the routed
layout with OpenRCX and the platform's rules (``rcx_patterns.rules``). Those
rules hold a single model, and the platform has no other RC corner, so each
level has one SPEF and it serves the SS, TT and FF views alike. Sign-off
extracts afresh for each corner, and its three files are identical to each
other and to the flow's SPEF apart from the date line (compared on the
partitions of run 17). The script fails if the rules ever hold more than one
model.

To time the block flat, read the Liberty files of a corner together with the
platform's ``fakeram_256x64.lib``, read the three netlists and link
``dse_top``. Then read ``dse_top.spef``, and each partition's SPEF with
``-path`` and each of its instances (``u_lane0`` to ``u_lane3``,
``u_rebuild``). Derate the SRAM arcs by 0.90 early and 1.10 late yourself,
because the top's constraints see the partitions as abstracts and cannot name
their SRAMs. ``make flat-timing`` does the same on the build.

Constraints
~~~~~~~~~~~

The constraints are arranged by mode. The functional mode times ``clk_core`` at
889 ps and ``clk_apb`` at 5.0 ns. The shift mode times both at 10 ns. Setup
uncertainty is 27 ps and hold uncertainty 8 ps, with 5% derates early and late
on cells and nets.

Every SDC sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which
anchors each port budget at the mean clock arrival of the level's own
registers. Before the clock tree it gives ``-clock`` alone, and on a routed
layout it adds a ``-reference_pin`` at that mean, so you must set
``::clock_tree_built`` to 1 before you read the SDC of a routed level. If you
do not have that file, replace the call with ``-clock clk_core`` (or
``clk_apb``) and add the level's insertion delay from its ``.latency`` file to
your own side of each budget. Read the SDC with ``DSE_IMPLEMENTATION`` and
``DSE_WRITE_VIEWS`` unset in the environment, since those select the flow's
variants.

Clocks
------

==============  =====================  ==========  =============================================
clock           port side              shift       notes
==============  =====================  ==========  =============================================
``clk_core``    notch's south-facing   10 ns       889 ps (1.125 GHz) in functional mode, the
                edge, beside ingest                only clock of the partitions
``clk_apb``     west edge              10 ns       5.0 ns (200 MHz) in functional mode,
                                                   asynchronous to ``clk_core``
==============  =====================  ==========  =============================================

The two clocks meet only in the settings block, through the commit and snapshot
handshakes and the reset synchronizers. You may drive them from unrelated
sources and need not balance one against the other.

Port budgets count from the mean clock arrival at the block's registers, so a
register of yours that talks to a port must see its clock edge at the same time
as the block's registers do. That time is the arrival at the block's
``clk_core`` pin plus the block's insertion delay, so your tree must reach the
block's pin earlier than your own registers by that delay.

Insertion delay
~~~~~~~~~~~~~~~

The mean register latency of each level is measured from its ``clk_core``
pin and written beside its views (``LEVEL_CORNER.latency``). The figures are
those of the release run's views (run 24; the partitions' are the same as
run 22's).

===============  ========  ========  ========
level            SS        TT        FF
===============  ========  ========  ========
``dse_lane``     247.8 ps  187.9 ps  153.3 ps
``dse_rebuild``  234.9 ps  175.9 ps  141.8 ps
``dse_top``      423.8 ps  316.7 ps  256.7 ps
===============  ========  ========  ========

The top's tree starts with a root buffer at the ``clk_core`` port. Repeated
lines (``BUFx12f`` every 80 um) run from it to each pair of lanes facing the
spine and down the hub column to the rebuild partition, and a buffer beside
each partition's pin takes the clock from its line's end. A second root
buffer heads a register trunk with arms along the spine, the hub column and
the strip, and each of its repeaters is a tap that clocks the registers and
clock gates nearest to it. Every branch, with a partition counted at its pin
plus the insertion delay above, is padded with delay buffers to the slowest
one at SS. After the release, the tree builder's buffers below each tap are
first moved to the middle of their loads and their driver
(``flow/scripts/clock_centre.tcl``), since the builder had left many of them
on the tap's row, up to 51 um from their registers.

For the top, run 24's tree step put every branch within -6.0 to +9.1 ps of
its 423.1 ps target at SS (sign-off's constraints, parasitics estimated from
the placement, clock wires at 12 ohm/um and 0.13 fF/um). Its flat timing on
the routed top (the flow's SPEF) gives these figures at SS, with run 21's
for comparison. The ``dse_top_CORNER.latency`` files of a routed build give
the mean at each corner.

==================================================  ==================  ==================
figure (SS, routed, flat)                           run 24              run 21
==================================================  ==================  ==================
registers of the top, earliest to latest            209.8 to 493.6 ps   193.4 to 510.3 ps
mean register arrival of the top                    415.4 ps            433.9 ps
partitions' registers, mean                         445.4 to 464.9 ps   472.0 to 485.3 ps
port-register skew, top (``clk_core``)              23.1 ps             16.6 ps
port-register skew, top (``clk_apb``)               23.4 ps             34.6 ps
port-register skew, lane and rebuild copies         29.4, 27.4 ps       34.4, 35.2 ps
==================================================  ==================  ==================

The earliest figure is a ``clk_apb`` register, which the flat report counts
in the top's group. At FF, run 24 reads 22.0 ps at the top's ``clk_core``
port registers, 14.1 ps at its ``clk_apb`` ones, 22.6 ps in the lane copies
and 16.4 ps in the rebuild copy. In run 20, whose tree step estimated the
clock wires at the platform's values, the routed branches spread over 49.5
ps where the tree step saw 12.1, and the top's ``clk_core`` port registers
over 48.0 ps. The port budgets allow 30 ps of skew at the port registers.

Ports and budgets
-----------------

Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF in the
constraints. The budget is what your side of the port may use, counted from the
common clock edge at the registers.

=======================================  ==============  ==================  ========
ports                                    side            budget, functional  shift
=======================================  ==============  ==================  ========
``ingest_*``                             notch's         311 ps in and out   4.0 ns
                                         south-facing
                                         edge
``result_*``                             south edge,     445 ps in and out   4.0 ns
                                         under the hub
                                         column
``apb_*``                                west edge       2.0 ns in and out   4.0 ns
``scan_in[3:0]``, ``scan_out[3:0]``      west edge       356 ps              4.0 ns
``scan_in[5:4]``, ``scan_out[5:4]``      west edge       2.0 ns              4.0 ns
=======================================  ==============  ==================  ========

The budgets are derived in *Cornerstone-DSE port budgets and floorplan
figures*.

Ingest pins
-----------

The ingest interface enters on the notch's south-facing edge (y = 209 um),
next to the decoder array that delivers the pages. Its 327 pins are M5
shapes of 0.024 x 0.5 um, placed west to east in this order:

===================================  =====  ==================
pins                                 count  x (um)
===================================  =====  ==================
``ingest_tdata[0]`` to ``[255]``     256    335.628 to 503.052
``ingest_tlast``                     1      503.724
``ingest_tready``                    1      504.348
``ingest_tuser[0]`` to ``[67]``      68     505.020 to 549.036
``ingest_tvalid``                    1      549.660
===================================  =====  ==================

The pins are spread evenly along the edge and each is set on its nearest M5
track, so the pitch alternates between 0.624 and 0.672 um (0.657 um on
average). ``clk_core`` and ``rst_core_n`` are placed west of the bus on the
same edge, at x = 334.332 and 335.004 um.

*dse_top ingest pin order* gives every ingest pin with its bit, direction,
layer, x position and pitch to its western neighbour. It is written by
scripts/ingest_pin_order.py from the routed top of run 19, and its first
lines name the database that it was read from. The placed top gives the
same table, since the pins are fixed at the floorplan, and so does the
release run's routed top (run 24: the same 327 rows, only the header's
database path differs). Place the decoder's output pins at the
same x positions, so that every bit reaches its pin on a straight M5 wire and
the bus needs no reordering at the boundary. CI regenerates the top's
floorplan from the frozen outline and checks that every ingest pin lies on
this edge, in the table's order and at the table's layer and x position
(``make ci-ingest-order``). After a change to the top's ports or outline,
write the table again from the placed or routed top with the command in
its first lines.

Resets
------

Both resets are active low and are synchronized in their own domain, assertion
and release alike. A reset therefore takes effect only while its clock runs,
and the ports change only after a clock edge. Each partition takes a further
registered copy of the synchronized core reset, and the minimum lengths below
count that stage.

==============  ============  ================  ==========================================
reset           clock         minimum low time  ports held
==============  ============  ================  ==========================================
``rst_core_n``  ``clk_core``  4 ``clk_core``    ``ingest_tready`` and ``result_tvalid``
                              cycles            are 0 from the third ``clk_core`` edge after
                                                the fall, every other output is known from
                                                the fifth
``rst_apb_n``   ``clk_apb``   4 ``clk_apb``     ``apb_pready`` is 0 from the third
                              cycles            ``clk_apb`` edge after the fall
==============  ============  ================  ==========================================

Either reset may be asserted alone, and traffic in the other domain goes on.
At power-up, ``rst_apb_n`` must have been low for its minimum length, with
``clk_apb`` running, before ``rst_core_n`` is released. What each reset
clears, and how the block restarts after it, is given in *Cornerstone-DSE
interface*, section "Resets".

In functional mode each reset pin reaches only the first stage of its
synchronizer, placed beside the pin. The constraints bound that wire by 889 ps
(``rst_core_n``) and 2.0 ns (``rst_apb_n``) from the pin, and drop its hold
check, since the input is asynchronous. With ``scan_mode`` at 1 the
synchronizers are bypassed, and each reset pin then reaches every register of
its clock within the 5.0 ns that the shift constraints allow.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The top's mesh uses M8 and
M9 (1.8 um straps, a pair every 5.6 um), and the package bumps land on M9. M7
straps stand in pairs every 10.8 um, and each partition has two more pairs
across its centre line. The partitions have their supply pins on M6, which the
mesh reaches through stacked vias.

The bump map is a checkerboard on a 50 um grid from the die origin. A bump
stands at (25 + 50 i, 25 + 50 j) um, on ``VDD`` where i + j is even and on
``VSS`` where it is odd. Each bump has a 16 um pad, and a bump is left out where
its pad would pass the die edge or enter the notch. The four bumps of column
i = 6 above the notch's south edge (j from 4 to 7) would cross its west edge
by 1 um, so they stand 1.5 um further west, at x = 323.5 um.

======  =====  ============================================================
rail    bumps  positions
======  =====  ============================================================
VDD     36     i + j even, i from 0 to 10, j from 0 to 7, none with
               i >= 7 and j >= 4
VSS     36     i + j odd, the same range and exclusion
======  =====  ============================================================

Without those four bumps no ``VSS`` bump stood within 90 um of the north-east
corner of ``u_lane2``.

The static IR-drop limit of 3% of the supply is shared between the levels,
since their drops add. The top's mesh may drop 2% and each partition 1%. The
top's analysis feeds each rail at three points along every M9 strap of that
rail under each of its pads, about ten points a bump
(``scripts/bump_sources.py`` writes them into the sign-off configuration), and
charges each partition with the power of its own sign-off run.

===============  ======  ===========  ========================
level            limit   static drop  power at TT, workload
===============  ======  ===========  ========================
``dse_lane``     1%      0.41%        85.3 mW
``dse_rebuild``  1%      0.50%        68.5 mW
``dse_top``      2%      2.39% VDD,   431.9 mW, whole block
                         2.33% VSS
===============  ======  ===========  ========================

The figures are from the release run (run 24); the partitions' equal run 22's
and the top's drop run 23's.
The top's analysis takes in each lane's whole current at points on one
vertical line of its supply pins, and most of the top's drop at a lane's
terminal is the mesh carrying that current to the line. With the current
drawn over the lane's via landings, the same network drops 1.64% on VDD and
1.42% on VSS (a trial on run 21's grid, see run 23's record), and the top's
own cells drop 0.93% and 0.91% in run 24. Added to a lane's 0.41%, the
analysis' 2.39% gives 2.80%, within the 3% of the whole. The item stays
open (see below).

Scan
----

The block has six scan chains. Chains 0 to 3 are on ``clk_core`` and run through
one chain of every partition before the top's own flops. Chains 4 and 5 are on
``clk_apb`` and hold only top flops. No chain mixes the two clocks or ends on a
synchronizer's first stage. Every chain flop is an ASAP7 scan flop with only a
``QN`` output, so each flop inverts the shifted data.

=====  ============  =============================================  ===========
chain  clock         path from ``scan_in[i]`` to ``scan_out[i]``    flops
=====  ============  =============================================  ===========
0      ``clk_core``  ``u_lane0``, ``u_lane1``, ``u_lane2``,         7,832
                     ``u_lane3`` and ``u_rebuild`` chain 0,
                     then 2,313 top flops
1      ``clk_core``  the same partitions' chain 1, 2,314 top flops  7,834
2      ``clk_core``  the same partitions' chain 2, 2,314 top flops  7,833
3      ``clk_core``  the same partitions' chain 3, 2,314 top flops  7,838
4      ``clk_apb``   top flops only                                 968
5      ``clk_apb``   top flops only                                 968
=====  ============  =============================================  ===========

A lane's chains hold 1,091, 1,091, 1,091 and 1,092 flops, and the rebuild
partition's 1,155, 1,156, 1,155 and 1,156 (stitching logs of run 17). The top's
own counts come from the stitching log of run 17's trial a, which had the RTL of
run 16. The result stage adds flops to the top, so its counts will change with
the next routed build. Every chain of every level passed the scan flush in
run 16 (4, 4 and 6 chains).

To shift, hold ``scan_enable``, ``scan_mode`` and both resets at 1 and run both
clocks at 100 MHz. The tester drives and strobes every port 4.0 ns from the
shift edge, which leaves 6.0 ns of the 10 ns cycle for its own skew and the
package. A full load of the longest chain takes 7,838 cycles, 78.4 us.

No mode times a change of ``scan_enable`` at speed. The shift mode holds it at
1 and the functional mode at 0. Allow it at least one whole 10 ns cycle to
settle before the next clock edge. That margin has not been checked by any
run. In functional mode the scan ports carry nothing, and their constraints
give them 40% of their chain's clock period (356 ps on ``clk_core``, 2.0 ns on
``clk_apb``).

Estimates from the SRAM model
-----------------------------

The platform's ``fakeram_256x64`` comes with a typical Liberty view only, no
power and no layout. Every figure that involves the SRAMs is therefore an
estimate:

- Every timing figure of every level, since the SRAM arcs are the typical
  ones, derated by 10% early and late at SS and FF alike. The partitions' SS
  and FF views carry those arcs into the top.
- The SRAM clock lead of 110 ps over the register mean inside each partition,
  which covers the 50 ps of input hold that the model asks for.
- Power and IR drop, which count 3.5 mW for each SRAM (196 mW for all 56)
  because the model carries no power.
- DRC and LVS, which see each SRAM as its LEF pins and obstructions.

Open items
----------

The top's rows in ``signoff/pending`` stand as follows. All figures are from
the release run (run 24): the top routed on the partitions of run 22's
views, its whole sign-off run and ``make checks``.

======================  ================================================================
item                    state
======================  ================================================================
setup at SS             -34.1 ps in 6 endpoints, the merge's ``open_valid`` into the
                        result stage's ``result_beat``. The global-route ECO left
                        the paths at +19.6 ps or more, and routing took over 50 ps.
hold at FF              -0.045 ps on one scan link, ``u_station3.lane_wr_slot[1]`` to
                        ``u_station0.lane_wr_data[8]``, after the ECO's +7.3 ps.
clock slew at TT        89.0 ps against 60 ps on 13 register clock pins, worst at
                        ``u_station3.lane_wr_data[177]``, which the tree builder hung
                        on a second-level net 60 um from its driver.
static IR drop          2.39% on VDD at ``u_lane1`` and 2.33% on VSS at ``u_lane2``,
                        against 2%, where the analysis takes in each lane's current.
                        Open as a fault of the tool (see "Power"); the top's own
                        cells drop at most 0.93% and 0.91% (``make ir-breakdown``).
flat timing             the same setup and hold (functional mode); port-register
                        skew within 30 ps at every level (see "Clocks").
======================  ================================================================

The release run's LVS, DRC (on the deck's sampled windows), routing,
electrical, crossing and equivalence checks pass at the top.

After the release, the flow moves the tree builder's clock buffers to the
middle of their loads before the tree is balanced, assigns the global
route's layers by resistance and repairs hold to 15 ps at the global-route
ECO, and the merge registers its head-lane select in copies. Run 26 routed
the top so on the release's partitions: its sign-off passes setup (+5.7 ps
at SS), hold (+4.0 ps at FF) and clock slew (53.3 ps at TT), and its flat
timing passes with port-register skew within 30 ps. Its views are not part
of this hand-off; a hand-off built from main is to come from the clean
``make signoff`` of main.

These items of the hand-off itself are also open:

- The release's views fail setup, hold and clock slew at sign-off as above.
  ``make handoff`` built and checked them (HANDOFF PASS).
- There is one RC corner only, so the SPEF gives no minimum or maximum
  extraction for hold or setup.
- The SDC files need ``/opt/signoff/sdc.tcl`` (see Constraints).
- ``fakeram_256x64`` has no layout (see Layout).
