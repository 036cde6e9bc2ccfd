Timing ECO at global route, and detailed routing of the result stage
====================================================================

This run takes run 18's second trial (the result stage, the merge's flag
copy and the crossbar's gate) from global route through detailed routing,
after a new flow stage that repairs the top with sign-off's constraints.
Detailed routing ended clean, but too late for a whole sign-off run before
this record, so the top was not signed off and its figures in
``signoff/pending`` are still those of run 16.
The partitions are those of run 17, unchanged.

Why a stage with sign-off's constraints
---------------------------------------

At run 18's global route the flow's own figures were met (setup +5.7 ps,
hold +0.4 ps), but the flow repairs with the implementation constraints,
which leave ``scan_enable`` free and shorten the partitions' arcs by a tenth
at FF. With sign-off's functional constraints at SS and FF, the same
database read (a local script, with global-route parasitics)::

  worst slack max -5.61   (11 result outputs from the stage's read pointer)
  worst slack min -11.96  (result_tready -> u_merge.result_read)

The hold misses are all behind ``result_tready``: the input carries the
top's mean register arrival (348.6 ps at FF) as its reference, and the
stage's flops are clocked at 471 ps, so the path needs some 130 ps of delay
at FF, which leaves +32.7 ps of setup on the same endpoint at SS.

Where to repair
---------------

``flow/scripts/eco.tcl`` was first written for the routed database
(``DSE_ECO_STAGE = route``): extracted parasitics, every present cell
locked, hold and setup repair, legalization of the new and resized cells
only, and the wires of the changed nets destroyed and routed again. It was
tried on the routed rebuild partition of run 17, with a hold margin of
12 ps to make it repair something:

- Its extraction reproduced sign-off's figures of that partition (setup
  +65.9 ps, hold +4.8 ps).
- The repair added 45 cells and resized 8, and 101 nets were to be routed
  again.
- The detailed router then spent 14 minutes on pin access of the whole
  partition and read 284,434 violations at three tenths of its first pass,
  about a full route. It was stopped there.

The stage therefore runs at global route (``DSE_ECO_STAGE = grt``), between
the flow's global route and its detailed route (``make top-final``). Two
traps were met on the way, and the script now avoids both:

- In one session with ``replace_cell`` on the clock cells, ``repair_timing``
  stopped with EST-0104 (inconsistent parasitics state), twice. The clock
  cells are now sized in a session of their own (``DSE_ECO_PART = clock``)
  ahead of the timing repair (``timing``).
- The global router's state is not kept in the database. Each session
  routes the level globally again (pin access and ``global_route``, about
  5 minutes) before it estimates parasitics.

The fresh global route reads worse than the flow's own, whose last rounds
were incremental after its repair: -28.8 ps in 20 endpoints against
-5.6 ps in 11, with the same congestion (9.67%, no overflow).

ECO on run 18's second trial
----------------------------

Both parts ran with 12 threads, margins of 5 ps for setup and hold and a
clock slew limit of 75 ps at SS (reports in the build's
``reports/asap7/dse_top/base/eco``)::

  clock part
  [INFO FLW-0951] Before the ECO, at stage grt: setup WNS -28.8 ps in 20 endpoints, hold WNS -10.4 ps in 4 endpoints
  [INFO FLW-0956] 33 clock buffers drive pins slower than 75 ps at SS.
  [INFO FLW-0954] The repair added 0 cells and resized 33.
  [INFO FLW-0951] After the ECO, at global route: setup WNS -16.9 ps in 15 endpoints, hold WNS -20.3 ps in 108 endpoints
  [INFO FLW-0957] 131 clock pins are slower than 75 ps at SS.
  timing part
  [INFO FLW-0951] Before the ECO, at stage grt: setup WNS -15.6 ps in 20 endpoints, hold WNS -11.6 ps in 27 endpoints
  [INFO RSZ-0051] Resized 27 instances: 6 up, 0 up match, 0 down, 21 VT
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO FLW-0954] The repair added 108 cells and resized 25.
  [INFO FLW-0951] After the ECO, at global route: setup WNS 2.6 ps in 0 endpoints, hold WNS -6.8 ps in 2 endpoints

The 33 sized clock cells were six split clock gates (ICGx1 to ICGx3; four
of them in crossbar lane 3, driving pins at 161.8 to 171.3 ps at SS), 26
tree buffers (BUFx12f to BUFx16f, up to 308.6 ps on ``clkbuf_1_1_1``) and
one BUFx16f. Sizing alone did not bring the far pins down: 131 clock pins
stayed above 75 ps at SS. Slow tree nets are a placement and tree matter,
which the clock-structure item in ``signoff/pending`` covers.

The two hold misses left are ``u_merge.result_entry_valid[0]`` (-6.8 ps)
and ``u_merge.result_read`` (-0.3 ps), both from ``result_tready``, whose
setup is +2.6 ps on ``result_read``: the window between the port's 445 ps
and 0 ps budgets and the stage's late clock is spent. A repair there does
not fix it; the stage's clock has to arrive at the mean that the port's
budget is set against.

