Run 32: the top from run 31's global route with long nets buffered
==================================================================

Run 32 lays out commit ``87c84f2``, whose ECO timing part buffers every
signal net longer than 140 um, on run 31's design. It is a run by hand, not
a clean ``make signoff``: run 31's folder was copied without its sign-off
results, the tree moved to ``87c84f2``, and the top's results reset to the
flow's own global route (run 31's ``5_1_grt_flow.odb``, from before its
ECO), with every later stage removed. The partitions and the top's
synthesis, placement, clock tree and global route are run 31's. The run
takes the top's flow from there::

  make -o lane-views -o rebuild-views handoff

with an empty ``HOME`` and only ``PATH``, ``PYTHON_EXE`` and ``FLOW_HOME``
set, started at 09:38 UTC on 27 December; its ECO began at 09:41.

A first start at 09:36 began the top's synthesis again and was stopped after
a minute: ``git checkout`` in the copied folder had written every tracked
file anew, and the new dates of the RTL sent the flow back to its start.
The tracked files' dates were set back to 05:00, before run 31's synthesis,
and the two files that the stopped start had written
(``1_1_yosys_canonicalize.rtlil`` and ``clock_period.txt``) were copied
back from run 31, with their dates. The second start found synthesis,
floorplan, placement and the global route up to date.

Why the run
-----------

Run 31's top fails sign-off on one setup path (-0.8 ps at SS) and on two
slew pins (352.6 and 324.0 ps against 320 ps), all on the repeater chain
from the merge into the result stage, whose nets span about 183 um between
BUFx12f repeaters. The detailed router laid the worst of them mostly on M3
and M2, though the ECO's global route read it under 260 ps
(runs/31-abort-race.rst, "Sign-off of the top"). The wire makes most of that
slew and grows with the square of its length, so a net of 140 um would read
about 290 ps even wholly on M2. Of run 31's routed nets, 83 span more than
140 um, 41 more than 150 um and 14 more than 180 um.

ECO
---

The clock part (ended 09:54) sized the same three clock buffers as run 31's,
with the same figures.
The timing part (ended 10:35), from its log::

  [INFO FLW-0951] Before the ECO, at stage grt: setup WNS -7.1 ps in 6 endpoints, hold WNS 10.7 ps in 0 endpoints
  [INFO FLW-0958] Before the ECO, 17 pins are slower than 260 ps.
  [INFO FLW-0959] Before the ECO, 83 signal nets span more than 140 um.
  [INFO RSZ-0037] Found 107 long wires.
  [INFO RSZ-0038] Inserted 108 buffers in 108 nets.
  [INFO FLW-0954] The repair added 1761 cells and resized 114.
  [INFO FLW-0951] After the ECO, at global route: setup WNS 20.4 ps in 0 endpoints, hold WNS 15.0 ps in 0 endpoints
  [INFO FLW-0958] After the ECO, at global route, 5 pins are slower than 260 ps.
  [INFO FLW-0959] After the ECO, at global route, 27 signal nets span more than 140 um.
  [INFO FLW-0957] 22 clock pins are slower than 75 ps at SS.

The repair warned that a limit under 151 um makes wires slower
(RSZ-0065), since it plans buffers with the platform's mean wire
resistance. Against run 31's ECO, it added 102 cells more (1,761 against
1,659) and ended at the same setup and hold at global route. The five pins
over 260 ps are run 31's: the two constant ports' first repeaters and the
net of ``_30162_``, which read 241 and 235 ps on run 29's extracted wires.

The 27 nets that still span more than 140 um (bounding box of their pins,
read from the ECO's database) are 14 three-pin nets of ``copy_data`` (140
to 176 um, driven by INVx3), the 24-pin ``u_tracker.hold_load`` (160 um),
and 12 nets between two of the ECO's new BUFx16f repeaters (140 to 151
um), which legalization moved apart. They are left as they are, and the
routed sign-off will show whether any of them reads over the limit.

Detailed route and hand-off
---------------------------

The detailed route started at 10:35 and was stopped by the landing of that
session, in its pin access. It was resumed in the run's folder at 11:20 with
the same command, which found synthesis, floorplan, placement and the ECO
up to date (``top-eco: the globally routed top has its ECO already``). From
the flow's logs:

- detailed route: 1 h 39 min on 12 threads, 23.0 GB at its peak; 15,604
  violations after the first pass, 0 after the sixth;
- 830,711 um of wire and 557,061 vias (run 31: 830.7 mm and 556,868);
- ``handoff: HANDOFF PASS`` at 13:21.

Sign-off of the top
-------------------

