Top on the balanced partitions
==============================

This run takes the top onto the partitions of run 22, whose clock trees
balance their port registers. Their routed views carry less insertion delay
(the lane's slow view 247.8 ps, run 17: 268.3 ps; the rebuild partition's
234.9 ps, 240.0 ps), so the top's tree is built again from run 21's
placement, with the flow of run 21 and one change at the global-route ECO:
hold is repaired to 10 ps instead of 5, since run 21's routed hold came out
11 ps below the stage's estimate (+6.5 ps there, -4.5 ps at sign-off on
``ingest_tuser[6]``).

Tree and global route
---------------------

The balance's target came out at 423.1 ps at SS (run 21: 443.6 ps), every
branch within -5.2 to +8.7 ps of it, with 88 delay buffers (97). The
registers' clock arrives between 434.0 and 481.9 ps at the tree step
(placement estimate), and the repair after it inserted 5,543 hold buffers
(5,422). Global routing ended with no overflow (9.44% of the resources)
and 1,128 more hold buffers from the flow's repair. The ECO with sign-off's
constraints::

  [INFO FLW-0951] Before the ECO, at stage grt: setup WNS -8.9 ps in 3 endpoints, hold WNS -3.3 ps in 1 endpoints
  [INFO FLW-0956] 13 clock buffers drive pins slower than 75 ps at SS.
  [INFO FLW-0951] Before the ECO, at stage grt: setup WNS -9.7 ps in 3 endpoints, hold WNS -3.9 ps in 1 endpoints
  [INFO FLW-0954] The repair added 36 cells and resized 43.
  [INFO FLW-0951] After the ECO, at global route: setup WNS 20.6 ps in 0 endpoints, hold WNS 10.0 ps in 0 endpoints
  [INFO FLW-0957] 73 clock pins are slower than 75 ps at SS.

Unlike run 21 (+2.9 ps), the ECO reached its 20 ps setup margin.

Detailed routing ended clean in 1 h 31 min (violations by iteration 15,871,
2,031, 1,111, 42, 0; run 21: 1 h 26 min), with the CI run of the same
commit beside it for its first 40 minutes. Peak memory was 23.7 GB.

Sign-off
--------

The whole sign-off run, with the partitions' run 22 sign-off runs in its
build, against run 21:

===========================  ==========================================  ======================
check                        run 23                                      run 21
===========================  ==========================================  ======================
setup, func, SS              -19.5 ps in 16 endpoints                    -26.2 ps in 9
hold (func and shift)        passes                                      -4.5 ps in 1, FF
clock slew, TT               64.1 ps on 13 pins                          82.5 ps on 13 pins
port register skew           passes                                      passes
===========================  ==========================================  ======================

The setup misses are the class of runs 20 and 21, writes into the result
stage's ``result_beat``, now led by the merge's head-lane select
``open_lane[0][0]`` as well as ``status_wait``. The launch register's clock
comes at 469 ps with the late derate and the capture register's at 382 ps
with the early one, of which 31.8 ps of common-path pessimism is given back.
The data path takes 794 ps, 205 ps of it in the buffer tree that carries
the select to the result beat's multiplexers and 256 ps from the
multiplexer to the result stage's flop beside the pins::

     0.4691 ^ u_merge.open_lane[0][0]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
    26   15.7778    0.0771    0.0871    0.7471 v place18151/Y (BUFx2_ASAP7_75t_L)
     1   35.6192    0.0858    0.0527    1.0594 ^ place13742/Y (BUFx6f_ASAP7_75t_L)
     1   11.1716    0.0342    0.0926    1.1520 ^ place13741/Y (BUFx6f_ASAP7_75t_L)
    -0.0195   slack (VIOLATED)

At global route the ECO had these paths at +20 ps or more, so they lost
about 40 ps to routing, as in run 21 (+14.1 ps at global route, -26.2 ps
routed on ``result_beat[354]``). Hold passes at every corner in both
modes, which the ECO's 10 ps hold margin was for. The slow clock pins are
led by ``u_station2.lane_cfg_data[11]`` at 64.1 ps, on a leaf net of the
west-1 tap, the net of run 20's worst pin.

