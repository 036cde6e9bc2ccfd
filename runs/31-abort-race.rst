Run 31: the top with the abort-race mend and the ECO's slew step
================================================================

Run 31 lays out commit ``27d9c72``, which changes the top's RTL
(``dse_apb_regs``), together with the ECO's slew step of commit ``2296e50``,
which run 30 did not finish. It is a run by hand in a folder of its own, with
an empty ``HOME`` and only ``PATH``, ``PYTHON_EXE`` and ``FLOW_HOME`` set, not
a clean ``make signoff``: the partitions' flow results of run 29 were copied
in (their sources and views are unchanged, with the same SHA-1 sums as in
run 29), the top's results were left out, and the tree was set to
``27d9c72``. The top's flow was started at 05:20 UTC on 27 December with::

  make -o lane-views -o rebuild-views handoff

Once the bench's new test was in (commit ``8cb7e77``, testbench and
documents only), the tree was moved to that commit, at 06:01, during the
top's global route. The partitions' sign-off runs were then started from it
with ``make -j2 -o lane-views -o rebuild-views SIGNOFF_FLAGS=--record
signoff-dse_lane signoff-dse_rebuild``.

Why the run
-----------

A COMMIT with ABORT that replaces an open request was lost when the core had
just acknowledged that request. The commit write drops ``load_req`` for one
``clk_apb`` cycle, and the next cycle raised it again while the
acknowledgement of the withdrawn request was still in the synchronizer, so
the register file took that acknowledgement for the new request's.
COMMIT_BUSY fell and the new map never came into force. The mend holds
``load_req`` low for four ``clk_apb`` cycles after every commit write. The
core drops its acknowledgement within four ``clk_core`` cycles of seeing the
request fall, so any acknowledgement on its way has passed and fallen before
the new request rises.

The bench's ``test=stripes`` run now ends with the abort race: a COMMIT with
ABORT and a new map completing 6 to 16 ``clk_apb`` cycles after a plain
commit, and 1 to 16 cycles after the release of ``rst_core_n``, each
followed by a stripe that needs the new map. On the RTL before the mend the
run fails at offset 9 after the commit ("no beat taken in 4000 cycles with
result_tready high") and at offset 11 after the reset (pages filtered with
the old set). On the mended RTL all 27 points pass.

The test has these limits. Offsets 1 to 5 after a plain commit are not
reached, because the bench's APB master takes three cycles a transfer and
the map write comes between the two commits (the load is acknowledged near
offset 8, so the early offsets only replace a load still running). Each
sweep runs at one phase of ``clk_core`` against ``clk_apb``. On the RTL
before the mend, the run stops at its limit of 10 errors at reset offset 11,
so offsets 12 to 16 after the reset were seen to pass there only with that
limit raised, outside the committed bench. The map in force is not read
back. A lost commit shows only through the stripe that follows, and as a
stall rather than wrong data when the commit changes only the map.

Partitions
----------

The partitions' layouts are run 29's. They are signed off again because
their sign-off runs the top's bench on the top's RTL, whose inputs changed
(a partial top run with ``--only levels`` on run 29's partition results
read "changed since: rtl/dse_apb_regs.sv"). Both runs ended at 06:31::

  SIGNOFF PASS dse_rebuild: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dse_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

============  =========  ========  ========  =========  ================
level         setup SS   hold FF   power TT  IR drop    mutants
============  =========  ========  ========  =========  ================
dse_lane      +48.9 ps   +2.0 ps   85.3 mW   0.41%      30/30, 20/20
dse_rebuild   +149.7 ps  +5.8 ps   68.5 mW   0.50%      27/30, 18/20
============  =========  ========  ========  =========  ================

Power moved by about 2 uW against run 29 (85.3163 and 68.5043 mW), since the
workload's commits now take three ``clk_apb`` cycles longer.

Top
---

Stages from the flow's logs (UTC, 27 December):

=================  ========  ====================================================
stage              ended     notes
=================  ========  ====================================================
synthesis          05:23
floorplan          05:26
placement          05:51     setup +1.0 ps, hold +40.1 ps at SS after placement
clock tree         06:00     target 423.3 ps at SS, 5,492 hold buffers
global route       06:34     919.0 mm of wire, no overflow, 708 hold buffers
ECO, clock part    06:47     3 clock buffers sized from x12f to x16f
ECO, timing part   07:27     6 slew buffers, 1,659 cells added, 110 resized
detailed route     09:06     1 h 42 min on 12 threads, 23.0 GB at peak; 0 faults
fill, GDS, views   09:23     ``handoff: HANDOFF PASS``
=================  ========  ====================================================

The detailed route's violations by pass were 15,661, 2,047, 1,222, 28, 1, 1
and 0. The routed top has 830.7 mm of wire (M2 236.8, M3 296.8, M4 184.3,
M5 33.1, M6 68.8 and M7 10.9 mm) and 556,868 vias.