The tree was moved to ``db9e150`` (text only after ``87c84f2``), and the
partitions' sign-off results of run 31 were copied in, since their layouts,
RTL and bench are the same. The top's whole sign-off::

  signoff run signoff/dse_top.toml --out build/signoff/dse_top --record

ran from 13:21 to 14:58 and read::

  SIGNOFF FAIL dse_top (not signed off): 26 passed; failed: slack, electrical; open: ir; not applicable: lock, frozen, antenna, rebuilt, record

The two failures are the rows of ``signoff/pending`` that listed run 31's
misses: every slack and electrical item passed, and the check failed only on
``nothing fails under the pending row dse_top:electrical:slew/*: remove the
row`` and the same line for ``dse_top:slack:setup/func/SS``. From that run's
report:

- slack: setup +10.9 ps at SS (``u_lane0/match_valid`` to the output gate of
  station 0), +179.9 ps at TT, +225.6 ps at FF; hold +14.7 ps at SS, +9.5
  ps at TT, +6.9 ps at FF (``scan_in[5]`` to ``held_truth[144]``); outputs
  +50.3 ps setup and +47.7 ps hold; shift mode passes at every corner.
- electrical: 0 pins over the slew limit; the worst data pin is
  ``u_merge.g_record[2].values_q[30]$_DFF_P_/D``, 247.3 ps at SS, 225.9 ps
  at TT and 216.5 ps at FF, against 320 ps, so run 31's two misses on the
  merge's repeater chain (352.6 and 324.0 ps) are gone. The worst load is
  11.6 fF at SS against 23.04.
- clocks: register clock pins at most 43.0 ps at TT; port-register skew at
  most 14.1 ps (clk_core, SS).
- ir (open, 'tool:'): 2.388% VDD at ``u_lane1`` and 2.329% VSS at
  ``u_lane2``, the figures of runs 29 and 31, with signoff 1.6d.
- drc: pass on 471 of the die's 2,352 windows (5,286 s); 384,896 markers lie
  in 16 rules that stock blocks break too, which the check does not judge.
- bench 16 of 16, gate-level simulation 24 of 24, coverage 98.76% of lines
  and 97.96% of branches, mutants 28 of 30 and 20 of 20 (survivors 10 and
  27, as in run 31), power 431.9 mW, routing, LVS, equivalence, crossings:
  pass.

Commit ``c3f6861`` removes the two rows from ``signoff/pending`` and gives
the ir row run 32's ``make ir-breakdown`` figures. The whole sign-off ran
again with the tree at that commit, from 14:59 to 16:31, with the same
command, and read::

  SIGNOFF OPEN dse_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, record

with electrical (13 of 13 items) and slack (30 of 30) passing and every
figure of ``runs/signoff.csv`` equal to the first run's (setup +10.9 ps,
hold +6.9 ps, 431.9 mW, 830,712 um of wire). Its ir check read the same
2.388% and 2.329%, and its drc passed on the same 471 windows (5,205 s).
``runs/signoff.csv`` holds its figures.

Own checks
----------

``make -k checks`` ran beside the sign-off, with the tree at ``db9e150``:

- flat timing passes (both netlists, the flow's SPEF): func setup +15.9 ps
  and hold +14.7 ps at SS, setup +175.5 ps and hold +2.0 ps at FF; shift
  +226.9 / +16.8 ps at SS and +521.8 / +2.0 ps at FF. Port-register skew is
  at most 29.4 ps at SS (the lanes' copies; 20.9 and 21.2 ps at the top's
  own clk_core and clk_apb registers, 27.4 ps at the rebuild's) and 22.6 ps
  at FF, against 30.
- the four-state reset simulation, the scan flush of every chain (4, 4 and
  6), Vt mix, utilization (53.1%, 52.7%) and channel widths pass.

``make ir-breakdown`` on the first sign-off's drop maps holds the top's own
cells to 0.93% (VDD) and 1.38% (VSS) against 2%; the lanes' terminals read
up to 2.33% (VSS, ``u_lane2``), as in the sign-off's ir check.

Pictures: ``runs/dse_top_route.png`` is drawn from this run's
``6_final.odb``; the placed top is run 31's placement, which this run
kept.

Weaknesses
----------

- 27 nets still span more than 140 um by the bounding box of their pins (up
  to 176 um); none of them reads over 247.3 ps of slew at SS in sign-off.
- The run is by hand, from run 31's global route, and not a clean ``make
  signoff``.
- Flat hold at FF is +2.0 ps (the lanes' copies, ``make flat-timing``),
  and the top's sign-off hold +6.9 ps at FF: thin margins.
