Project checks
==============

The ``signoff`` command judges every level, but it does not simulate the reset
from an unknown state, shift the scan chains, time the top flat across the
partitions, count threshold-voltage flavours or measure utilization and the
channels between partitions. Six short checks of the project cover these. You
run them from the repository root with ``make``. Each prints its progress, ends
with a verdict line and leaves its logs and reports under ``build/checks/``.

==================  =====================================  ========================================
target              checks                                 reads
==================  =====================================  ========================================
``fourstate``       no control output or reset flop of     RTL of ``dse_top`` (Icarus Verilog)
                    ``dse_top`` is unknown after a reset
``scan-flush``      a pattern leaves every chain after     stitched database of each level
                    exactly its traced length              (Verilator, Liberty cell models)
``flat-timing``     setup and hold of the top with the     final netlists and SPEF of every level
                    partitions' netlists, SS and FF, both  (OpenSTA)
                    modes, and clock skew at each level's
                    port registers
``vt-mix``          SLVT at most 28% of the standard       most finished netlist of each level
                    cells at each level
``utilization``     52% +/- 2 points in each partition     routed database of each partition
                                                           (OpenROAD Python)
``channels``        plain channels between the top's       most finished placed database of the
                    partitions at most 12 um               top (OpenROAD Python)
==================  =====================================  ========================================

``make checks`` runs all six. ``make scan-flush LEVEL=dse_lane`` limits the
scan check to one level. Every script exits with one of these codes, and a check
that cannot run fails:

======  ==============================================================
status  meaning
======  ==============================================================
0       pass
1       the design fails the check
2       the check could not run (missing input, tool error, crash)
======  ==============================================================

Each check has a self-test target (``fourstate-selftest``,
``scan-flush-selftest`` and so on) that runs it on a known bad input and passes
only when the check fails with status 1. ``STAGE=NAME`` makes ``vt-mix``,
``utilization`` and ``channels`` read that flow stage (for example
``3_place``) instead of the one that they would pick, so that you can try them
before routing.

Four-state reset simulation
---------------------------

``scripts/fourstate.py`` elaborates the RTL with Yosys to find the flops behind
the control outputs (``ingest_tready``, ``result_tvalid``, ``result_tlast``,
``result_tuser``, ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and
``scan_out``), writes checks for them and runs ``tests/fourstate/fourstate_tb.sv``
in Icarus Verilog. Every flop starts unknown. Every input other than the clocks
and resets is held at a known value, the SRAM model returns unknown read data
after a cycle without a read, and an unknown enable or address spoils the whole
array.

The run has three phases:

1. Both resets fall together at power-up, each low for 4 cycles of its own
   clock. All filter words are set to match every row, a commit is made, and a
   healthy stripe is sent.
2. ``rst_core_n`` alone is pulsed in the middle of a stripe. The stripe is sent
   again once ``ingest_tready`` rises.
3. ``rst_apb_n`` alone is pulsed in the middle of the next stripe.

``ingest_tready``, ``result_tvalid`` and ``apb_pready`` are checked from the
third edge of their clock after the reset falls. The other outputs of a domain
are checked from the release of its reset to the end of the run, and
``apb_prdata`` and ``apb_pslverr`` in every access phase. Every register is
read after each phase.

A reset flop is a flop whose synchronous reset comes, through logic alone, from
a reset synchronizer's output or a registered copy of it. Each domain's reset
flops are checked once every reset net of that domain has been low across a
clock edge. If that never happens within 20 cycles, the reset is reported as
never taking hold, which also catches a minimum length that no longer reaches
the partitions. The flops that drive the control outputs through logic alone
are checked at the end of each phase. Flops without a reset are data registers
under the RTL rules, so they may stay unknown, and the traffic after each reset
shows any of them that a control output depends on.

Icarus Verilog 13 rejects a select into an element of a multi-dimensional
packed array when the element index is a variable (``used[l][s]``,
``miss_seq[e][5:0]``). Such code must select the element into a temporary
first, or this check cannot run.

``make fourstate-selftest`` compiles ``tests/cases/dse_reset_sync_open_stage.sv``
in place of the reset synchronizer. Its last stage keeps its power-up value
through the reset, so the readies are unknown and the reset never takes hold.

Scan shift simulation
---------------------

