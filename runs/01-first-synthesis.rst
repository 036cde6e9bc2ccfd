First synthesis of every level
==============================

Each level was synthesized by the flow's Yosys step with the settings that
``signoff help closing`` gives for ASAP7 at this size: an empty adder map,
``SYNTH_ARGS = -noabc``, the slow corner and LVT, RVT and SLVT offered. The top
was synthesized with both partitions as black boxes.

===========  =======  =======  ======  =============  =====
level        cells    flops    SRAMs   cell area um2  SLVT
===========  =======  =======  ======  =============  =====
dse_lane     22,498   4,365    12      2,907          14.2%
dse_rebuild  18,224   4,622    8       2,826          0%
dse_top      50,231   12,279   0       7,087          8.6%
===========  =======  =======  ======  =============  =====

The lane meets its estimate of 22,000 cells with eight predicates, so
``NUM_PREDICATES`` stays at 8.

Rebuild partition Vt mix
------------------------

With SLVT offered, the rebuild partition came out at 18,224 cells with 29.1%
in SLVT, over the 28% limit. Its CRC-32C trees are wide XOR networks, and ABC
picks the fastest XOR cells for them. The rebuild configuration therefore
offers only LVT and RVT (``ASAP7_USE_VT``). The same netlist then has no SLVT
cell, and placement still closed with 169 ps to spare (record 02).

Top size
--------

The top's own logic is 50,231 cells, about four times the 12,000 of the
estimate and above the 24,000 in its sign-off limits. A hierarchical count
gives the largest units:

=========================================  ========
unit                                       cells
=========================================  ========
four stations (each 2,006 + 2,694 skid)    18,800
dse_merge                                  12,224
dse_apb_regs                               6,385
dse_crossbar                               4,311
tracker, slot allocator and stripe table   4,078
dse_ingest_port                            1,642
dse_counters                               1,518
dse_settings_loader                        1,001
=========================================  ========

The match skid in each station (two entries of about 270 bits) and the merge
hold most of it. The floorplan has room for it (the placed top cells fill about a
tenth of the rows outside the partitions), so the flow goes on with it. The
cell-count limit is not met, and stays open until the RTL changes.
