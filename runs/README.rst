Runs
====

Each row is a run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with placement parasitics and ideal clocks, in functional
mode for WNS and TNS, with the constraints as sign-off reads them (scan held
off). Hold is the worst hold slack before the clock tree, so small negative
figures there are expected. Overflow is the global router's. No run has reached
detailed routing, so no DRC count exists. Area is the placed utilization
(cells, buffers, taps and SRAMs over the core) for a partition, and the top's
own cells over its rows for the top. SRAM timing rests on a typical-only
model, so every figure is an estimate.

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
=====  ===========  ================  ==========  ===========  ========  ========  =====  =================

Shift mode at placement: lane +5,774 ps, rebuild +5,788 ps and top +591 ps of
setup slack.

Placed levels: ``dse_lane_place.png``, ``dse_rebuild_place.png``,
``dse_top_place.png``, and the top's congestion map
``dse_top_grt_congestion.png``.