The ECO's log::

  [INFO FLW-0951] Before the ECO, at stage grt: setup WNS -7.1 ps in 6 endpoints, hold WNS 10.7 ps in 0 endpoints
  [INFO FLW-0958] Before the ECO, 17 pins are slower than 260 ps.
  [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
  [INFO FLW-0954] The repair added 1659 cells and resized 110.
  [INFO FLW-0951] After the ECO, at global route: setup WNS 20.2 ps in 0 endpoints, hold WNS 15.0 ps in 0 endpoints
  [INFO FLW-0958] After the ECO, at global route, 5 pins are slower than 260 ps.
  [INFO FLW-0957] 22 clock pins are slower than 75 ps at SS.

The slew step
-------------

Before the repair, the worst pin on the ECO's own route was ``wire20613/A``
at 321.3 ps, a repeater of the same 185 um chain into the result stage that
failed in run 29. The five pins still over 260 ps after it
(``slew_after.rpt``) are the inputs of the two constant ports' first
repeaters (317.2 ps) and the three pins of one net driven by ``_30162_``
(305.6 ps). The repair does not buffer constant nets, and it left the other
net as it was. On run 29's sign-off database, read with OpenSTA at SS on its
extracted parasitics, the same kinds of pins read well below their global
route's estimate, while the failing repeater read above it:

=============================  ===============  ====================
pin (run 29)                   ECO's route, SS  extracted, SS
=============================  ===============  ====================
``constant_repeater_0_1/A``    317.8 ps         241.3 ps
``_29862_/Y``                  306.6 ps         234.7 ps
``wire20389/A``                311.9 ps         305.8 ps
``wire20338/A``                321.6 ps         349.1 ps (the miss)
=============================  ===============  ====================

No pin of run 29 under 260 ps on the ECO's route read more than 1.09 times
its estimate, which is what the 260 ps limit allows for against sign-off's
320 ps.

The clock part's 22 pins over 75 ps at SS are inputs of leaf buffers of the
west register tree (at most 92.6 ps) and the ``clk_apb`` root from its port
(151.4 ps), read on the clock part's database with a global route of its
own. Register clock pins read at most 62.6 ps at SS there. Sign-off holds
register clock pins to 60 ps at TT, and registers read about 1.4 times
slower at SS than at TT.

Sign-off of the top
-------------------

A whole sign-off run of the top takes about 2 h 15 min, of which drc alone
takes over two hours, and did not fit in the working session before the
landing. Every check but drc was run instead, from the run's folder (tree at
``8cb7e77``), started at 09:24 and ended at 10:05::

  signoff run signoff/dse_top.toml --only lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults --out build/signoff/top_nodrc

  SIGNOFF FAIL dse_top (not signed off): 25 passed; failed: slack; open: ir, electrical; not applicable: lock, frozen, antenna, rebuilt; not run: drc, record

The slew miss stood under the run's older row of ``signoff/pending`` (run
29's), so electrical read open. Lines from the run::

  fail slew/func/SS: 2 pins over; worst wire20640/A 0.3526 ns (at most 0.32), wire20684/A 0.324 ns (at most 0.32)
  fail setup/func/SS: -0.000785 ns (at least 0), u_merge.forward_select[0]$_SDFF_PN0_/QN to u_merge.result_beat[297]$_DFF_P_/D; 1 of 24834 endpoints miss
  fail drop/VDD: 2.3881 % (at most 2), 16.7 mV at u_lane1 (252.639, 78.387)
  fail drop/VSS: 2.3294 % (at most 2), 16.3 mV at u_lane2 (252.639, 340.107)

======================================  =================  ==================
figure                                  run 29             run 31
======================================  =================  ==================
setup at SS, func                       +0.3 ps            -0.8 ps (1 endpoint)
hold at FF, func                        +2.7 ps            +6.4 ps
worst data slew at SS                   349.1 ps (1 pin)   352.6 ps (2 pins)
register clock slew at TT               41.5 ps            43.3 ps
bench, gatesim                          16/16, 24/24       16/16, 24/24
coverage, lines and branches            98.5%, 97.6%       98.8%, 98.0%
mutants                                 28/30, 20/20       28/30, 20/20
power at TT                             431.8 mW           431.9 mW
IR drop, VDD and VSS                    2.39%, 2.33%       2.39%, 2.33%
routing, LVS                            pass               pass
DRC on sampled windows                  pass (471)         not run
======================================  =================  ==================

The failing path runs from the merge's select through ``wire20642``,
``wire20641`` and ``wire20640``, three BUFx12f repeaters, into the result
stage. Its stage from ``wire20641`` to ``wire20640`` takes 195.2 ps, nearly
all of it in the 183 um net ``net20640``, which the detailed router laid
103 um on M3, 28 um on M2, 32 um on M4 and 23 um on M6. The same net makes
the worst slew. Run 29's miss was on the same chain (``wire20338/A``). The
ECO's slew step reads slews on its own global route, which does not show
where the detailed router puts such a net, so it cannot keep the chain under
320 ps. The ECO's timing part now buffers every signal net longer than
140 um instead (commit ``87c84f2``), which run 32 lays out.

Own checks
----------

``make checks`` in the run's folder, beside the sign-off run, and then
``make -k vt-mix utilization channels``, since ``make checks`` stops at the
first failing check:

=============================  ==========================================================
check                          result
=============================  ==========================================================
four-state reset simulation    FOURSTATE PASS
scan flush                     4 of 4 (lane), 4 of 4 (rebuild) and 6 of 6 (top) chains
flat timing                    FAIL: func setup -0.8 ps at SS (the same path), hold +2.0 ps at FF; shift +226.7 ps and +2.0 ps
port-register skew at SS       20.9 (top clk_core), 21.7 (clk_apb), 29.4 (lanes), 27.5 ps (rebuild); at most 22.6 ps at FF
Vt mix                         SLVT 2.9% (top), 7.6% (lane), 0.0% (rebuild)
utilization                    53.1% (lane), 52.7% (rebuild)
channels                       11 plain channels at most 12 um
ir-breakdown                   pass: top's own cells 0.94% (VDD) and 1.38% (VSS), read from this sign-off run's ir folder
=============================  ==========================================================

The new rows of ``signoff/pending`` (run 31's slew figures and the setup
miss) were tried on the same build with ``--only slack,electrical``, which
read ``open: slack, electrical``, so both keys match.

What was not run
----------------

drc on run 31's top, and a single sign-off run of every check with
``--record``: the top's rows of ``runs/signoff.csv`` are still run 29's.
