Run 29: clean make signoff of the RTL with three faults mended
==============================================================

Run 29 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit ``1fd5bbf`` in a folder of its own, with an empty ``HOME`` and only
``PATH``, ``PYTHON_EXE`` and ``FLOW_HOME`` set, started at 16:48:52 UTC on
26 December. The partitions run on 4 threads each and the top on 12, as
``mk/flow.mk`` pins them. The commit changes the top's RTL only
(``dse_tracker`` and ``dse_apb_regs``), so the partitions are built from the
same sources as in runs 22, 26 and 27.

Why the run
-----------

Commit ``1fd5bbf`` mends three faults at the ports of ``dse_top``, each shown
by a bench run that fails before the mend and passes after it (the commit
that follows it adds them to the bench):

============================  ============================  ===========================================
fault                         bench run                     before the mend
============================  ============================  ===========================================
restart stripe opened by a    ``test=core_reset``           result page 879f sent where 8790 was due,
page that takes no slot                                     so the restart stripe is never sent
COMMIT with ABORT under a     ``test=map_change``           the ABORT commit completes with
waiting load                                                ``apb_pslverr`` and the engine hangs
generation of a stripe whose  ``test=settings_midstripe``   the stripe's rows are filtered with the
opening page waits                                          set committed during the wait
============================  ============================  ===========================================

The protocol model's new run ``order_abort_waiting`` passes with the mend
and deadlocks under the old refusal (doc/protocol_model.rst, C8).

A first clean ``make signoff`` of the RTL before the mend (commit
``b504c3b``, "run 28") was started at 16:38 and stopped ten minutes later, in
the partitions' placement, once the faults were known. It has no figures.

Partitions
----------

=============  ============  =============  =============  ============
level          global route  detailed       views written  sign-off
                             route ended
=============  ============  =============  =============  ============
dse_rebuild    17:11         18:28          18:32          18:43
dse_lane       17:23         19:46          19:53          20:11
=============  ============  =============  =============  ============

The lane's detailed route took 2 h 22 min on its 4 threads (13.3 GB;
violations by pass 8,054, 1,085, 729, 37, 3, 3, 0, as in run 27). Both
sign-off runs read::

  SIGNOFF PASS dse_rebuild: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dse_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Their figures equal run 22's (lane: setup +48.9 ps at SS, hold +2.0 ps at
FF, 85.3 mW; rebuild: +149.7 ps, +5.8 ps, 68.5 mW), so ``--record`` left
``runs/signoff.csv`` unchanged. SHA-1 sums (first twelve digits) of the
views and databases, for comparison with later runs:

============  ==============  ==============  ==============  ==============
level         LEF             Liberty, SS     netlist         routed odb
============  ==============  ==============  ==============  ==============
dse_lane      1299a11e0a1e    f6626a00c2c1    e4708baec5ff    2039d689a123
dse_rebuild   13b98f598e88    90cd87a163f0    3bd2f2f7d949    f7e3cc150ed7
============  ==============  ==============  ==============  ==============

Top
---

The top's synthesis started at 19:53, once both partitions' views were
written. Its stages, from the flow's logs (times UTC on 26 December):

=================  ========  ===================================================
stage              ended     figures
=================  ========  ===================================================
synthesis          19:55     35,702 cells in the synthesized top
global placement   20:24     22 min; the flow's placement report gives setup
                             WNS 0.00 ns in both modes
clock tree         20:37     51 clock gates split into 592 more; 97, 8 and 1
                             builder buffers moved by the centring passes;
                             target 423.1 ps at SS with the partitions 0.0 ps
                             ahead, register arrival 432.5 to 474.1 ps (mean
                             456.8 ps); after repair setup +6.7 ps and hold
                             +12.0 ps with 5,269 hold buffers
global route       21:08     no overflow (9.53% of the routing resource used);
                             842 hold buffers from the flow's repair
ECO, clock part    21:20     before: setup +2.4 ps, hold +8.6 ps; no clock
                             buffer drives a pin slower than 75 ps at SS, so
                             the database is written unchanged