``scripts/scan_chains.tcl`` reads the most finished stitched database of the
level (``6_final`` back to ``3_3_place_gp``, since chains are stitched after
global placement), writes its netlist and follows every chain from
``scan_in[i]`` through buffers, inverters and, at the top, the partitions'
chains, to ``scan_out[i]``. It counts the flops and inversions of each chain and
fails a chain that forks, stops, mixes clocks or ends on a synchronizer's first
stage. ASAP7's scan flop has only ``QN``, so each flop inverts. The traced
lengths must also equal those that the stitching step wrote to its log
(``3_3_place_gp.log``).

``scripts/scan_flush.py`` then runs the netlist in Verilator with cell models
that Yosys writes from the TT Liberty files, the clock gate model from
``tests/fourstate`` (copied under the name of every other ICG master that
the netlists use, such as the top's ``ICGx4_ASAP7_75t_L``; without those
copies the check stopped on the release run's top) and empty modules for
tap cells. The bench
``tests/scan/scan_flush_tb.sv`` holds ``scan_enable``, ``scan_mode`` and the
resets at 1 and every other input at 0, clocks both clocks at 10 ns, fills the
chains with zeros, shifts in a 256-bit pseudo-random pattern and checks that
each chain returns it, with the traced polarity, after exactly its traced
length. A chain that fails is reported with the delay at which the pattern did
come out, if it did.

``make scan-flush-selftest`` ties the scan input of flop 500 of lane chain 1
low in a copy of the netlist and expects that chain to fail.

Flat timing
-----------

``scripts/flat_timing.py`` links ``dse_top`` with the netlists of
``dse_lane`` and ``dse_rebuild`` in place of their abstracts and runs one
``sta`` session (``scripts/flat_timing.tcl``) for each corner (SS, FF) and each
mode of ``signoff/dse_top.toml`` (``func`` and ``shift``), with that mode's SDC.
Each session loads the Liberty files of its corner alone, because clock
latencies read with several corners loaded mix them. Each level's netlist and
SPEF come from its sign-off run under ``build/signoff`` when one exists, else
from the flow's most finished routed stage (``6_final.v`` and
``6_final.spef``). A sign-off run counts only when it is a whole run, not an
early one, and its report names the level's present ``6_final.odb``, since an
early run also writes ``layout/final.v`` from a placed database. Every
partition copy reads its SPEF with ``-path`` and its instance name. The SRAM
arcs inside the partitions get the same 10% derate as in the partitions' own
constraints, which the top's constraints cannot apply to abstracts.

The check fails when any session has negative setup or hold slack, or clock
skew at port registers over the bound given below. It cannot run (status 2)
when a level has no netlist or no SPEF, or when the SPEF files leave any driver
unannotated, which is what a ``-path`` that matches no instance gives.
``--without-parasitics`` runs the sessions anyway, without wire
delay, so that you can look at the paths of a placed design, and the status
stays 2. Reports of each session are in
``build/checks/flat_timing/MODE_CORNER/``.

OpenSTA takes an ASAP7 clock gate's output for a constant while the gate's SE
pin is held at 1, so in shift mode every register behind a gate would go
untimed (in a lane, 3,476 of 4,377). The shift sessions therefore move the case
analysis on ``scan_enable`` from the port to the SE pins of the scan flops, and
drop the gates' own checks on SE, which cannot fail while the enable is held.
The log says how many gate pins were held and how many still are.

Each session with a built clock tree also lists the clock arrival at the
registers of the top and of each partition copy (``clock_latency.rpt``,
minimum, mean and maximum). Sign-off times a level with only its own
registers, so this table is the place to see a partition's tree arriving late
or early against the top's. It carries no verdict of its own.

The same sessions measure the clock arrival at the port registers of each level
(``port_registers.rpt``), for each clock of the level. A port register of the
top takes its data from a top input port, or drives a top output port, through
logic alone. A port register of a partition copy does the same with the copy's
own pins (``u_lane0/wr_valid`` and so on). The clock, reset and scan control
pins (``clk*``, ``rst*``, ``scan_enable``, ``scan_mode``, ``test_mode``) are
left out, because they reach nearly every register. OpenSTA does not trace through tied pins or
pins held by case analysis, so these drop out as well. The skew is the latest
arrival minus the earliest, and in every session it must not exceed the skew of
the interface budget (``budgets: skew_ps`` in ``flow/floorplan/outline.yaml``,
30 ps). A level or clock without port registers makes the check unable to run,
as does a netlist from before the clock tree, whose arrivals mean nothing. The
wrapper prints the table of every session at the end, for example from the
self-test below:

