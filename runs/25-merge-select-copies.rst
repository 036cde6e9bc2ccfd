Registered select copies in the merge
=====================================

Run 23's sign-off missed setup by 19.5 ps at SS in 16 endpoints, all from
the merge's head-lane select (``open_lane[0][0]``) or ``status_wait`` into
the result stage's ``result_beat``. Of the 794 ps data path, 205 ps was the
buffer tree that carried the decoded select to the four lanes' AND-OR terms
of 256 data bits, and 256 ps the wire from the multiplexer to the result
stage's flop beside the pins. The merge now registers the select a cycle
ahead, in eight copies that each drive 32 data bits, with copies of
``status_wait`` for the status bits (``rtl/dse_merge.sv``; doc/plan.rst).
The function at the ports is unchanged: the bench passes 16 of 16, the
coverage and mutant bars hold (98.5% lines; the same two equivalent
survivors), and assertions compare every copy with the select it stands
for. Two planted faults, one in the new copies and one in the older copy of
the result stage's pointers, each fail every bench test at those
assertions (sign-off's ``faults`` check, now in ``make test``).

These are trials of the top alone, on the routed partitions of run 22,
through the global-route ECO on 3 threads, beside the release run. Trials
a and b start from a new synthesis and placement, so each differs from run
23 in placement as well as in the change; trial c starts from trial b's
tree database.

Trial a: copies merged by synthesis
-----------------------------------

The first netlist had one flop per select bit: with the keep attribute on
the variables only, synthesis merged the eight copies, which share their
inputs, and kept the copies' names on buffers. The trial also carried a
hook that gives clock nets a layer range of M4 to M7 at global route; a
global route of its tree database with and without the range gave the same
220 clock pins over 75 ps at SS, to the last digit, so the hook changed
nothing that the slews show and was not committed. In the trial's global
route the leaf nets still lay 77% on M1 to M3 (guides of 375 leaf nets);
why the range did not move them was not traced.

=====================================  ======================  =====================
figure                                 trial a                 run 23 (run 21's placement)
=====================================  ======================  =====================
synthesized cells                      35,495                  -
tree target at SS                      423.2 ps, 87 delay      423.1 ps, 88
                                       buffers
hold buffers at the tree               6,339                   5,543
the flow's setup after the tree        -38.1 ps                +5.3 ps
global route                           no overflow             no overflow
sign-off's setup at the tree (SS,      -34.0 ps in 24          -
placement estimate)                    endpoints
ECO before / after (SS setup, FF       -5.9 / +8.3 ps,         -8.9 / +20.6 ps,
hold)                                  -1.3 / +10.2 ps         -3.3 / +10.0 ps
result class before / after the ECO    +8.9 / +20.7 ps         +9.1 / +20.7 ps
clock pins over 75 ps at SS after      212                     73
the ECO
=====================================  ======================  =====================

At the tree, sign-off's constraints put the worst paths from the rebuild
partition's ``rebuilt_valid`` into crossbar lane 2's gate clones (-34.0 ps,
16 endpoints), with four merge-internal paths and two into station 3. The
result class is no better at global route than run 23's: the merged select
flop drives 8 loads, then 56 and 48 through two buffers (271 ps from its
clock pin to the multiplexer's input), and the wire from the multiplexer to
the result stage takes about 340 ps through three BUFx16f repeaters::

     485.2 ^ u_merge.forward_select[1]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
     8   25.7   97.7   80.9  566.1 ^ u_merge.forward_select[1]$_SDFF_PP0_/QN
    56   73.3   96.5   82.1  648.1 ^ place19757/Y (BUFx10_ASAP7_75t_SL)
    48   37.3   95.2  108.3  756.5 ^ place19756/Y (BUFx5_ASAP7_75t_SL)
     1    2.0   32.6  137.8  894.3 ^ _47845_/Y (OA222x2_ASAP7_75t_R)
     1   28.3   25.8  139.0 1142.7 v wire27482/Y (BUFx16f_ASAP7_75t_R)
     1    8.9   26.5  118.1 1260.8 v wire20800/Y (BUFx16f_ASAP7_75t_SL)
    20.7   slack (MET)

The clock pins over 75 ps come mostly from two nets of the new tree: a
BUFx24 of the root gates' tree legalized at the notch's corner
(336.5, 208.4 um), 25 to 45 um from its 13 clock gates (168 ps at SS), and
a ``clk_apb`` net spread over 160 um of a row. Neither is the copies'
doing; both follow from the new placement.

Trial b: copies kept
--------------------

The keep attribute now stands on the copies' procedure, which keeps them
as flops (a small Yosys test: 8 flops with it, 4 without). The synthesized
netlist has the 32 select flops (copy 0 under the name
``forward_select``), and one flop for the three ``status_wait`` copies,
which synthesis still merged. 35,605 cells.

At the tree the flow's setup read +5.1 ps (trial a: -38.1 ps) with 6,087
hold buffers, and sign-off's constraints with the placement estimate
-9.5 ps in 19 endpoints: ten inside the merge, from the result stage's
write-pointer copy to the open queue and to a select copy's input (the
copies' inputs hang on the same ``page_done`` as the queue), five from the
rebuild partition into the ingest register and four on the scan links from
lane 3 into the rebuild partition. The result class was not among them.
The trial was stopped in its global route, for trial c.

Trial c: layers by resistance
-----------------------------

A global route of trial a's tree database with sign-off's constraints
(outside the flow, before any repair) read -185.1 ps of setup at SS and
-10,565 ps in all, with the result stage's inputs worst at -184.0 ps. The
same route with ``-resistance_aware``, which assigns critical nets to the
less resistive upper layers, read +2.8 ps and no negative slack, with the
result stage's inputs at +26.4 ps. The top's flow now sets
ENABLE_RESISTANCE_AWARE, and the global-route ECO routes the same way
(``mk/flow.mk``, ``flow/scripts/eco.tcl``).

Trial c takes trial b's tree database through the flow's global route with
that setting and the ECO:

=====================================  ======================  ======================
figure                                 trial c                 trial a
=====================================  ======================  ======================
global route                           no overflow; M6 5.7%,   no overflow; M6 5.1%,
                                       M7 0.8% of their        M7 0.1%
                                       tracks
hold buffers at global route           653                     1,264
result class before the ECO            +57.7 ps                +8.9 ps
ECO before, SS setup / FF hold         -3.9 / +8.7 ps          -5.9 / -1.3 ps
ECO's timing part, before              -22.4 / +8.7 ps         -4.0 / -3.6 ps
ECO after                              +17.9 / +10.1 ps; 9     +8.3 / +10.2 ps
                                       cells added, 162
                                       resized
clock pins over 75 ps at SS after      102                     212
the ECO
=====================================  ======================  ======================

The ECO's timing part routes the level globally again, and that route
read -22.4 ps in 7 endpoints (the settings loader's ``load_addr`` and the
``result_tvalid`` output) where the clock part's had read -5.8 ps after
its sizing, so two global routes of nearly one database differ by some
17 ps on those paths. The
result class's worst path is now a user bit, from copy 0 of the select
(``forward_select[3]``) through the beat's valid and row terms, and the data
bits have more slack still. Run 23 lost about 40 ps on this class between
the global route and the routed wires, so trial c leaves margin for that
loss, which only a routed run can confirm.

What the trials show
--------------------

The merged copies of trial a did not show at global route: the select's
tree was still two buffers deep, and the ECO repairs every path to its
20 ps margin there. On one tree database (trial a's), the
resistance-aware global route alone took the result stage's inputs from
-184.0 to +26.4 ps before repair. Trial c, with the copies kept and that
route, has the result class 49 ps ahead of trial a before the ECO and half
of its hold buffers at global route, but it starts from trial b's tree, so
those two figures do not separate the changes. None of
the trials was routed: the release run held the cores. The next top run,
from a clean checkout, carries both changes; its routed figures decide
them. The clock pins over 75 ps at SS are led by two nets of the root
gates' tree, BUFx24 drivers placed 25 to 45 um from their clock gates, which
the builder's placement at the notch's corner causes, and are still open.
