Run 27: clean make signoff of main after the release
====================================================

Run 27 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit ``797c3db`` (main after the release, with the pending rows of run
26 removed) in a folder of its own, with an empty ``HOME`` and only
``PATH``, ``PYTHON_EXE`` and ``FLOW_HOME`` set. The partitions ran on 4
threads each and the top on 12, as ``mk/flow.mk`` pins them.

How it ran
----------

- A first start, from commit ``7c93da1`` at 01:26 UTC on 26 December, was
  stopped at 02:13 so that the run takes the pending file of ``797c3db``;
  its folder was deleted and the run started again from a new clone at
  02:13:39.
- The end of a working session stopped that run at about 03:40, while the
  lane's detailed route was in its third pass. By then the rebuild
  partition had been routed and signed off (SIGNOFF PASS at 03:33).
- At 04:05 ``make signoff SIGNOFF_FLAGS=--record`` was started again in
  the same folder, with the same environment. The killed step's partial
  log was moved aside; make found every finished step up to date (the
  floorplan script writes its hooks only when their text changes) and
  went on from the lane's global route. So the lane's detailed route ran
  again from its start, and the rebuild partition's views and sign-off ran
  again on the same database. No top step had started before the resume.

Partitions
----------

=============  ============  =============  =============  ============
level          global route  detailed       views written  sign-off
                             route ended
=============  ============  =============  =============  ============
dse_rebuild    02:27         03:20          04:07 (again)  04:15 (again)
dse_lane       02:35         05:49          05:55          06:11
=============  ============  =============  =============  ============

The lane's detailed route, run again from its start at 04:05, took 1 h 44
min (13.1 GB, violations by pass 8,054 after the first, then 1,085, 729,
37, 3, 3, 0); the rebuild partition's took 53 min. Both partitions came
out identical to run 22's and to run 26's: the LEF abstracts, the Liberty
views at SS, FF and TT, the netlists and the routed databases have the
same SHA-1 sums. Their sign-off runs read::

  SIGNOFF PASS dse_rebuild: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dse_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Their figures equal run 22's (lane: setup +48.9 ps at SS, hold +2.0 ps at
FF, 85.3 mW; rebuild: +149.7 ps, +5.8 ps, 68.5 mW), so ``--record`` left
``runs/signoff.csv`` unchanged.

Top
---

The top's synthesis started at 05:58, once both partitions' views were
written. With the same partition views as run 26, its clock tree came out
as run 26's: 51 clock gates split into 582 more, 137, 21 and 2 builder
buffers moved by the centring passes, target 423.5 ps at SS.

Its stages, from the flow's logs (times UTC on 26 December):

=================  ========  ===================================================
stage              ended     figures
=================  ========  ===================================================
synthesis          05:57     1 min 48 s
global placement   06:34     31 min
clock tree         06:47     target 423.5 ps at SS; 5,567 hold buffers; the
                             placed and clock-tree databases have the same
                             SHA-1 sums as run 26's
global route       07:11     no overflow; 834 hold buffers from the flow's repair
ECO, clock part    07:20     before: setup +2.2 ps, hold +1.3 ps; 3 clock buffers
                             sized; 5 clock pins over 75 ps at SS
ECO, timing part   07:51     setup +3.4 -> +20.5 ps, hold +2.1 -> +15.0 ps,
                             1,611 hold buffers added, 13 cells resized
detailed route     09:10     clean in 1 h 18 min (23.2 GB); violations by pass
                             14,195, 1,920, 1,012, 22, 4, 0, as in run 26
GDS and report     09:25
views              09:29     SS, FF and TT, one session each; HANDOFF PASS
=================  ========  ===================================================

The synthesized netlists of runs 26 and 27 differ only in the source paths
of their attributes. From global route on the databases differ from run
26's (run 26 ran its ECO's timing part twice, first with a 10 ps margin),
but every figure above equals run 26's.

State when these results were landed
------------------------------------

The top's sign-off (``signoff run signoff/dse_top.toml --out
build/signoff/dse_top --record``) and ``make checks`` started at 09:30
beside each other, as ``make signoff`` runs them. By 09:49 these had
reported:

- 16 checks of the top's sign-off pass: size, structure, placement,
  crossings, design, coverage, equiv, bench (16 of 16), grid, macros,
  parasitics, electrical, slack (30 of 30), corners, gatesim (24 of 24) and
  power. Slack passes at every corner in both modes with no pending row
  (the worst hold at FF in its report is +4.0 ps, as in run 26); slack's
  other figures are in the run's report, which is written only at its end.
- ``make checks`` passes in full (all six checks reported)::

    FOURSTATE PASS: no unknown control output or flop after any reset
    VT MIX PASS: 3 levels, SLVT limit 28% of cells
    UTILIZATION PASS: 2 partitions, target 52% +/- 2 points
    CHANNELS PASS: 11 plain channels at most 12 um, on flow stage 6_final
    SCAN FLUSH PASS: 4 chains of dse_lane
    SCAN FLUSH PASS: 4 chains of dse_rebuild
    SCAN FLUSH PASS: 6 chains of dse_top
    FLAT TIMING PASS: 4 sessions

  Flat timing (setup / hold WNS, ps): func SS +29.4 / +16.8, shift SS
  +258.6 / +16.8, func FF +168.7 / +2.0, shift FF +541.0 / +2.0.
  Port-register skew at SS: top ``clk_core`` 26.6, ``clk_apb`` 26.4, lane
  copies 29.3 to 29.4, rebuild copy 27.4 ps (bound 30 ps); at FF at most
  26.6 ps. These equal run 26's.
- By 09:49 the sign-off had also passed mutants (2 of 2) and rtl.

The rest of the top's sign-off (clocks, exceptions, constrained, sdc, ir,
LVS, routing, DRC, levels, goals and faults) and ``make ir-breakdown`` had not
reported. The session's
end stops them. The top's sign-off is to be run again whole in the same
folder (a run empties its folder), and then ``make ir-breakdown``, by the
commands that ``make signoff`` runs for them, as in the release run's
resume (run 24): ``make signoff`` itself is not run again, since its
partition view targets would write the partitions' Liberty files again
and the top's flow would start over from synthesis.

Not completed
-------------

Run 27 was not resumed. Before the next working session the machine was
replaced, and the run's folder went with it, so the top's sign-off and
``make ir-breakdown`` were never run on its database. Its figures above stand
as measured. The closure run of the design moved to run 29, on the RTL that
mends three faults at the ports of ``dse_top`` (runs/29-fault-mends.rst).
