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

A whole run takes longer than a working session here, so the run was
resumed once in the same folder. The top's sign-off and the own checks had
started at 21:07; when the first session ended at about 21:45, the session's
end stopped the top's sign-off (16 checks reported) and ``make checks``
after flat timing. At 21:52 the same commands that ``make signoff`` runs
for these two steps were started again in the folder, with the same
environment: ``signoff run signoff/dse_top.toml --out
build/signoff/dse_top --record`` (the whole top sign-off from its start,
since a run empties its folder) and ``make -k vt-mix utilization
channels`` (the own checks that had not reported). ``make signoff`` itself
was not run again: its partition view targets write the partitions'
Liberty files again, and the top's flow would then start over from
synthesis. Every top flow step's log was complete (ending in its elapsed
time) before the resume, and no step was repeated.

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

The top's final report and GDS ended at 21:03 and ``make handoff``
(``HANDOFF PASS``) at 21:07.

Top sign-off
------------

The whole top sign-off, resumed at 21:52, ended at 23:22 (1 h 30 min, DRC
the last at 5,367 s)::

  SIGNOFF OPEN dse_top (not signed off): 25 passed; open: ir, slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

The 16 checks that had passed before the session's end passed again with
the same figures. Its failing items, each under a pending row of run 23's
figures:

- slack::

    fail setup/func/SS: -0.034124 ns (at least 0), u_merge.open_valid[0]$_SDFF_PN0_/QN to u_merge.result_beat[347]$_DFF_P_/D; 6 of 24750 endpoints miss, by 0.111 ns in all
    fail hold/func/FF: -4.5e-05 ns (at least 0), u_station3.lane_wr_slot[1]$_DFF_P_/QN to u_station0.lane_wr_data[8]$_DFF_P_/SI; 1 of 24537 endpoints miss, by 4.5e-05 ns in all
    fail hold/shift/FF: -4.5e-05 ns (at least 0), u_station3.lane_wr_slot[1]$_DFF_P_/QN to u_station0.lane_wr_data[8]$_DFF_P_/SI; 1 of 24524 endpoints miss, by 4.5e-05 ns in all

  The setup misses are run 23's class, the merge's head into the result
  stage, now at -34.1 ps (run 23: -19.5 ps); the ECO had left it at
  +19.6 ps or more at global route, so it lost over 50 ps to routing. The
  hold miss is one scan link at FF by 0.045 ps, after the ECO's +7.3 ps.
- clocks::

    fail slew/func/TT: 88.972 ps (at most 60), u_station3.lane_wr_data[177]$_DFF_P_/CLK; 13 of 11208 pins over

  (the same in shift). The worst pin is a register that the tree builder
  hung directly on a second-level net of the west-1 register tap
  (``clknet_2_3_0_clock_west_1_registers_out``), 60 um from its
  ``BUFx16f`` driver, beside eight leaf buffers that the builder left on
  the tap's row at y = 208.8 um, up to 50 um below the registers that they
  clock (read from the routed database). Run 23 read 64.1 ps on 13 pins.
- ir::

    fail drop/VDD: 2.3903 % (at most 2), 16.7 mV at u_lane1 (252.639, 78.387)
    fail drop/VSS: 2.3266 % (at most 2), 16.3 mV at u_lane2 (252.639, 340.107)

  the same figures and places as run 23, under its 'tool:' row: the drop
  lies at the single line where the analysis takes in each lane's whole
  current.

Passed: size, placement, structure, crossings, equiv, design, coverage,
bench (16 of 16), grid, macros (11 of 11: the abstracts are the partitions'
own this time), parasitics, electrical, corners, gatesim (24 of 24),
mutants (28 of 30 and 20 of 20, survivors 6 and 10), power (431.9 mW at
TT on the workload), exceptions, constrained, sdc, rtl, lvs, routing, drc
(471 of 2,352 windows), levels and goals. Not applicable: lock (the
repository has no copy of the specification's lock), frozen, antenna (the
kit has no antenna rules), rebuilt, faults (the release commit lists no
``[[fault]]``; they came after it) and record, which wrote 18 figures to
``runs/signoff.csv`` (its ``dse_top`` rows are this run's: setup
-0.034124 ns, hold -4.5e-05 ns, power 431.893 mW, wire length 818,796 um).

Own checks
----------

``make checks`` ran beside the top's sign-off, with ``make -j4``, and went
on past failures. Three of its six checks failed:

- four-state reset simulation: ``FOURSTATE ERROR: Icarus Verilog could not
  compile the design``. Icarus rejects the result stage's reads
  ``result_beat[result_read][...]`` and ``result_beat[sent_entry][...]``
  (``rtl/dse_merge.sv``, "Array index expressions must be constant
  here"). That code came with the result stage (run 18), so the check had
  not run on the top's RTL since then, and the README's pass for it was
  older than the result stage. It is a failed check of this release. After
  the release the reads go through constant-index multiplexers and the
  check passes on the top's RTL (``FOURSTATE PASS``).
- scan flush: passed on the lane (4 chains) and the rebuild partition
  (4 chains) and stopped on the top with ``SCAN FLUSH ERROR: no model for
  ICGx4_ASAP7_75t_L``. The check had models for the SRAM and for
  ``ICGx1_ASAP7_75t_R`` only, and the top's trunk and split clock gates
  use ICGx4. It now writes a model for every clock gate master from the
  ICGx1 model (commit after the release); the release's result stands as a
  failed check.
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
  23: 35.3 ps), the lane copies 29.4 ps at SS (22.6 ps at FF) and the
  rebuild copy 27.4 ps (16.4 ps). The shift-mode hold miss on
  ``scan_in[5]`` of run 23 is gone (+14.5 ps).
- ``VT MIX PASS: 3 levels, SLVT limit 28% of cells``
- ``UTILIZATION PASS: 2 partitions, target 52% +/- 2 points``
- ``CHANNELS PASS: 11 plain channels at most 12 um, on flow stage 6_final``

Verdict and time
----------------

``make signoff`` at the release commit does not sign off: both partitions
pass (SIGNOFF PASS), the top is open in slack, clocks and IR drop, and
three own checks fail. Release 1.0 goes ahead from this run's routed
database, not signed off, for the reasons above.

The run took 7 h 36 min of wall time from 15:45:47 to 23:22, of which
about 7 minutes lay between the sessions and 38 minutes of the top's
sign-off were lost to the session's end and run again: partitions 2 h
39 min to both sign-offs, the top's flow 2 h 52 min from synthesis to its
GDS (detailed routing 1 h 15 min), and the top's sign-off 1 h 30 min.

Not run by ``make signoff`` at the release commit: ``make ir-breakdown``,
the stand-in for the top's 'tool:' ir row, which that commit's ``make
signoff`` did not call (it does after the release). It was run by hand in
the release folder, with the release's script, on this sign-off's voltage
files: ``ir_breakdown: pass``, the top's own cells 0.93% on VDD (worst at
``clkbuf_leaf_30_clock_west_1_registers_out``) and 0.91% on VSS (at
``clock_registers_head``) against 2%, no top cell within 5 um of a
partition's terminal.

Also not run: ``make handoff``'s views were built, but the release run has no
check of them beyond the manifest script's own. The top's DRC ran on the
deck's sampled windows (471 of 2,352), as every run's does. The top's own
scan flush did not run in the release. The fixed check (commit
``110179a``, from a checkout of its own with its ``build`` pointing to the
release folder) then ran on the release's routed top: ``SCAN FLUSH PASS: 6
chains of dse_top``.
