Release run 1.0
===============

This is the release run of release 1.0: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit ``45a5ca1`` in a
folder of its own, with an empty ``HOME`` and only ``PATH``,
``PYTHON_EXE`` and ``FLOW_HOME`` set. It started at 15:45:47 UTC. The
partitions ran on 4 threads each and the top on 12, as ``mk/flow.mk`` pins
them. The top's flow is run 23's with the two changes that were judged at
global route on run 23's placement (clock gate clones split down to one
register, port balance of the ``clk_apb`` registers), and it builds the
floorplan from the partitions' new views.

A whole run takes longer than a working session here (partitions about
2 h 25 min, the top about 3 h 30 min to its views, the top's sign-off about
2 h with DRC), so this record is written in two parts. This part holds what
the run had finished when the session's results were landed; the rest of
the run is to be completed in the same folder, and its figures added here.

Partitions
----------

=============  ==========  ===============  =================  ==========
level          synthesis   routed database  views written      sign-off
=============  ==========  ===============  =================  ==========
dse_rebuild    15:47       17:05            17:09              17:19
dse_lane       15:47       18:06            18:11              18:24
=============  ==========  ===============  =================  ==========

Detailed routing took 1 h 50 min for the lane and 1 h 1 min for the
rebuild partition (12.7 and 11.3 GB). Both partitions came out identical to
those of run 22: the LEF abstracts, the Liberty views at SS and FF and the
netlists have the same SHA-1 sums, and the GDS files match once the dates
in their library and structure headers are set aside. Their sign-off runs
read::

  SIGNOFF PASS dse_rebuild: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dse_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``--record`` left ``runs/signoff.csv`` unchanged, since their figures equal
run 22's (lane: setup +48.9 ps at SS, hold +2.0 ps at FF, IR 0.41%;
rebuild: +149.7 ps, +5.8 ps, 0.50%).

Top
---

The top's synthesis started at 18:11, once both partitions' views were
written. Its stages, from the flow's logs:

=================  ========  ===================================================
stage              ended     figures
=================  ========  ===================================================
synthesis          18:13     -
placement          18:41     global placement 21 min
clock tree         18:49     target 423.1 ps at SS, 100 delay buffers; 50 clock
                             gates split into 616 more; registers 427.3 to
                             484.5 ps (mean 456.4 ps); ``clk_apb`` port
                             registers 227.8 to 249.9 ps after 4 padded leaves;
                             the flow's setup +7.0 ps; 5,442 hold buffers
global route       19:17     no overflow (9.41% of the resources); 1,020 more
                             hold buffers from the flow's repair
ECO                19:31     before: -15.1 ps setup at SS in 3 endpoints, -3.4
                             ps hold at FF in 2; 15 clock buffers sized, 98 cells
                             added and 36 resized; after: +19.6 ps and +7.3 ps;
                             96 clock pins over 75 ps at SS
detailed route     20:47     clean, 1 h 15 min, 24.0 GB; violations by pass
                             15,235, 1,915, 998, 58, 4, 2, 2, 0
fill               20:48     -
=================  ========  ===================================================

The ECO stopped short of its 10 ps hold margin (+7.3 ps), which run 21's
loss of 11 ps of hold between global and detailed routing makes a risk for
the routed hold.

The top's final report, GDS, views and ``make handoff`` followed, and the
top's whole sign-off and ``make checks`` started beside each other. When
these results were landed, about 20 minutes into them, the run's log read:

