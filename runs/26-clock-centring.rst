Run 26: clock buffers centred, top routed on main after the release
====================================================================

Run 26 is a run of the top alone from commit ``110179a`` (main after the
release), on the partitions of run 22 (the release run's partitions, whose
views are the same files). It carries every top change made after the
release commit:

- the merge's head-lane select registered in eight copies (run 25, trial b);
- a global route that assigns layers by resistance, also in the ECO's
  global route (run 25, trial c);
- the result stage's reads and the select copies through constant-index
  multiplexers (the four-state simulation's Icarus needs them; same logic);
- the tree builder's clock buffers moved to the middle of their loads and
  their driver before the tree's balance (``flow/scripts/clock_centre.tcl``);
- a hold margin of 15 ps at the global-route ECO (``ECO_HOLD_MARGIN``).

It was driven by hand, stage by stage, with the flow's own commands at 8
threads up to the ECO and 12 for the ECO's timing part and detailed
routing, while the release run's sign-off used the rest of the machine.
The ECO ran first with the old 10 ps margin (the driver had been started
before the margin changed) and then its timing part again from the clock
part's database with 15 ps, as ``make`` now runs it; both are reported.

Why the clock buffers move
--------------------------

In the release run (run 24) the top's clock slew at TT was 89.0 ps on 13
register clock pins against 60. The routed database showed why: the tree
builder roots each tap's tree at the tap on the spine (y = 208.6 um) and had
left many of its buffers on that row. A leaf buffer of the root tap's
registers stood 51 um below its twelve registers, which lie within 3 um of
each other, and in run 25's trial c 117 of the 1,327 clock nets had their
driver more than 15 um from their loads' centroid. The ECO's clock sizing
cannot mend that: the slowest nets were already driven by ``BUFx24``.

``clock_centre.tcl`` moves each builder buffer (``clkbuf_*``) to the
centroid of its loads and its own driver, the driver counting as one pin,
in three passes, and the flow legalizes before the tree is timed and
balanced. Judged first on run 25's trial-c tree database, routed globally
before and after the move with sign-off's constraints at SS: clock pins
over 75 ps went from 128 to 48 and over 60 ps from 234 to 140 (145 buffers
moved, 3,757 um in all, largest legalization displacement 1.2 um).

Flow figures
------------

=====================  ============================================================
stage                  figures
=====================  ============================================================
synthesis              1 min 23 s
global placement       37 min (beside the release run's sign-off)
clock tree             51 clock gates split into 582 more; 137, 21 and 2 buffers
                       moved in the three centring passes (2,904, 193 and 13 um);
                       target 423.5 ps at SS, 101 delay buffers; registers 434.6
                       to 476.6 ps (mean 458.2 ps; release run: 427.3 to
                       484.5 ps); ``clk_apb`` port registers 219.7 to 249.8 ps;
                       the flow's setup -7.8 ps; 5,567 hold buffers
global route           no overflow (9.51% of the resources, M6 5.4%, M7 0.8%);
                       834 more hold buffers from the flow's repair; 33 min
ECO, clock part        before: setup +2.2 ps, hold +1.3 ps (release run: -15.1 and
                       -3.4 ps); 3 clock buffers sized; 5 clock pins over 75 ps at
                       SS after it (release run: 96; run 25 trial c: 103)
ECO, timing, 10 ps     setup +3.4 -> +20.5 ps, hold +2.1 -> +10.1 ps, 9 cells
                       added, 13 resized
ECO, timing, 15 ps     setup +3.4 -> +20.5 ps, hold +2.1 -> +15.0 ps, 1,611 hold
                       buffers added, 13 cells resized; 4 clock pins over 75 ps
detailed route         clean, 1 h 6 min, 23.8 GB; violations by pass 14,195,
                       1,920, 1,012, 22, 4, 0 (release run: 15,235 after the
                       first pass)
=====================  ============================================================

After the centring, 31 of the 1,328 clock nets at global route have their
driver more than 15 um from their loads' centroid, and those are the
trunk's own nets (a repeater line, a partition pin's buffer), placed so by
the trunk step (release run: 66 of 1,371 in the routed top).

Sign-off
--------

The top's whole sign-off ran with the partitions' sign-off runs of the
release run in the build (``signoff run signoff/dse_top.toml --record -j
8``, signoff/pending of ``110179a``, which still held run 24's rows), beside
the top's views and ``make checks``:

- slack passes at every corner in both modes, and the tool asks for the
  pending row to go::

    fail pending/*: nothing fails under the pending row dse_top:slack: remove the row

  Worst setup +5.7 ps at SS (``u_rebuild`` into crossbar lane 3's
  ``data_q[77]``, timed on the rebuild partition's view; the result class
  +29.4 ps, from ``u_merge.status_copy[0]`` into ``result_beat[284]``);
  worst hold +4.0 ps at FF (``apb_pwdata[21]`` into a predicate mask
  register), +18.7 ps at SS. Release run: -34.1 ps and -0.045 ps.
- clocks pass in the same way (``nothing fails under the pending row
  dse_top:clocks``). The worst register clock pin at TT in the check's
  timing table is 53.3 ps (``u_settings.u_apb_regs.map[6]``), 14 of 11,241
  are over 50 ps and none over 60 (release run: 89.0 ps, 13 over 60).

The run did not finish. At 02:04:57 the kernel's out-of-memory killer
stopped the sign-off's main process (13.9 GB) in its ir check, while the
first start of run 27 routed both partitions beside it (about 11 GB each).
By then 22 checks had reported: size, structure, placement, design,
crossings, equiv, grid, parasitics, electrical, bench (16 of 16), corners,
coverage, power, macros, exceptions, constrained, sdc, gatesim (24 of 24),
mutants (2 of 2) and rtl passed; slack and clocks failed only on their
pending rows, as above. ir, lvs, routing, drc, faults, levels and goals did
not report. A run of the unreported checks alone (``--only
ir,lvs,routing,drc,faults``, in a folder of its own, set to be the first
process that the kernel stops) was stopped the same way at 03:02, beside
run 27's partition routing. Those checks are to be run again on this
database.

This run's power check also did not take the partitions' own sign-off runs,
which were linked into its build from the release run: it noted that the
partitions' power is only what Liberty states, and its ir input charges
each partition with 0 mW (the release run charged each lane 85.3 mW). Its
power and IR figures therefore do not describe the design, and ``make
ir-breakdown`` on its partial ir files failed on exactly that ("u_lane0
carries 0.000 mW"). The clean run (run 27) builds the partitions' runs in
its own build.

A likely cause, not confirmed: the partitions' GDS in this run's build are
run 22's, whose bytes differ from the release run's GDS in their header
dates (SHA-1 ``2e80e11`` against ``5366387`` for the lane; the LEF files are
the same), so the partitions' sign-off runs that were linked in do not
belong to these files.

Own checks (``make -k checks``, on this build)::

  FOURSTATE PASS: no unknown control output or flop after any reset
  SCAN FLUSH PASS: 4 chains of dse_lane
  SCAN FLUSH PASS: 4 chains of dse_rebuild
  SCAN FLUSH PASS: 6 chains of dse_top
  FLAT TIMING PASS: 4 sessions
  VT MIX PASS: 3 levels, SLVT limit 28% of cells
  UTILIZATION PASS: 2 partitions, target 52% +/- 2 points
  CHANNELS PASS: 11 plain channels at most 12 um, on flow stage 6_final

Flat timing (the flow's SPEF, partitions' sign-off netlists and parasitics):

======  ======  ============  ==========
mode    corner  setup WNS     hold WNS
======  ======  ============  ==========
func    SS      +29.4 ps      +16.8 ps
shift   SS      +258.6 ps     +16.8 ps
func    FF      +168.7 ps     +2.0 ps
shift   FF      +541.0 ps     +2.0 ps
======  ======  ============  ==========

Port-register skew (ps):

==============================  ======  ======
group                           SS      FF
==============================  ======  ======
top, ``clk_core`` (1,228)       26.6    26.6
top, ``clk_apb`` (878)          26.4    19.4
lane copies (593 each)          29.4    22.6
rebuild copy (663)              27.4    16.4
==============================  ======  ======

Conclusion
----------

Centring the builder's clock buffers cured the clock slew (89.0 to 53.3 ps
at TT) and brought the ECO's starting point from -15.1 ps to +2.2 ps, and
with the layers assigned by resistance the result class kept its margin
through routing (+29.4 ps at sign-off, where the release lost over 50 ps
between the ECO and the routed wires). The 15 ps hold margin cost 1,611
hold buffers at the ECO and left +4.0 ps at FF after routing. The rows
``dse_top:slack``, ``dse_top:clocks`` and ``flat_timing`` are removed from
signoff/pending. This run is a run of the top by hand on reused partitions,
not the clean ``make signoff`` that closure needs; that is run 27.

Completion of the sign-off
--------------------------

The checks that the out-of-memory kill left out were run again on the
same routed database on 26 December, alone on the machine beside run 27's
flow. First the partitions' own sign-off runs were made in this run's
build, on the GDS files that it links (run 22's), in place of the release
run's that had been linked in::

  SIGNOFF PASS dse_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dse_rebuild: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Then ``signoff run signoff/dse_top.toml --only
power,ir,lvs,routing,drc,levels,goals,faults -j 4``, in a folder of its
own (05:43 to 08:53):

- power passes: 431.7 mW at TT on the workload, each lane counted with the
  85.32 mW and the rebuild partition with the 68.51 mW of its own run;
- routing passes (6 of 6, no router violation) and LVS passes (7 of 7, the
  partitions traced to their pins);
- DRC passes (3 of 3) on the 471 windows that the deck drew; 386,871
  markers lie in 16 rules that stock blocks break too and are not judged;
- levels passes (2 of 2): each partition's run says PASS on this GDS and
  RTL;
- faults passes (2 of 2);
- ir is open only on its pending row, at the release run's figures::

    fail drop/VDD: 2.3879 % (at most 2), 16.7 mV at u_lane1 (252.639, 78.387) [open: tool: ...]
    fail drop/VSS: 2.3293 % (at most 2), 16.3 mV at u_lane2 (252.639, 340.107) [open: tool: ...]

- goals did not run in this part: its figures come from the bench and
  size checks, which this ``--only`` run left out, so it stopped with an
  error on each figure ("this run measured no figure"). The first part's
  bench passed 16 of 16.

``make ir-breakdown IR_DIR=build/signoff/dse_top_rest/ir`` on these files
passes: the top's own cells drop at most 0.88% (VDD) and 0.92% (VSS),
against 2%; at the partitions' terminals it reads 2.39% (``u_lane1``, VDD)
and 2.33% (``u_lane2``, VSS), as the ir check does.

With the first part, every check of the top's sign-off has now reported
on run 26's database except goals: all pass except ir, which is open on
its 'tool:' row. These are two runs of parts of the sign-off on one
database, not one run.
