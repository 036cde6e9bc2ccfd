Calibrated clock wires at the top
=================================

This run takes run 20's placed top through the tree step again, with the
clock wires estimated at 12 ohm/um and 0.13 fF/um (the values that
reproduced run 20's routed trunk within 5 ps at every node), then through
global route, the timing ECO and detailed routing. The partitions are those
of run 17, unchanged, and the top's sign-off ran with their own sign-off
runs in its build, so that its levels, power and IR checks count them.

Tree and global route
---------------------

The balance's target came out at 443.6 ps at SS (run 20: 482.3 ps), every
branch within -5.9 to +9.4 ps of it, with 97 delay buffers (110). The tree
step's repair inserted 5,422 hold buffers (5,893). At global route, with
sign-off's constraints::

  [INFO FLW-0951] Before the ECO, at stage grt: setup WNS -3.2 ps in 7 endpoints, hold WNS 5.3 ps in 0 endpoints
  [INFO FLW-0956] 13 clock buffers drive pins slower than 75 ps at SS.
  [INFO FLW-0951] Before the ECO, at stage grt: setup WNS -24.2 ps in 5 endpoints, hold WNS 4.7 ps in 0 endpoints
  [INFO FLW-0954] The repair added 5 cells and resized 62.
  [INFO FLW-0951] After the ECO, at global route: setup WNS 2.9 ps in 0 endpoints, hold WNS 6.5 ps in 0 endpoints
  [INFO FLW-0957] 71 clock pins are slower than 75 ps at SS.

The second "before" line is the timing part's own global route after the
clock buffers were sized. The ECO did not reach its 20 ps setup margin.

Detailed routing ran twice. The first run was killed by the kernel's
out-of-memory handler after 1 h 8 min, when other runs on the machine had
taken the memory that it needed (its peak is 24.6 GB). The second finished
clean in 1 h 26 min (violations by iteration 15,933, 1,878, 1,033, 26, 3, 3,
0; run 20: 1 h 52 min).

Sign-off
--------

The whole sign-off run (recorded in ``signoff.csv``) against run 20:

===========================  ==========================================  ======================
check                        run 21                                      run 20
===========================  ==========================================  ======================
setup, func, SS              -26.2 ps in 9 endpoints                     -29.6 ps in 19
hold, FF (func and shift)    -4.5 ps in 1 endpoint                       -2.0 ps in 2
clock slew, TT               82.5 ps on 13 pins                          80.9 ps on 12 pins
port register skew           passes                                      passes
===========================  ==========================================  ======================

The setup misses are the merge's ``status_wait`` into the result stage's
``result_beat``, the class of run 20. The launch register's clock arrives at
484.5 ps with the late derate and the capture register's at 408.0 ps with
the early one, of which 33.8 ps of common-path pessimism is given back (run
20: 90 ps between the same branches), and the path's own delay is 821 ps, of which
the last four buffers across the 200 um from the merge to the result stage
take 240 ps::

     0.4845 ^ u_merge.status_wait$_SDFFE_PN0P_/CLK (SDFHx3_ASAP7_75t_L)
    35   41.9586    0.0959    0.1106    0.9290 v place14612/Y (BUFx5_ASAP7_75t_L)
     1   32.1937    0.0398    0.0568    1.1193 ^ wire25199/Y (BUFx16f_ASAP7_75t_R)
     2    4.1131    0.0214    0.1093    1.3025 ^ place13531/Y (BUFx6f_ASAP7_75t_L)
    -0.0262   slack (VIOLATED)

The hold miss is ``ingest_tuser[6]`` into the ingest stage's spare entry
(``u_ingest.spare_beat[262]``), an input with no minimum delay. The slow
clock pins sit at the far ends of the builder's leaf and second-level nets
(worst ``u_crossbar.g_lane[3].source_q`` behind a split clock gate, which the
ECO leaves at its size).

The ir check fails as in run 16: 2.39% on VDD at ``u_lane1`` and 2.47% on
VSS at ``u_lane2``, with each lane charged 85.3 mW and the rebuild partition
68.4 mW from their own sign-off runs. ``make ir-breakdown`` on this run puts
the top's own cells at 0.95% and 0.94%, so the drop above them lies where
the lanes' current is taken in. Every other check passes, LVS and routing
among them, DRC (all 471 sampled windows, 2 h 31 min) and levels too. The
run ended ``SIGNOFF FAIL dse_top (not signed off): 25 passed; failed: ir;
open: slack, clocks``, since it ran on a checkout whose pending list did not
yet hold the IR row. Its figures are recorded in ``signoff.csv``.

Flat timing (``make flat-timing``, the flow's SPEF, the partitions of run
17) reads the same setup at SS, hold +1.1 ps at FF and -1.5 ps in shift at
SS (one endpoint). The trunk brought the top's own ``clk_core`` port
registers within 16.6 ps at SS (run 20: 48.0 ps). The lanes' copies (34.4
ps at SS, 41.6 ps at FF), the rebuild copy (35.2 ps) and the top's
``clk_apb`` registers (34.6 ps) still exceed 30 ps. The partitions' trees
are rebuilt in run 22.

