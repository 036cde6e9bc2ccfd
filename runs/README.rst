Runs
====

Each row is a run that decided something. Up to run 07, timing is at the slow
corner (SS, 0.63 V, 100 C) with placement parasitics and ideal clocks, in
functional mode for WNS and TNS, with the constraints as sign-off reads them
(scan held off), and hold is the worst hold slack before the clock tree. From
run 08 on, clocks are propagated; the figures of runs 10, 12, 14, 15, 16, 17, 19,
20, 21, 22, 23, 24, 26, 27, 29, 31 and 32 at sign-off are sign-off's, with extracted parasitics, setup at SS and hold
at FF, and those at the clock tree are the flow's own after repair, with both
corners loaded. Overflow is the global
router's, DRC the router's fault count. Area is the utilization (cells,
buffers, taps and SRAMs over the core) for a partition, and the top's own
cells over its rows for the top. SRAM timing rests on a typical-only model,
so every figure is an estimate.

=====  ===========  ================  ==========  ===========  ========  ========  =====  =================
run    level        stage reached     WNS         TNS          hold      overflow  DRC    area
=====  ===========  ================  ==========  ===========  ========  ========  =====  =================
01     all          synthesis         -           -            -         -         -      see record
02     dse_lane     placement         +122.7 ps   0            +2.1 ps   -         -      50.5% of 23,338 um2
02     dse_rebuild  placement         +191.4 ps   0            -7.8 ps   -         -      49.8% of 17,921 um2
03     dse_top      power grid        -           -            -         -         -      stopped, see record
04     dse_top      placement, first  -172.7 ps   -9,038 ps    +12.3 ps  -         -      -
04     dse_top      placement         -0.01 ps    -0.01 ps     +12.1 ps  -         -      10.5% of rows
05     dse_top      global route      -           -            -         0         -      -
06     dse_lane     floorplan check   -           -            -         -         -      bad input, fails
07     dse_lane     clock tree        -           -            -         -         -      stopped, see record
08     dse_lane     clock tree        +61 ps      0            +8.0 ps   -         -      2,617 hold buffers
08     dse_rebuild  clock tree        +166 ps     0            +8.0 ps   -         -      3,221 hold buffers
09     dse_lane     detailed route    -           -            -         0         -      stopped, DRT-0255
09     both         detailed route    -           -            -         0         2,000  stopped, see record
10     dse_lane     GDS, sign-off     +8.2 ps     0            +5.5 ps   0         343      52.9%
10     dse_rebuild  GDS, sign-off     +121.3 ps   0            +4.7 ps   0         148      52.5%
11     dse_top      clock tree        -162.4 ps   -1,237 ps    +8.0 ps   -         -      stopped at pin access
12     dse_lane     GDS, sign-off     +12.9 ps    0            +10.0 ps  0         0        53.1%
12     dse_rebuild  GDS, sign-off     +65.9 ps    0            +4.8 ps   0         0        52.7%
13     dse_top      clock tree        -159.4 ps   -661 ps      -43.1 ps  0         -      trial base
13     dse_top      clock tree        -165.2 ps   -2,842 ps    +12.0 ps  -         -      trial clk2
14     dse_top      GDS, sign-off     -155.7 ps   -2,250 ps    -10.7 ps  0         0        9,519 hold buffers
15     dse_top      clock tree        -438.3 ps   -151,476 ps  +12.0 ps  -         -      stopped, see record
15     dse_top      GDS, sign-off     -69.0 ps    -16,450 ps   -1.8 ps   0         0        10,460 hold buffers
15     dse_lane     GDS, sign-off     +26.2 ps    0            +1.9 ps   0         0        53.1%
16     dse_top      clock tree        -58.9 ps    -            +12.0 ps  -         -      trial a, lane of run 15
16     dse_top      clock tree        -56.1 ps    -            +11.5 ps  -         -      trial b
16     dse_top      placement         -           -            -         -         -      stopped, GPL-0304
16     dse_top      clock tree        -56.1 ps    -            +12.0 ps  -         -      trial c
16     dse_top      clock tree        -312.1 ps   -            +6.1 ps   -         -      trial d, moved result register
16     dse_lane     GDS, sign-off     +26.2 ps    0            +1.9 ps   0         0      53.1%, clean checkout
16     dse_rebuild  GDS, sign-off     +65.9 ps    0            +4.8 ps   0         0      52.7%, clean checkout
16     dse_top      GDS, sign-off     -57.2 ps    -10,670 ps   -6.2 ps   0         0      5,312 hold buffers
17     dse_lane     GDS, sign-off     +26.2 ps    0            +1.9 ps   0         0      53.1%, clean checkout
17     dse_rebuild  GDS, sign-off     +65.9 ps    0            +4.8 ps   0         0      52.7%, clean checkout
17     dse_top      clock tree        -56.1 ps    -11,598 ps   +12.0 ps  -         -      baseline, run 16's flow
17     dse_top      clock tree        -47.4 ps    -591 ps      +9.5 ps   -         -      trial a, held register
17     dse_top      global route      -48.9 ps    -700 ps      -         0         -      trial a, 514 more hold buffers
17     dse_top      placement         -           -            -         -         -      stopped, DPL-0033
17     dse_top      clock tree        -99.9 ps    -34,066 ps   -         -         -      trial b, stopped in repair
18     dse_top      placement         0           0            -         -         -      result stage, triage
18     dse_top      clock tree        -24.1 ps    -180 ps      -         -         -      8,901 hold inserts (log)
18     dse_top      global route      -68.4 ps    -1,632 ps    -         0         -      stopped before routing
18     dse_top      placement         -           -            -         -         -      stopped, DPL-0033
18     dse_top      clock tree        +1.4 ps     0            -         -         -      second trial, 245 hold inserts (log)
18     dse_top      global route      +5.7 ps     0            +0.4 ps   0         -      second trial, triage -5.6 ps in 11
19     dse_rebuild  routed ECO trial  +65.9 ps    0            +4.8 ps   -         -      stopped, full reroute
19     dse_top      global route ECO  +2.6 ps     0            -6.8 ps   0         -      sign-off's constraints, 108 cells added
19     dse_top      detailed route    -           -            -         -         0      3 h 18 min
19     dse_top      sign-off          -58.1 ps    -670 ps      -16.4 ps  -         0      whole run, recorded
20     dse_top      clock tree        +0.6 ps     0            +3.8 ps   -         -      clock trunk, 5,893 hold cells
20     dse_top      global route ECO  +21.0 ps    0            +5.0 ps   0         -      19 cells added, 60 resized
20     dse_top      sign-off          -29.6 ps    -156 ps      -2.0 ps   -         0      1 h 52 min to route
21     dse_top      global route ECO  +2.9 ps     0            +6.5 ps   0         -      5 cells added, 62 resized
21     dse_top      sign-off          -26.2 ps    -89 ps       -4.5 ps   -         0      whole run, recorded
22     dse_lane     clock tree        +86.9 ps    0            +12.0 ps  -         -      port registers within 19.3 ps
22     dse_rebuild  clock tree        +150.3 ps   0            +12.0 ps  -         -      port registers within 17.8 ps
22     dse_lane     GDS, sign-off     +48.9 ps    0            +2.0 ps   0         0      port registers within 29.0 ps
22     dse_rebuild  GDS, sign-off     +149.7 ps   0            +5.8 ps   0         0      port registers within 27.4 ps
23     dse_top      global route ECO  +20.6 ps    0            +10.0 ps  0         -      36 cells added, 43 resized
23     dse_top      sign-off          -19.5 ps    -102 ps      passes    -         0      fails macros, DRC, LVS (old abstracts)
24     dse_lane     GDS, sign-off     +48.9 ps    0            +2.0 ps   0         0      release run, same views as run 22
24     dse_rebuild  GDS, sign-off     +149.7 ps   0            +5.8 ps   0         0      release run, same views as run 22
24     dse_top      global route ECO  +19.6 ps    0            +7.3 ps   0         -      release run, 98 cells added, 36 resized
24     dse_top      detailed route    -           -            -         -         0      1 h 15 min
24     dse_top      sign-off          -34.1 ps    -111 ps      -0.05 ps  -         0      release run, recorded; open: slack, clocks, ir
25     dse_top      clock tree        -34.0 ps    -231 ps      -         -         -      trial a, select copies merged
25     dse_top      global route ECO  +8.3 ps     0            +10.2 ps  0         -      trial a, result class +20.7 ps
25     dse_top      clock tree        -9.5 ps     -74 ps       -         -         -      trial b, select copies kept
25     dse_top      global route ECO  +17.9 ps    0            +10.1 ps  0         -      trial c, layers by resistance
26     dse_top      global route ECO  +20.5 ps    0            +15.0 ps  0         -      clock buffers centred, 1,611 hold buffers
26     dse_top      detailed route    -           -            -         -         0      1 h 6 min
26     dse_top      sign-off          +5.7 ps     0            +4.0 ps   -         0      slack and clocks pass; stopped by the OOM killer before ir, lvs, routing, drc
26     dse_top      sign-off, rest    -           -            -         -         0      power, routing, lvs, drc, levels pass; ir open (tool:)
27     dse_lane     sign-off          +48.9 ps    0            +2.0 ps   -         0      clean run of 797c3db; PASS, as run 22
27     dse_rebuild  sign-off          +149.7 ps   0            +5.8 ps   -         0      clean run of 797c3db; PASS, as run 22
27     dse_top      global route ECO  +20.5 ps    0            +15.0 ps  0         -      clean run; as run 26
27     dse_top      detailed route    -           -            -         -         0      1 h 18 min; sign-off not finished at landing
29     dse_lane     sign-off          +48.9 ps    0            +2.0 ps   -         0      clean run of 1fd5bbf (three faults mended); PASS, as run 22
29     dse_rebuild  sign-off          +149.7 ps   0            +5.8 ps   -         0      clean run of 1fd5bbf; PASS, as run 22
29     dse_top      clock tree        +6.7 ps     0            +12.0 ps  -         -      5,269 hold buffers; target 423.1 ps
29     dse_top      global route ECO  +20.2 ps    0            +14.9 ps  0         -      1,651 hold buffers
29     dse_top      detailed route    -           -            -         -         0      2 h 1 min, resumed in the run's folder
29     dse_top      sign-off          +0.3 ps     0            +2.7 ps   -         0      FAIL: one pin 349 ps against 320 (slew); ir open (tool:); 27 pass
29     dse_top      ECO trials        -           -            -         -         -      routed slew ECO stopped (168,996 DRC at 10%); slew at GR ECO: 7 buffers
30     dse_top      global route ECO  +20.2 ps    0            +14.9 ps  0         -      run 29's top with the slew step: 7 slew buffers, 1,658 cells; routing stopped at the session's end, not resumed
31     dse_lane     sign-off          +48.9 ps    0            +2.0 ps   -         0      run 29's layout on the mended RTL (27d9c72); PASS
31     dse_rebuild  sign-off          +149.7 ps   0            +5.8 ps   -         0      run 29's layout on the mended RTL; PASS
31     dse_top      global route ECO  +20.2 ps    0            +15.0 ps  0         -      from synthesis; 6 slew buffers, 1,659 cells added
31     dse_top      detailed route    -           -            -         -         0      1 h 42 min on 12 threads
31     dse_top      sign-off          -0.8 ps     -0.8 ps      +6.4 ps   -         0      no drc; FAIL slack; electrical 352.6 ps (pending); ir open (tool:); 25 pass
32     dse_top      global route ECO  +20.4 ps    0            +15.0 ps  0         -      run 31's route, long nets buffered (108 buffers, 1,761 cells); routing resumed after a landing
32     dse_top      detailed route    -           -            -         -         0      1 h 39 min on 12 threads
32     dse_top      sign-off          +10.9 ps    0            +6.9 ps   -         0      FAIL only on the two stale pending rows; slew 247.3 ps; ir open (tool:); 26 pass
32     dse_top      sign-off, again   +10.9 ps    0            +6.9 ps   -         0      stale rows removed (c3f6861): OPEN, ir only (tool:); 28 pass
=====  ===========  ================  ==========  ===========  ========  ========  =====  =================

Run 19's ECO figures and run 20's global-route figures are the ECO stage's
own, with sign-off's functional constraints and parasitics extracted from
the wires (rebuild) or estimated from the global route (top). Run 20's
clock-tree figures are sign-off's constraints on the tree step's database
with placement parasitics, setup at SS and hold at FF. So are run 25's
clock-tree figures (setup only, ``make top-triage``); its global-route
figures and run 24's are the ECO stage's own after its repair.

Shift mode at placement: lane +5,774 ps, rebuild +5,788 ps and top +591 ps of
setup slack.

Placed levels: ``dse_lane_place.png`` and ``dse_rebuild_place.png`` (run 17,
the partitions of run 16), ``dse_top_place.png`` (run 31, whose placement run 32 kept), and the top's
congestion map ``dse_top_grt_congestion.png`` (run 05). Routed
partitions: ``dse_lane_route.png`` and ``dse_rebuild_route.png`` (run 22, and
drawn again byte for byte from run 31's), and the routed top of run 32,
``dse_top_route.png``. ``make
pictures`` draws every level's pictures from the build.
``signoff.csv`` holds the figures of the recorded
sign-off runs, written by ``signoff run --record``.
