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

==========================  ======================  =============================
figure                      measured                limit
==========================  ======================  =============================
setup slack, func, SS       +121.3 ps               >= 0
hold slack, func, FF        +4.7 ps                 >= 0
setup slack, shift, SS      +5,606 ps               >= 0
clock latency, SS           279.3 ps
clock skew                  29.3 ps
port register skew          13.1 ps                 5% of the period
clock slew                  29.3 ps                 60 ps
power, TT, workload         68.4 mW (53.5 in SRAMs)
IR drop VDD / VSS           0.68% / 0.67%           1%
utilization                 52.5%                   52%
router faults               148                     0
DRC markers beyond stock    2 (M5.S.2)              0
mutants                     23 of 30, 12 of 20      26 of 30, 14 of 20
==========================  ======================  =============================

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