IR check fixed
--------------

``scripts/ir_breakdown.py --power`` read each partition's power from the
power check's ``instances.tsv``. That file lists the partitions at 0 W also
when their runs are in the build and the analysis charges them (run 19's ir
check, rerun with the partitions' runs present: 2.3969% and 2.4661%, the
figures of run 16), so the check failed on a correct analysis. It now reads
the power charged in the analysis script beside the voltage files
(``ir/VDD.tcl``). It passes on that rerun and on this run and fails on run
19's original sign-off run, where every partition is charged 0.0 W. The
self-test's case is now such a script with ``u_lane2`` at zero.

Clock slew trials at global route
---------------------------------

Run 20's routed top had 12 register clock pins over 60 ps at TT, the worst
(80.9 ps) at ``u_station2.lane_cfg_data[11]`` behind ``clkbuf_leaf_6`` of the
west-1 tap. Read with the flow's SPEF at TT (a local script), the leaf
buffers' inputs were slower still: the builder's second-level net
``clknet_2_2_0_clock_west_1_registers_out`` (BUFx16f after the ECO, 13 leaf
buffers over 43 x 39 um) left its driver at 30.4 ps and reached its far
leaves at 134.8 ps, 45 ps later. Its 137.7 um of wire lay on M4 (62.6 um)
and M5 (72.5 um), at about 20 ohm/um, while the tree step estimates clock
wires at 12 ohm/um, the value of M6 and M7 that the trunk was routed on.
Upsizing the driver, as the ECO does, leaves such a net as slow as it was.

Three global routes of run 21's tree (its 4_cts.odb, before the flow's
repair; a local script with sign-off's functional constraints at SS):

================================  ===============  ===============  ===============
trial                             clock wires      clock wires      M6-M7, buffers
                                  M4-M7            M6-M7            every 20 um
================================  ===============  ===============  ===============
clock pins over 75 ps             88               52               35
worst clock net, far pin          146.3 ps         125.8 ps         112.5 ps
register clock arrival            207 to 565 ps    193 to 555 ps    193 to 549 ps
setup WNS before repair           -60.2 ps         -82.9 ps         -99.2 ps
setup TNS before repair           -7,501 ps        -7,909 ps        -1,991 ps
================================  ===============  ===============  ===============

Clock wires on M6 and M7 (MIN_CLK_ROUTING_LAYER) and a buffer every 20 um
along the builder's wires (-distance_between_buffers 20) each take about a
third of the slow pins away, but worsen the worst path, the merge's
``status_wait`` into the result stage's ``result_beat``, by 23 and 39 ps
before repair. Neither is in the flow yet. A second level of sink
clustering (-sink_clustering_levels 2) left the tree unchanged (the same
database).

Not done
--------

- No ECO on the routed database. The hold miss is 4.5 ps, but a second
  detailed route of the whole top costs about 1.5 h, and the setup class
  needs the path's wire between merge and result stage shortened or moved
  to upper layers.
- The slow clock pins: neither trial above went into the flow, since both
  worsened the setup class before repair.
- The top's IR drop at the lanes' terminals (see the integration notes).