.. code-block:: text

   mode   corner group        clock     registers       min      mean       max      skew
   case   SS     skew_top     clk_apb           1       3.1       3.1       3.1       0.0
   case   SS     skew_top     clk_core          2      22.2     104.7     187.2     165.0  over
   case   SS     u_block0     clk_core          2      22.3      22.3      22.3       0.0

In the flow, every level must appear: ``dse_top`` and each copy of ``dse_lane``
and ``dse_rebuild``. A test case names its levels in ``case.toml`` (``levels``).
Without that list only the levels that have clocked registers are required, so
the top of ``flat_timing_hold``, which has none, gets no row.

To try the sessions before every level is routed, name a stage and a level:

.. code-block:: sh

   python3 scripts/flat_timing.py --level dse_lane --stage 4_cts --without-parasitics

``make flat-timing-selftest`` times ``tests/cases/flat_timing_hold``, two
copies of a one-flop partition with their own SPEF, in which the second copy's
clock comes six buffers after the first. The path between the copies fails hold
at both corners.

``make flat-timing-skew-selftest`` times ``tests/cases/flat_timing_skew``, whose
top has an input register clocked six buffers late, so the top's ``clk_core``
port registers miss the skew bound at both corners while setup and hold pass.
Each partition copy also holds a register on a late clock that only the reset
pin and a tied pin reach. The target passes only when the top's ``clk_core`` is
the one miss, which shows that those pins are left out.

Vt mix
------

``scripts/vt_mix.py`` counts the standard cells of each level by the suffix of
their name (``_R``, ``_L``, ``_SL``, ``_SRAM``), through any hierarchy in the
netlist. Tap, filler and decap cells are set aside, as are SRAMs and
partitions, which the top counts as macros. The netlist is the sign-off run's,
else the most finished flow stage's (written from the database when only a
database exists), else the synthesis netlist, and the output names the one that
was used. A flow stage that is older than a less finished one is left over
from an earlier run and is passed over. The output notes every level that was
judged on something other than its final netlist. ``make vt-mix-selftest``
runs ``tests/cases/vt_mix_slvt_heavy.v``, which has 40% SLVT cells.

Routed utilization
------------------

``scripts/utilization.py`` runs under ``openroad -python`` and reads the most
finished routed database of each partition (``6_final`` back to
``5_2_route``). Utilization is the area of every standard cell, buffers, clock
tree and tap cells included, plus the SRAMs, over the core area. Filler and
decap cells are set aside. The target (52%) comes from
``flow/floorplan/outline.yaml``, and a partition passes within 2 points of it.
With no routed database the check cannot run. The output also gives the core
that 52% would need at the same aspect ratio, and the die around it with the
present margins, to compare with the frozen outline:

.. code-block:: text

   dse_lane: flow stage 3_place
     core         156.87 x 148.77 um,   23337.5 um2
     utilization 50.5%, target 52% +/- 2 points
     core at 52%: 154.62 x 146.63 um, die 155.75 x 147.86 um (frozen die 158 x 150)

``make utilization-selftest`` reads ``tests/cases/utilization_crowded_lane.def``,
four rows filled to 82.5% by scan flops and taps.

Channel widths
--------------

``scripts/channels.py`` runs under ``openroad -python`` on the most finished
database of ``dse_top`` from placement on (``3_place`` to ``6_final``). It takes
the box of every ``dse_lane`` and ``dse_rebuild`` instance and, beyond each
side, the nearest partition or die edge that faces it, and reports the gap.

A gap whose area lies mostly inside one of the top's logic regions is reported
but not judged, because its width comes from the wires that it carries. The
regions follow from the frozen outline:

======================  ===========================================
region                  extent
======================  ===========================================
spine                   west of the notch, between the spine's two
                        frozen heights
strip under the notch   east of the notch's west edge, between the
                        strip's two frozen heights
hub column              from the notch's west edge to the rebuild
                        partition's frozen west edge, below the strip
======================  ===========================================

Every other gap is a plain channel and fails above 12 um. On the planned
floorplan these are the 12 um channels between lanes 0 and 1 and between
lanes 3 and 2, and the edge margins of about 4 um. Lane 2 abuts the notch.

``make channels-selftest`` moves ``u_lane1`` 10 um east in memory, which opens
its channel to lane 0 to 22 um.


IR drop at the top by place
---------------------------