ECO, timing part   22:04     setup +2.4 -> +20.2 ps, hold +8.6 -> +14.9 ps,
                             1,651 hold buffers added, 12 cells resized (11 of
                             them to another Vt); 2 clock pins over 75 ps at
                             SS afterwards
=================  ========  ===================================================

Against run 27 (the RTL before the mends, with the same partitions) the
clock tree has 10 more split gates (592 against 582) and 298 fewer hold
buffers (5,269 against 5,567), and the global route adds 842 hold buffers
against 834. The clock part of the ECO found nothing to repair, where run
27's sized 3 clock buffers for 5 pins over 75 ps, and the timing part ended
at +20.2 ps and +14.9 ps with 1,651 hold buffers, against run 27's +20.5 ps,
+15.0 ps and 1,611.

Resumed run
-----------

The working session's end stopped the top's detailed route at 22:04 on its
first pass. The run was resumed in its folder at 22:43:53 by the targets
that ``make signoff`` runs for the top, with the same environment and
``SIGNOFF_FLAGS``, so that the partitions' views kept their dates (``make
-j4 -o lane-views -o rebuild-views signoff-dse_top signoff-checks
signoff-ir``). The flow went on from the ECO'd global route. At 22:50, while
the top's detailed route ran, the run's tree was moved from ``1fd5bbf`` to
``97fb420``. The commits between them change the bench (the three new
tests), the reference model, the protocol model, ``write_views.tcl`` (views
keep their dates when unchanged) and documents; the RTL, constraints and
flow scripts that the top's layout reads are those of ``1fd5bbf``. The top's
sign-off therefore ran the bench with the three new tests.

=================  ========  ===================================================
stage              ended     figures
=================  ========  ===================================================
detailed route     00:46     2 h 1 min on 12 threads, 24.1 GB; violations by
                             pass 15,638, 2,057, 1,172, 35, 9, 9, 0;
                             830,793 um of wire and 558,191 vias
fill, final        00:59     the flow's final report took 11 min 46 s
report, GDS
views              01:05     LEF and the SS, FF and TT Liberty views, one
                             session a corner
top sign-off       03:19     2 h 14 min from 01:05; the DRC deck's 471
                             windows ended 2 h 7 min in
own checks         01:30     ``make checks``, beside the sign-off
ir-breakdown       03:20     after the sign-off
=================  ========  ===================================================

Top sign-off
------------

The run's sign-off line for the top::

  SIGNOFF FAIL dse_top (not signed off): 27 passed; failed: electrical; open: ir; not applicable: lock, frozen, antenna, rebuilt, record

============  ==================================================================
check         result
============  ==================================================================
slack         passes: setup +0.317 ps at SS (functional,
              ``u_merge.forward_select[1]`` to ``u_merge.result_beat[302]``),
              hold +2.7 ps at FF (``ingest_tuser[63]`` to
              ``u_ingest.spare_beat[319]``); shift mode +270.0 ps and +2.7 ps
clocks        passes: worst register clock pin 41.5 ps at TT against 60 ps;
              port-register skew 7.5 ps on ``clk_core`` and 13.9 ps on
              ``clk_apb`` at SS
electrical    **fails**: one pin, ``wire20338/A``, 349.1 ps at SS, 341.7 ps
              at TT and 340.1 ps at FF against 320 ps (below)
ir            open on its 'tool:' row: 2.391% VDD at ``u_lane1``, 2.329% VSS
              at ``u_lane2`` against 2%, as in runs 23 and 24
bench         passes: 12 runs, with ``core_reset``, ``map_change`` and
              ``settings_midstripe``
gatesim       passes: the 12 runs on the synthesized and the routed netlists,
              each from four initial states (24 of 24)
