Clock trunk at the top
======================

This run takes run 19's placed top (run 18's second trial) through a new
clock tree step, global route, the timing ECO and detailed routing. The
partitions are those of run 17, unchanged.

Cause in run 19
---------------

Run 19's sign-off (whole run, recorded in ``signoff.csv``) missed setup by
58.1 ps on the merge's writes into the result stage. The path itself is not
long for a cycle: the launch register's clock came 92 ps after the capture
register's::

  0.6006 ^ u_merge.open_valid[0]$_SDFF_PN0_/CLK      (after delaybuf_69..76 and clkbuf_regs_0)
  1.3970 ^ u_merge.result_beat[353]$_DFF_P_/CLK      (0.5080 into the next cycle, through a split gate)

The stock tree builds the ungated registers' branch (``clkbuf_regs_*``)
apart from the clock gates' branches and balances the two with a string of
delay buffers. At the tree the two branches agreed (the flow's hook found
the ungated branch 5.6 ps behind the mean). After routing they did not.
The clock arrivals of all 11,213 register clock pins of run 19 were read
once with global-route parasitics and once with sign-off's extracted SPEF
(a local script, SS)::

  routed minus global-route estimate:  mean -56.1 ps, from -90.3 to -30.9 ps
  u_merge.open_valid[0]/CLK            647.0 -> 600.6 ps   (delay buffers)
  u_merge.result_beat[353]/CLK         656.6 -> 590.9 ps   (wire-heavy branch)

A delay buffer keeps its delay when the wires come out faster, and a long
branch does not, so every balance between the two kinds is lost at
routing. The same path read +65.8 ps at global route and -58.1 ps routed;
apart from the clock, two 140 to 170 um wire stages read 70.8 and 91.8 ps
at global route and 136.3 and 123.5 ps routed. A fit of 4,847 routed
two-pin nets over 20 um against their extracted resistance and capacitance
gave per-layer values within 10 to 30% of the platform's estimate (M2 32.5,
M3 32.9, M4 21.7, M6 14.0 ohm/um), so the difference lies in the estimate
of these nets' routes rather than in the layer values. The ECO now repairs
setup to 20 ps at global route instead of 5 ps.

Trunk
-----

``flow/scripts/clock_tree.tcl`` (called from the tree set-up hook) builds
the core clock's upper levels by hand before the builder runs:

- A root buffer at the ``clk_core`` port, and repeated lines (BUFx12f every
  80 um) from it to each pair of partitions facing the spine, and down the
  hub column to the rebuild partition. A buffer beside each partition's
  clock pin takes the clock from its line's end.
- A register trunk from a second root buffer, with three arms along the
  spine (west), the hub column (south) and the strip (east), and a tap
  buffer at each repeater: 9 taps, 18 tap nets (registers and clock gates
  apart).
- Every clock gate is split to at most 20 registers within 30 um (x plus y)
  and sized to ICGx4, and every sink moves to the nearest tap. The builder
  then builds only the taps' own trees.

``flow/scripts/clock_balance.tcl`` (called from the tree follow-up hook)
then pads each tap and each partition line with BUFx6f delay buffers to one
target, the slowest branch, with each partition counted at its pin plus
the latency that its view records. The target came out at 482.3 ps at SS,
with every branch within -2.9 to +9.3 ps of it (110 delay buffers, 8 of them
on the register trunk). The lines are repeated, so their delay scales with
their length like the taps' trees do.

At the tree
-----------

Figures at SS, TT and FF with sign-off's functional constraints and
placement parasitics (clock wires on M5), on the tree step's database
after its repair, read by a local script. Run 17's stock tree on the same
kind of database, for comparison, put the registers between 482.4 and
614.5 ps at SS::

  corner  registers (mean, min to max)    port registers   partitions vs mean   clock slew   setup    hold
  SS      486.4, 456.5 to 518.6 ps         17.1 ps spread   -10.2 to +6.7 ps     79.5 ps      +0.6     +19.3
  TT      361.3, 344.1 to 390.8 ps         15.9 ps spread   +4.3 to +11.5 ps     59.6 ps      +110.9   +12.7
  FF      291.4, 272.5 to 320.3 ps         19.2 ps spread   +6.5 to +16.9 ps     58.6 ps      +175.5   +3.8