- passed: size, placement, structure, crossings, design, equiv, coverage, bench,
  grid, parasitics, electrical, corners, macros (11 of 11: the abstracts
  are the partitions' own this time), gatesim, power, mutants; antenna
  not applicable (the kit has no antenna rules);
- slack, open (the ``dse_top:slack`` row)::

    fail setup/func/SS: -0.034124 ns (at least 0), u_merge.open_valid[0]$_SDFF_PN0_/QN to u_merge.result_beat[347]$_DFF_P_/D; 6 of 24750 endpoints miss, by 0.111 ns in all
    fail hold/func/FF: -4.5e-05 ns (at least 0), u_station3.lane_wr_slot[1]$_DFF_P_/QN to u_station0.lane_wr_data[8]$_DFF_P_/SI; 1 of 24537 endpoints miss, by 4.5e-05 ns in all
    fail hold/shift/FF: -4.5e-05 ns (at least 0), u_station3.lane_wr_slot[1]$_DFF_P_/QN to u_station0.lane_wr_data[8]$_DFF_P_/SI; 1 of 24524 endpoints miss, by 4.5e-05 ns in all

  The setup misses are run 23's class, the merge's head into the result
  stage, now at -34.1 ps (run 23: -19.5 ps); the ECO had left it at
  +19.6 ps or more at global route, so it lost over 50 ps to routing. The
  hold miss is one scan link at FF by 0.045 ps, after the ECO's +7.3 ps.
- the own checks (``make checks``, which went on past failures under
  ``make -j4``):

  - four-state reset simulation: ``FOURSTATE ERROR: Icarus Verilog could
    not compile the design``. Icarus rejects the result stage's reads
    ``result_beat[result_read][...]`` and ``result_beat[sent_entry][...]``
    (``rtl/dse_merge.sv``, "Array index expressions must be constant
    here"). That code came with the result stage (run 18), so the check has
    not run on the top's RTL since then, and the README's pass for it is
    older than the result stage. It is a failed check of this release.
  - flat timing, ``FLAT TIMING FAIL: negative slack in 1 of 4 sessions``:

    ======  ======  ============  ===========  ==========  ============
    mode    corner  setup WNS     failing      hold WNS    failing
    ======  ======  ============  ===========  ==========  ============
    func    SS      -34.1 ps      6            +14.0 ps    0
    shift   SS      +246.8 ps     0            +14.5 ps    0
    func    FF      +189.7 ps     0            -0.0 ps     1
    shift   FF      +512.2 ps     0            -0.0 ps     1
    ======  ======  ============  ===========  ==========  ============

    Port-register skew is within 30 ps at every level for the first time:
    the top's ``clk_core`` registers 23.1 ps at SS and 22.0 ps at FF (run
    23: 25.6 and 33.3 ps), its ``clk_apb`` registers 23.4 and 14.1 ps (run
    23: 35.3 ps), the lane copies 29.4 ps and the rebuild copy 27.4 ps.
    The shift-mode hold miss on ``scan_in[5]`` of run 23 is gone (+14.5 ps).
  - the scan flush passed on the lane (4 chains) and the
  rebuild partition (4 chains) and stopped on the top with ``SCAN FLUSH
  ERROR: no model for ICGx4_ASAP7_75t_L``. The check had models for the
  SRAM and for ``ICGx1_ASAP7_75t_R`` only, and the top's trunk and split
  clock gates use ICGx4. It now writes a model for every clock gate master
  from the ICGx1 model (commit after the release); the release's result
  stands as a failed check. Run from another checkout on the release's
  routed top, the fixed check got past the model step (one generated
  model, ``ICGx4_ASAP7_75t_L``), and its Verilator build of the top had
  not finished when it was stopped for the landing.
  - Vt mix, utilization and channel widths had not reported.

Not run yet
-----------

When these results were landed, the top's whole sign-off (``signoff run
signoff/dse_top.toml --record``) had not finished its ir, routing, lvs,
rtl, clocks, sdc, exceptions, constrained, drc, faults and the project
checks that follow them, and ``make checks`` had not reported Vt mix,
utilization and channel widths. The release's verdict at the top, its
recorded figures and the time taken are therefore not known yet. The run
is to be resumed in its folder with the targets that ``make signoff`` runs
after the top's routing (``make top-final top-views handoff-collect``, the
top's ``signoff run --record`` and ``make checks``), not with ``make
signoff`` itself, whose partition view targets write the partitions' views
again and would make the top's flow start over from synthesis. The
``dse_top:ir`` row is to be tried again in that sign-off run, as every
'tool:' row is at each whole run.
