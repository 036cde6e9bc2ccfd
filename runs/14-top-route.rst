Top route and first sign-off run
================================

The top was taken from synthesis to GDS on the partition views of run 12,
with the tree changes of run 13 (partition clock repeaters, clock gates
split to 20 registers) and each scan chain ending on the flop nearest its
output. It ran on 8 threads (12 from the final step).

Flow
----

=======================  ===============================================
step                     result
=======================  ===============================================
clock tree               registers 498 to 619 ps at SS, mean 554 ps
partition clock pins     within 15 ps of their targets (lanes 286 to 301
                         ps for 286, rebuild 324 for 314)
hold repair              9,519 buffers, +12.0 ps
global route             no overflow, 9.6% of the resources
detailed route           0 faults, about 100 min
final step               stopped once (ODB-1111, see below), then GDS
=======================  ===============================================

The final step deletes every routing obstruction before it writes the DEF,
and the L-shaped die's notch obstructions are reserved in the database::

  [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

The final report hook now clears that mark first, and the step ran through.

Sign-off
--------

``signoff run signoff/dse_top.toml`` (not recorded). Lock, design, bench,
coverage, mutants, gatesim (24 of 24), equivalence, structure, placement,
macros, grid, parasitics, corners, power, constraints, routing, LVS and RTL
pass. Failures, each in signoff/pending:

==========================  ========================================  ==============
check                       worst                                     limit
==========================  ========================================  ==============
setup, func, SS             -155.7 ps, result_tready to split gates   0
output setup, func, SS      -182.6 ps, scan_out[0]                    0
hold, FF                    -10.7 ps, 12 station links                0
slew, SS                    902.8 ps at _44330_/B, 59 pins            320 ps
port register skew, SS      63.2 ps                                   44.45 ps
clock slew, TT              92.7 ps, 337 pins                         60 ps
IR drop, VDD / VSS          8.09% / 8.20% at u_lane2                  2%
crossings                   1,059 with no entry                       0
==========================  ========================================  ==============

DRC passes (the deck ran on 471 of the die's 2,352 windows). The verdict::

  SIGNOFF FAIL dse_top (not signed off): 23 passed; failed: crossings, ir, slack, clocks, electrical, record; open: levels

The record check fails because this run was not made with ``--record``, so
runs/signoff.csv has no row for the top yet. The levels check is open on
the lane's own open item.

The scan outputs still miss because the chain-end flop's output is one
repair tree with its functional loads, and the port's branch comes last
(9 repeaters). A scripted ECO that feeds each port buffer from its own
buffer beside the flop is the next step. The result_tready misses need a
registered-ready output stage (run 13). The drop is highest over lane 2,
far from the bumps of the checkerboard's gaps at the notch.

Flat timing
-----------

``make flat-timing`` (both levels' final netlists, read_spef -path for each
partition copy) ran in both modes at SS and FF:

=====  ======  ==========  =========  =========  ========
mode   corner  setup WNS   failing    hold WNS   failing
=====  ======  ==========  =========  =========  ========
func   SS      -175.7 ps   44         +13.5 ps   0
shift  SS      +109.8 ps   0          +13.5 ps   0
func   FF      -47.5 ps    2          -10.7 ps   93
shift  FF      +461.2 ps   0          -10.7 ps   93
=====  ======  ==========  =========  =========  ========

Port-register skew at SS: top 123.2 ps, lane copies 37.5 ps, rebuild copy
34.8 ps, against the 30 ps budget. Layout picture: ``dse_top_route.png``.