No register clock pin is above 60 ps of slew at TT. Counted in the tree
step's database, the top holds 5,893 hold cells and 637 tree buffers
(``clkbuf_*`` and the trunk's ``clock_*``), against 9,010 hold cells and
2,214 tree and delay buffers in run 19's, so 3,117 fewer hold cells. After
global route and the ECO there are 6,402.

At global route
---------------

The flow's global route had no overflow (9.44% of the capacity in use,
M5 to M7 at 2.4%, 5.8% and 0.1%). The ECO then read and repaired, with
margins of 20 ps for setup and 5 ps for hold::

  clock part
  [INFO FLW-0951] Before the ECO, at stage grt: setup WNS -5.7 ps in 3 endpoints, hold WNS -5.8 ps in 3 endpoints
  [INFO FLW-0956] 13 clock buffers drive pins slower than 75 ps at SS.
  [INFO FLW-0954] The repair added 0 cells and resized 13.
  [INFO FLW-0957] 71 clock pins are slower than 75 ps at SS.
  timing part
  [INFO FLW-0951] Before the ECO, at stage grt: setup WNS -5.7 ps in 3 endpoints, hold WNS -6.4 ps in 3 endpoints
  [INFO FLW-0954] The repair added 19 cells and resized 60.
  [INFO FLW-0951] After the ECO, at global route: setup WNS 21.0 ps in 0 endpoints, hold WNS 5.0 ps in 0 endpoints

Run 19 started its ECO at -28.8 ps and -10.4 ps. Clock gates are no longer
sized by the ECO: one gate of crossbar lane 3 (84.1 ps at SS) keeps its
ICGx4.

Detailed routing
----------------

Detailed routing started at 23:23 from the ECO's database with 12 threads,
beside a CI run and run 19's sign-off, and ended clean after 1 h 52 min
(peak memory 23.9 GB)::

  pass 0   15,776 violations   43 min
  pass 1    2,199 violations   43 min
  pass 2    1,190 violations   12 min
  pass 3       43 violations    6 min
  pass 4        1 violation
  pass 5        1 violation
  pass 6        0 violations

Run 19 took 3 h 18 min with 18,093 and 2,316 violations after its first two
passes. The tree is the only change between the two databases besides the
ECO's few cells, and it has 1,500 fewer tree buffers and 3,100 fewer hold
cells; which of these made the difference was not separated.

Sign-off of the routed top
--------------------------

``signoff run signoff/dse_top.toml --record`` ran on the routed top (the
partitions as their views, run 17). Its verdicts by check, as far as they
had come when this record was written (the deck's DRC windows were still
running)::

  PASS  electrical   13 of 13 items passed, 685 s
  OPEN  slack        27 of 30 items passed, 694 s
        fail setup/func/SS: -0.029588 ns (at least 0), u_merge.open_lane[0][0]$_DFFE_PP_/QN to u_merge.result_beat[328]$_DFF_P_/D; 19 of 24742 endpoints miss, by 0.1564 ns in all
        fail hold/func/FF: -0.002049 ns (at least 0), u_station2.lane_cfg_data[14]$_DFF_P_/QN to u_station2.lane_cfg_addr[3]$_DFF_P_/SI; 2 of 24529 endpoints miss, by 0.002857 ns in all
        fail hold/shift/FF: (the same path); 2 of 24516 endpoints miss
  OPEN  clocks       14 of 16 items passed, 1352 s
        fail slew/func/TT: 80.872 ps (at most 60), u_station2.lane_cfg_data[11]$_DFF_P_/CLK; 12 of 11208 pins over
  PASS  ir           2 of 2 items passed, 1992 s   (without the partitions' power, see below)
  PASS  routing      6 of 6 items passed, 2384 s

Every other check that had run passed (size, structure, placement, design,
crossings, equiv, grid, bench, parasitics, corners, coverage, macros,
power, exceptions, constrained, sdc, gatesim, mutants, rtl).

==========================================  ==================  ==================
figure                                      run 19              run 20
==========================================  ==================  ==================
setup at SS, func                           -58.1 ps, 38        -29.6 ps, 19
hold at FF, func and shift                  -16.4 ps, 85        -2.0 ps, 2
clock slew at TT                            117.9 ps, 39 pins   80.9 ps, 12 pins
static IR drop, partitions' power left out  0.83%               0.82%
flat setup at SS, func                      not run             -29.6 ps, 19
flat hold at FF, func                       not run             -2.0 ps, 1
port-register skew at SS, top clk_core      not run             48.0 ps
port-register skew at SS, lane copies       not run             34.4 ps
detailed routing                            3 h 18 min          1 h 52 min
==========================================  ==================  ==================

The setup misses are the same paths as in run 19, now half as far out. The
worst path's launch register is clocked at 501.1 ps (tap ``clock_south_1``,
after seven delay buffers) and its capture register at 411.2 ps (tap
``clock_south_3``, two delay buffers), with 33.8 ps of common path
pessimism removed. The mean arrival of each branch at SS, estimated at the
tree and read from sign-off's SPEF (a local script), shows the cause::

  branch                        tree     routed   difference
  clock_root_registers          482.1    462.6    -19.5
  clock_south_1_registers       485.3    461.3    -24.0
  clock_south_3_gates           491.6    447.0    -44.6
  clock_west_3_registers        479.5    428.9    -50.6
  clock_u_lane1_u_lane2_head    489.8    478.4    -11.4
  trunk node clock_south_1       250.4    230.0    -20.4
  trunk node clock_south_3       340.2    300.5    -39.7