``scripts/ir_breakdown.py`` (``make ir-breakdown``) reads the voltage files
of the top's sign-off run (``build/signoff/dse_top/ir/VDD.voltage.csv`` and
``VSS.voltage.csv``, one row per instance terminal) and splits the drop into
three places: the terminal of each partition, where the analysis takes in
that partition's current; the top's own cells within ``IR_RADIUS`` um
(default 5) of such a terminal; and the top's own cells elsewhere. It prints
each place's worst drop and fails (status 1) where the top's cells elsewhere
drop more than 2% of the supply, the top's share of the drop, or where a
file has no rows, an unreadable row or no terminal of a partition. It judges
the partitions' terminals and the cells near them only by printing them.

``make ir-breakdown-selftest`` runs it on ``tests/cases/ir_top_cell_drop.csv``,
in which one cell more than 150 um from every partition's terminal drops
2.21%, and passes only
when the script fails with status 1; CI runs the self-test.

The script first read run 19's routed top and passed it (0.68% on VDD and
0.83% on VSS among the top's cells, 0.02% at most at the partitions'
terminals). That analysis had charged the partitions with no power at all:
sign-off takes each copy's power from its partition's own sign-off run, and
those runs were not in the build. The low drop at the terminals was the sign
of it, and the script did not look. It now also reads the power that the
analysis charged to each instance, from the analysis script beside the
voltage files (``ir/VDD.tcl``, which ``make ir-breakdown`` passes with
``--power``), and fails where a partition is charged with no power. The power
check's ``instances.tsv`` is no guide here, since it lists the partitions at
0 W whether their runs are in the build or not. ``make
ir-breakdown-power-selftest``, in CI, gives it a script with ``u_lane2`` at
zero and passes only when the script fails with that partition alone. On run
19's sign-off run, made without the partitions' runs, the script fails on all
five partitions. On the ir check of the same routed top rerun with those runs
in the build, it reads 85.3 mW for each lane and 68.4 mW for the rebuild
partition and goes on to the drop.