The measured ratio of clock-pin slew between SS and TT on the routed
rebuild partition is 1.41 on average (4,940 register and SRAM clock pins,
one corner a session), not the tenth that the top's implementation
constraints assume where they hold clock paths to 50 ps at SS. The ECO's
75 ps at SS stands for about 53 to 58 ps at TT.

Detailed routing
----------------

Detailed routing started at 17:25 from the ECO's database, with 12 threads
(its first 40 minutes beside a CI run at lower priority), and ended clean
after 3 h 18 min (elapsed times from the router's log, peak memory
24.9 GB)::

  pass 0   18,093 violations   53 min
  pass 1    2,316 violations   76 min
  pass 2    1,342 violations   40 min
  pass 3       60 violations   22 min
  pass 4        1 violation     6 min
  pass 5        0 violations

An earlier start on the flow's database, stopped to take the ECO in, read
about the same counts at each tenth of its first pass (885, 3,229, 4,418
and 7,712 to four tenths, against 855, 3,199, 4,435 and 7,483 here), so the
ECO did not add the violations. Run 16's top routed in 101 minutes in all;
this top took twice as long. Why was not found: the held rows of the
result stage (562 flops in twelve rows under the south pins) are one
candidate, and no picture of the violations was drawn.

Partial sign-off of the routed top
----------------------------------

Once the flow's final report and GDS were written, ``signoff run
signoff/dse_top.toml --only slack,clocks,electrical,ir`` ran on the routed
top (PARTIAL by definition; extracted parasitics, the partitions as their
views)::

  PASS  electrical   13 of 13 items passed, 300 s
  OPEN  slack        27 of 30 items passed, 302 s
        fail setup/func/SS: -0.0581 ns (at least 0), u_merge.open_valid[0]$_SDFF_PN0_/QN to u_merge.result_beat[353]$_DFF_P_/D; 38 of 24548 endpoints miss, by 0.6705 ns in all
        fail hold/func/FF: -0.016368 ns (at least 0), u_crossbar.g_lane[3].data_q[148]$_DFF_P_/QN to u_station3.lane_wr_data[148]$_DFF_P_/D; 85 of 24335 endpoints miss, by 0.4821 ns in all
        fail hold/shift/FF: -0.016368 ns (at least 0), (the same path); 85 of 24322 endpoints miss, by 0.4821 ns in all

The clocks check, from the same run::

  OPEN  clocks       14 of 16 items passed, 883 s
        fail slew/func/TT: 117.87 ps (at most 60), u_merge.ev_status_seq[4]$_SDFFE_PN0P_/CLK; 39 of 11208 pins over
        fail slew/shift/TT: 117.87 ps (at most 60), (the same pin); 39 of 11208 pins over

Port-register skew passes in both modes. Clock slew fails on fewer pins
than in run 16 (39 against 65) but worse at its worst (117.9 ps against
73.7 ps), at an event flop of the merge.

The ir check, from the same run::

  FAIL  ir           2 of 3 items passed, 1793 s
        fail pending/*: nothing fails under the pending row dse_top:ir: remove the row
        note: static, with ideal supplies: VDD at the 330 points of power.sources; VSS at the 318 points of power.sources

The static drop is 0.83% (5.84 mV) at worst, against 2.40% and 2.47% in
run 16, and the only failing item was the pending row itself, which is now
removed from ``signoff/pending``. ``make ir-breakdown IR_DIR=...`` on this
run's files: the partitions' terminals read 0.00 to 0.02%, no top cell lies
within 5 um of them, and the top's cells drop at most 0.68% on VDD
(``FILLER_721_8355``) and 0.83% on VSS (``delaybuf_75_clk_core``). The
drop no longer gathers at the partitions' terminals as it did in run 16;
this run's sign-off command (1.6d) and grid are what differ, and which of
the two made the change was not separated.

The routed figures differ from the ECO's global-route estimate by far more
than the margins allowed for:

- Setup: +2.6 ps estimated, -58.1 ps routed, on the merge's writes into the
  result stage (``open_valid`` to ``result_beat``, some 200 um from the merge
  to the south-edge rows), against -57.2 ps in 503 endpoints at run 16's
  sign-off. The misses behind ``result_tready`` are not among the worst.
- Hold: -6.8 ps in 2 endpoints estimated, -16.4 ps in 85 routed, from
  crossbar lane 3 into station 3. The worst path's launch register is
  clocked at 270.1 ps at FF through ``u_icg_split_10``, the capture register
  at 406.8 ps, so 137 ps apart. Lane 3's four split gates are the ones that
  the ECO sized from ICGx1 to ICGx3, which shortens their branches; that
  this caused the new misses is likely but was not shown by comparing the
  arrivals before and after. Sizing a gate without balancing its branch
  against the capture side is a weakness of this stage: the next run should
  leave gates out of the sizing, or size them before the tree is balanced.

The layout picture ``dse_top_route.png`` is this routed top.

Not done
--------

- No whole sign-off run, flat timing, hand-off or ingest pin table from
  this routed top: the route ended too late for them before
  this record was written.
- No whole sign-off run at any level with this top, so the pending rows
  keep run 16's figures.
- The result stage's late clock, the slow clock nets and the read pointer's
  fanout are open.