The macros check fails: the partitions' abstracts in the top's database
differ from their run 22 LEFs in 11 items for the lane and 9 for the
rebuild partition (obstructions on the threshold-voltage layers, on M2 and
more). This run took run 21's placed database, which holds run 17's
abstracts, and the flow reads a macro's LEF only when it builds the
floorplan, so the top was placed and routed against the older obstructions.
A clean ``make signoff`` builds the floorplan from the new views, which this
shortcut did not. The lvs check then found what it costs: three shorts
between the top's nets and nets at the lanes' edges, where the assembled
GDS holds run 22's lane layout and the top was routed around run 17's::

  fail shorts: 3 shorts: lane_wr_data[504] to net17979, net16216 to net16354 to u_station0.lane_match_data[255], net18713 to u_station1.lane_match_data[11] to u_station1.lane_match_data[12]

DRC then found 28 markers on M4, M5 and V4 (M4.S.1, M4.AUX.3, M5.S.2,
V4.S.1-2-3), all at y = 153.6 to 153.9 um, the north edge of lanes 0 and 1,
over 7,081 s of the 471 sampled windows. The run ended::

  SIGNOFF FAIL dse_top (not signed off): 22 passed; failed: macros, drc, lvs; open: ir, slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

This routed top must not be handed off, and its figures are not copied
into ``signoff.csv``, which keeps run 21's. A top that reuses a
database from before its partitions changed needs the partitions' LEF
masters read again first.

The whole run's ir check, on the bump map of run 21, reads 2.39% on VDD and
2.47% on VSS. Run again with the bump map that clears the notch (``--only
power,ir``, in a folder of its own), it reads 2.39% on VDD at ``u_lane1`` and 2.33% on
VSS at ``u_lane2`` (run 21: 2.39% and 2.47%). ``make ir-breakdown`` puts the
top's own cells at 0.95% and 0.94%. The drop at the terminals is set by the
analysis, which takes in each partition's whole current at one node tied to
a single point on each of its 28 M6 supply pins, all on one vertical line
(``write_pg_spice`` of run 21's analysis; 2.75 to 5.75 mA a tie, 121.9 mA in
all). Of the 16.7 mV at ``u_lane1``, 12.4 mV lies in the M8 and M9 mesh
that carries the lane's current sideways to that line, 3.6 mV in the via
stack from M8 to the M6 pins and 1.2 mV in the last 0.35 um of M6. Trials on
run 21's grid:

=============================================================  ==========  ==========
case                                                           VDD lane 1  VSS lane 2
=============================================================  ==========  ==========
as built (the analysis)                                        2.39%       2.47%
1.8 um VDD strap on the line, wider V6 and V7 (the analysis)   2.22%       -
two VSS bumps beside the notch (the analysis)                  -           2.34%
current drawn at the lane's 448 via landings (ngspice)         1.64%       2.4%
the same, with the notch bumps (ngspice)                       -           1.42%
=============================================================  ==========  ==========

The ngspice rows solve the resistor network that the analysis wrote, with
the loads moved, outside the project's checks; it reads 1 to 6% more drop
than the analysis. Only one rail can have a strap on the line, since both
tie in there. The row stays open with a reason that starts with ``tool:``,
and ``make ir-breakdown`` stands in for it.

Every other check passed, routing and levels among them.

Flat timing
-----------

``make flat-timing`` (the flow's SPEF for the top, the partitions' sign-off
netlists and parasitics of run 22):

=======================  ===================  ===================  ====================
session                  setup                hold                 run 21
=======================  ===================  ===================  ====================
func, SS                 -19.5 ps, 16         +9.5 ps              -26.2 ps setup
func, FF                 +172.1 ps            +2.0 ps              +1.1 ps hold
shift, SS                +240.6 ps            -2.6 ps, 1           -1.5 ps hold
shift, FF                +528.9 ps            -0.1 ps, 1           -
=======================  ===================  ===================  ====================