Each 80 um stage of the trunk was estimated at 43 to 50 ps and routed at 33
to 40 ps, and the error grows with the distance from the port, so the
balance padded the near taps for delay that the far ones never had. The
routed branches spread over 49.5 ps instead of 12.1. The trunk's wires were
routed on M4 and M5, as estimated, so the layer is not the cause. On the
tree step's database, the trunk's node arrivals with the clock wires
estimated at 12 ohm/um and 0.13 fF/um came within 5 ps of the routed ones
at every node (36.1, 195.5, 234.7, 271.5 and 304.6 ps against 34.9, 190.2,
230.0, 267.8 and 300.5 ps), so the top's tree step now estimates its clock
wires with those values. Run 21 takes that change.

Flat timing (``make flat-timing``, with the flow's own SPEF of each level,
as the sign-off run had not finished) reads the same setup and hold figures
as sign-off (and -1.8 ps of hold in shift mode at SS), so it fails in all
four sessions. The port-register skew is still over 30 ps: 48.0 ps at the
top's ``clk_core`` port registers and 35.5 ps at its ``clk_apb`` ones at SS,
and inside each lane copy 34.4 ps at SS and 41.6 ps at FF, from the lanes'
own tree of run 16.

Run 19's whole sign-off run (recorded) gave the figures in the table. It
also failed its ``levels`` check, because the build no longer held the
partitions' own sign-off runs, which that check reads. The partitions were
not changed since run 17; their sign-off runs were started again in the
build. Its ``power`` figure reads 25.0 mW against run 16's 434.0 mW. Sign-off
charges each partition copy with the power of that partition's own sign-off
run, which the check ``levels`` also reads, and with those runs missing from
the build the partitions drew next to nothing. The same holds for the IR
analysis of runs 19 and 20: their 0.83% and 0.82% leave out the partitions'
current (their terminals read 0.00 to 0.02%), so they do not show that the
top's drop is within its limit, and the removal of the top's IR row from
``signoff/pending`` after run 19 rested on a figure that does not count. The
check passes, so the row cannot stand in ``signoff/pending`` (sign-off asks
for a row that no failure is under to be removed); the item is open here and
in the README until the top's IR runs again with the partitions' sign-off
runs in the build.

Not done
--------

- The sign-off run's DRC and LVS were still running when this record was
  written.
- No ECO on the routed database: the two hold misses are 2 ps, but the
  setup and clock slew misses need the tree's balance, so the next run
  takes the calibrated estimate from the tree step on.
- The lanes' own port-register skew (34.4 ps) needs their tree rebuilt.
- The top's IR drop with the partitions' power counted (see above).

Run 21, started
---------------

Run 21 takes run 20's placement through the tree step again with the
calibrated clock wires. The balance's target came out at 443.6 ps at SS
(482.3 ps in run 20), with every branch within -5.9 to +9.4 ps of it and 97
delay buffers (110). The tree step's repair logged 5,422 hold buffers. At
global route, before its ECO, sign-off's constraints read setup -3.2 ps in 7
endpoints and hold +5.3 ps (run 20: -5.7 ps and -5.8 ps). Its ECO and
detailed routing were still running when this record was written, so run
21 is not judged here.