This script stands in for sign-off's ir check at the top, which stays open
in ``signoff/pending`` with a reason that starts with ``tool:``. The
analysis charges each partition as one instance and takes its whole current
in at one node, tied to a single point on each of the partition's M6 supply
pins, all on one vertical line. About three quarters of the drop at a lane's
terminal then lies in the M8 and M9 mesh that carries the lane's 122 mA to
that line, and the best strap that fits on the line gained only 0.17 points
(run 21's grid, VDD). Run 23 reads 2.39% on VDD and 2.33% on VSS at the
lanes' terminals, and 0.95% and 0.94% at the top's own cells, which the
script holds to 2%.

Checks in CI on the floorplan and the hand-off
----------------------------------------------

Three more checks run in ``make test`` on every landing, each with a
self-test on a bad input that must fail (the IR self-test above runs there
too):

=========================  =====================================  ====================================
target                     checks                                 bad input of the self-test
=========================  =====================================  ====================================
``ci-floorplan-record``    the floorplan that the floorplan       ``tests/cases/outline_notch_raised.yaml``,
                           script writes from the frozen          the notch raised 6 um
                           outline equals the record of the
                           flow's floorplan
                           (``flow/floorplan/dse_top_record.txt``)
``ci-ingest-order``        every ingest pin lies on the notch's   ``tests/cases/ingest_pin_moved_record.txt``,
                           south-facing edge in the order, layer  ``ingest_tdata[100]`` on the notch's
                           and x of *dse_top ingest pin order*    west-facing edge
``ci-handoff-selftest``    the hand-off script fails with         an empty build folder
                           status 2 and leaves no hand-off when
                           views are missing
=========================  =====================================  ====================================

The floorplan record and the pin table are generated files, each with the
command that wrote it in its first lines. CI links the top against port-only
stubs of the partitions, so the floorplan script's budget figures there
differ slightly from the flow's; the record holds no budget figure.

Assertions on registered copies
-------------------------------

The merge keeps two sets of registered copies for timing: a copy of the
result stage's pointers and valid flags beside the merge, and eight copies
of the head lane's select (with three of ``status_wait``), each loaded a
cycle ahead. Assertions in ``rtl/dse_merge.sv`` compare every copy with
what it stands for in every cycle after reset, in every bench run. Two
planted faults under ``tests/faults`` break one copy of each kind (a
rotated select in copy 5, a read pointer that never advances), and
sign-off's ``faults`` check, which ``make test`` runs, must see the bench
fail on each. In a local run of that check both faults failed every bench
test at the copies' assertions, before the reference model's comparison.
The select copies are separate flops only because the keep attribute
stands on their procedure: with it on the variables alone, synthesis
merged them into one flop per select bit (run 25's netlist), since they
share their inputs. The stage's copy stays apart without it, since each of
its flops takes its own state as input.

Known weaknesses
----------------

The four-state reset simulation did not compile the top's RTL from the
result stage's introduction (run 18) to the release commit: Icarus rejects
the stage's reads with a variable index into a packed array of beats
(``result_beat[result_read]``) and the head-lane select's copies read with a
loop variable (``select_copy[b / SELECT_BITS][l]``). The release run
(run 24) found it and its result stays failed. After the release the reads
take the entry through a two-way multiplexer and the copies through generate
loops, with the same logic; the check then compiles and passes on the top's
RTL (``FOURSTATE PASS``, 5,888 result beats taken).

These were found while the checks and the bench were written and are not
covered by any check:

* The top's constraints take their port budgets from the mean arrival over
  every register. In flat timing the partitions' registers join that mean, so
  the top's budgets there differ slightly from sign-off's, which times the top
  with the partitions as views.
* Flat timing matches the sign-off parasitics by the names
  ``parasitics/slow.spef`` and ``fast.spef``. This is untried until a whole
  sign-off run of every level exists.
* The channel check reports only the nearest neighbour of a side that faces a
  partition over part of its length and the die edge over the rest.
* The scan input hold checks stay timed with ``scan_enable`` held at 0,
  because the Liberty gives them no condition. The functional hold figures
  therefore include the scan links.
* ``check_floorplan.py`` and the ``scan-flush`` target return status 1, not 2,
  when they cannot run.
* The port register skew is the spread within one level. The offset between a
  partition copy's port registers and the top's registers across its pins is
  judged only through the setup and hold slack of those paths, and the arrival
  table shows it without a verdict.
* Clock, reset and scan control pins are recognized by name. A control pin
  with another name would make most of a level's registers port registers.
* The top's port registers serve the ingest, result and APB interfaces at
  different edges of the die, and a top input that is not registered at the
  port (``result_tready``) brings the registers behind it into the set. The
  skew budget was derived for the partition boundaries, and the top is held to
  it as well.
* A port register whose clock pin has no clock arrival is left out of the skew
  and counted in the session log only.
* The floorplan's regions for the two reset synchronizers do not bind the
  placers, which keep a cell in a region only as a member of the region's
  group. With a group, the top's global placement diverged (GPL-0304) in a
  trial that gave the result register a region of its own (run 16), so the
  regions stay without one. The synchronizers still land within 3 um of
  their regions.
* Flat timing finds the lanes' outputs up to 20 ps earlier at FF than the
  lanes' timing views give. The cause is not known. The top's flow covers it
  with a shorter early derate on the partitions' arcs for hold repair, and
  only flat timing shows whether that was enough.
* The routed netlists have clock tree load cells (``clkload*``) whose outputs
  are unconnected. OpenSTA counts each as a driver without parasitics, so flat
  timing leaves drivers without loads out of its parasitics check.

The bench leaves these cases unexercised:

* A lane receiving a new emit request in the cycle that it pops the previous
  one, and the merge issuing to a lane in the cycle that the lane's end beat
  is taken. Both need a test that times the result stream to the cycle.
* The settings loader's branches for a request lost in START, ABORT_WAIT or
  ABORT_RELEASE. At the specified clock ratio a request lasts at least one
  APB cycle, so no input reaches them with an idle pipeline.
* A page whose ``ingest_tlast`` comes before its 128th beat. The interface
  does not say what the engine does with one.
* With random initial state, one assertion of the merge fires at time 0,
  because it samples only the registered reset copy. Sign-off's bench runs
  start from zero and are not affected.

Two mutants of the top's default draw survive, and both are equivalent under
every stimulus that the interface allows. The evidence is a monitor kept
outside the repository, run over the 12 bench runs and four more seeds:

* ``u_merge.cand_checked`` held at 0 lets the merge issue a checked page
  before its CRC result. The result reached the merge 3 or 4 cycles before
  the page completed in every one of about 2,100 checked pages, because the
  check path is shorter than the lane path. The guard would matter only if
  the check path became 3 cycles slower than the lane path.
* In the stripe table, the failed-die hit carried from entry 0 is lost when
  entry 1 also matches. Two entries never hold one stripe, since every page
  looks the table up before it can open an entry, so no cycle had two match
  bits set. Only pages cut short by an early ``ingest_tlast`` could reach it.