coverage      lines 98.5%, branches 97.6%
mutants       28 of 30 (survivors 10 and 27, as documented), control 20 of 20
faults        both planted faults caught by the bench
power         431.8 mW at TT on the workload
routing, lvs  pass; 0 router violations, 0 opens, 0 shorts
drc           passes on 471 of the die's 2,352 windows
============  ==================================================================

The other checks (design, equiv, structure, crossings, size, placement,
macros, grid, parasitics, corners, sdc, constrained, exceptions, rtl,
levels, goals) pass. ``--record`` wrote the top's figures into
``runs/signoff.csv``.

The slew miss
~~~~~~~~~~~~~

``wire20338`` and ``wire20339`` are BUFx12f repeaters that placement put on
the merge's path into the result stage. The net between them runs 185 um,
from (252.9, 156.6) above ``u_lane1`` to (333.8, 52.1) beside its right
edge. The flow's global route had it on M6 and M5, and the flow repaired
slew on that route. Both parts of the top's ECO route the level globally
again, and their route took the net onto M2 along ``u_lane1``'s top edge and
M3 along its right edge (80 and 104 um). The ECO repaired setup and hold on
that route, and nothing checked slew after it. The wire's own delay is
116 ps at SS, and the far pin's slew 349 ps.

Two mends were tried on this run's databases, outside the run:

- An ECO of the routed database that buffers data nets over 290 ps at SS on
  its extracted wires found four pins (349.1, 309.6, 305.8 and 296.2 ps, the
  first the sign-off figure to the tenth), inserted 3 buffers in 4 nets and
  routed 6 nets again. Its detailed route read 168,996 violations at a tenth
  of the first pass, after 15 minutes of pin access on 8 threads, and was
  stopped: the detailed router works through the whole top however few nets
  changed, as the ECO script's header records for the rebuild partition.
- The ECO's timing part now counts data pins over 260 ps (the flow's own
  limit) on its own global route and buffers their nets ahead of the timing
  repair. Run on this run's clock-part database, it read ``wire20338/A`` at
  321.6 ps among 12 pins over 260 ps, and inserted 7 buffers in 7 nets with
  setup and hold unchanged (+2.4 ps and +8.6 ps).

The second is in the flow. Its result needs a new route of the top from its
global route and a new sign-off, which this run does not have, so the miss
stands in ``signoff/pending``.

Own checks
----------

``make checks`` passes:

- four-state reset simulation: no unknown control output or flop after any
  reset;
- scan flush: 4 chains of each partition and 6 of the top;
- flat timing (4 sessions): setup +0.3 ps at SS and +177.4 ps at FF in
  functional mode, +280.4 and +565.2 ps in shift mode, hold +16.0 ps at SS
  and +2.0 ps at FF; port-register skew at SS 14.0 ps at the top's
  ``clk_core`` registers, 29.7 ps at its ``clk_apb`` registers, 29.4 ps in
  each lane copy and 27.4 ps in the rebuild copy (at most 25.4 ps at FF);
- Vt mix: SLVT 2.6% of the top's cells, 7.6% of the lane's, 0% of the
  rebuild partition's, against 28%;
- utilization: lane 53.1%, rebuild 52.7%;
- channels: 11 plain channels, at most 11.8 um.

``make ir-breakdown``, the stand-in for the 'tool:' ir row, passes: the
top's own cells drop at most 1.03% on VDD (a clock tree buffer at
(242.1, 160.7)) and 1.45% on VSS (the clock trunk's head buffer at
(334.8, 208.4), beside the notch's corner), against 2%. Runs 23 and 24 read
0.95% and 0.94%, and 0.93% and 0.91%. The lanes' terminals read 1.42% to
2.39% on VDD and 1.54% to 2.33% on VSS, the rebuild partition's 1.70% and
1.44%.

What this run does not cover
----------------------------

- The slew miss above: the flow's mend is not yet laid out.
- The top's figures before detailed routing are the flow's and the ECO's
  own, with global route parasitics.
- The DRC deck ran on a fifth of the die's windows, as every top sign-off.
- The run's tree was not one commit from start to end (see "Resumed run").
