Partition sign-off
==================

Each partition was taken from the floorplan to GDS in one pass with the
settings of runs 08 and 09 (pin columns between M5 tracks, straps clear of
them, 20 router passes), then its views were written one corner a session,
and ``signoff run signoff/LEVEL.toml --record`` judged it.

Rebuild partition
-----------------

The router ended at 148 faults. The sign-off verdict::

  SIGNOFF FAIL dse_rebuild (not signed off): 21 passed; failed: mutants, routing, drc, lvs, parasitics, electrical

==========================  ==========================  =============================
figure                      measured                    limit
==========================  ==========================  =============================
setup slack, func, SS       +121.3 ps                   >= 0
hold slack, func, FF        +4.7 ps                     >= 0
setup slack, shift, SS      +5,606 ps                   >= 0
clock latency, SS           279.3 ps
clock skew                  29.3 ps
port register skew          13.1 ps                     5% of the period
clock slew                  29.3 ps                     60 ps
power, TT, workload         68.4 mW (53.5 in SRAMs)
IR drop VDD / VSS           0.68% / 0.67%               1%
utilization                 52.5%                       52%
router faults               148                         0
DRC markers beyond stock    2 (M5.S.2)                  0
mutants                     23 of 30, 12 of 20          26 of 30, 14 of 20
==========================  ==========================  =============================

Every routing, DRC and LVS fault lies on the two SRAM pin columns::

  opens : 1 of 23567 signal nets open: net1921 (u_loop.g_bank[0].u_bank.g_macro[0].u_ram/wd_in[23] on M4 at 76.596 119.700 um does not reach place1922/Y)
  rules/Short/M4 : 77 ... inst:u_loop.g_bank[0].u_bank.g_macro[0].u_ram and net1903 at 76.602 114.588 um ...
  rule/M5.S.2 : 2 of 'Min. vertical spacing between M5 : 40nm' at (76.62, 23.34) in dse_rebuild, (76.62, 23.38) in dse_rebuild

The parasitics fault is the same open net. The electrical fault is
``scan_out[3:0]`` meeting the last chain flops with no buffer; the stitch
script buffers such a port since this run, and the partition has not been
routed again.

The first run of the sign-off command also failed gatesim: from a random
start state the merge's assertion on link beats fired at 2 ns, because the
merge's registered reset copy reads high before the synchronized reset
arrives. The assertions now wait for a reset to be seen, and gatesim passed
(2 of 2) in the recorded run.

The mutant figures are those of the rebuild RTL under the top-level bench.
The bench was never aimed at them; it reaches every line and branch of the
partition (100% and 100%), so the survivors need sharper compares, not more
traffic.

Unchecked: the views were written from this layout, but the top has not been
routed on them, so the partition's boundary timing is judged only against its
port budgets.

Lane
----

The router ended at 342 faults. The sign-off verdict::

  SIGNOFF FAIL dse_lane (not signed off): 21 passed; failed: coverage, mutants, routing, drc, lvs, electrical

==========================  ==========================  =============================
figure                      measured                    limit
==========================  ==========================  =============================
setup slack, func, SS       +8.2 ps                     >= 0
hold slack, func, FF        +5.5 ps                     >= 0
setup slack, shift, SS      +5,499 ps                   >= 0
clock latency, SS           300.5 ps
clock skew                  54.0 ps
port register skew          34.0 ps                     5% of the period
clock slew                  36.3 ps                     60 ps
power, TT, workload         85.3 mW (79.9 in SRAMs)
IR drop                     0.65%                       1%
utilization                 52.9%                       52%
router faults               343                         0
DRC markers beyond stock    5 (M5.S.2, V5.S.1-2-3)      0
coverage, lines / branches  95.0% / 87.3%               90% / 90%
mutants                     19 of 30, 17 of 20          26 of 30, 14 of 20
==========================  ==========================  =============================

As in the rebuild partition, every routing, DRC and LVS fault lies on an SRAM
pin column (x = 17.3, 29.3, 128.6 and 140.7 um)::

  rules/Short/M4 : 146 ... inst:u_store.g_bank[0].u_bank.g_macro[0].u_ram and net3720 at 17.274 22.908 um ...
  shorts : 15 shorts: read_data[59] to read_data[60] on M5 at 17.292 17.876 um, ...

The electrical faults are 23 pins at 327.8 ps against the 320 ps slew limit at
FF, and ``scan_out[3:1]`` without a port buffer. The lane's branches that the
top-level bench never reaches are those of the emit unit's same-cycle request
and pop (``dse_lane_emit`` lines 75 and 76) and one select of the row filter.

Own checks on the routed partitions
-----------------------------------

=====================  ==================  ==================
check                  dse_lane            dse_rebuild
=====================  ==================  ==================
utilization (52% +-2)  52.9%, pass         52.5%, pass
core at 52%            158.21 x 150.04 um  101.40 x 178.59 um
SLVT share (28%)       7.8% (5_1_grt)      0.0%, pass
scan flush             4 chains, pass      4 chains, pass
=====================  ==================  ==================

The cores that 52% gives are within 0.3 um of the present outline, so the
partition sizes stand as they are.
