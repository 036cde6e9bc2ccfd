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

State when these results were landed
------------------------------------

The top's detailed route started at 22:04 and was in its first pass when
these results were landed. The end of the working session stops it.
The routed database, the GDS, the views, the top's sign-off, ``make
checks`` and ``make ir-breakdown`` are still to come. The run is to be
resumed in its folder, and since ``1fd5bbf`` still writes the partitions'
views with new dates, by the targets that ``make signoff`` runs for the top
rather than by ``make signoff`` itself (``make -j4 -o lane-views -o
rebuild-views signoff-dse_top signoff-checks signoff-ir``, with the same
environment and ``SIGNOFF_FLAGS``); the flow then goes on from the ECO'd
global route. Later commits keep unchanged views' dates, so a later run can
be resumed with ``make signoff``.

What this run does not cover
----------------------------

- The run's tree is commit ``1fd5bbf``, whose bench does not yet have the
  three new tests (they came with the next commit). Its sign-off's bench,
  gate-level simulation, coverage and mutants therefore run the older bench.
  The new tests pass on the RTL (CI of ``7b6d26d``); on the routed netlist
  they are to be run by ``signoff run signoff/dse_top.toml --only
  bench,gatesim,coverage,mutants`` from the later tree against this run's
  build.
- The top's figures above are the flow's and the ECO's own, with global
  route parasitics. Sign-off's figures come only with the resumed run.