The shift hold miss at SS is ``scan_in[5]`` into the first flop of the APB
chain (``u_settings.u_apb_regs.g_truth[4].truth_q[13]``), which sign-off
passes.

Port-register skew (max minus min clock arrival):

=====================  ==========  ==========  ==========  ==========
group                  run 23 SS   run 23 FF   run 21 SS   run 21 FF
=====================  ==========  ==========  ==========  ==========
top, clk_core          25.6 ps     33.3 ps     16.6 ps     24.5 ps
top, clk_apb           35.3 ps     22.0 ps     34.6 ps     21.5 ps
each lane copy         29.4 ps     22.5 ps     34.4 ps     41.6 ps
rebuild copy           27.5 ps     16.5 ps     35.2 ps     -
=====================  ==========  ==========  ==========  ==========

The partitions' copies are now within the 30 ps of the port budgets at
both corners. The top's own groups are not: clk_apb at SS (the stock APB
tree, balanced from the next run on) and clk_core at FF, whose spread grew
by 9 ps against run 21 with the new target. A local script on the routed
top at FF (the flow's SPEF) puts the earliest of them at 256.5 ps, ingest
registers on two leaves of the root tap, and the latest at 289.8 ps, station
3's and the settings' output registers on the west-3 tap, with the mean at
274.6 ps. The tree balances its branches at SS only, where the same groups
are 25.6 ps apart, and branches made of delay buffers and branches made of
wire scale apart between the corners.

Changes for the next run
------------------------

Three changes, two in the flow and one in the bump map, follow from this run and run 21,
each tried short of routing on this run's placement:

- Clock gate clones that spread beyond the span are split down to one
  register (run 21's worst clock pin sat on a clone of three registers over
  110 um in crossbar lane 3; its 79.5 ps estimate at SS is gone at the tree
  step, with 16 more clones).
- The top balances its clk_apb port registers at the tree step, 30.6 to
  22.5 ps at SS with 4 delay buffers, the clk_core tree unchanged.
- The bump map keeps the four bumps beside the notch (see the ir check above).

The flow with the first two, on this run's placement, through global route
and the ECO::

  [INFO FLW-0951] Before the ECO, at stage grt: setup WNS -33.8 ps in 34 endpoints, hold WNS -6.4 ps in 2 endpoints
  [INFO FLW-0954] The repair added 87 cells and resized 56.
  [INFO FLW-0951] After the ECO, at global route: setup WNS 20.1 ps in 0 endpoints, hold WNS 10.1 ps in 0 endpoints
  [INFO FLW-0957] 74 clock pins are slower than 75 ps at SS.

The ECO again reached its margins. Before it, the result stage's paths read
25 ps worse than in this run, from the same placement and a tree that
differs only in the clones. At global route that class moves by that much
from small changes elsewhere.

Weak points and what was not run
--------------------------------

- The top keeps run 21's placement, which was made with run 17's
  partition views. A clean ``make signoff`` places the top again on the new
  views.
- The setup class needs about 40 ps more than the global route's estimate
  shows. Raising the ECO's margin does not reach it: the ECO met its 20 ps
  and the routed paths still missed by 19.5 ps.
- The ECO stage on the routed database (``DSE_ECO_STAGE = route`` of
  ``flow/scripts/eco.tcl``) was tried on a copy of this run. With sign-off's
  constraints on extracted wires it read setup -19.5 ps in 16 endpoints and
  hold +0.8 ps at FF before repair, and resized 23 cells and added 5 hold
  buffers. Its detailed route stopped at once with DRT-0509: this OpenROAD
  takes the routing layers from set_routing_layers, not from
  ``-bottom_routing_layer``. With that fixed, the router started over on
  every net of the level (track assignment of 219,201 vertical wires, as in
  the full route) and read 172,215 violations at a tenth of its first pass.
  It was stopped there, at 19.4 GB, to keep the memory for the sign-off run
  beside it. As the stage stands, it costs a second whole detailed route.
