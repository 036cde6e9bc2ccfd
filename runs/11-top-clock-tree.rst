Top clock tree
==============

The top's placement of run 04 was given a clock tree on the routed
partitions' views, with a BUFx12f tree under a BUFx24 root and the partitions'
clock pins driven from taps that lead the top's register mean by the
partitions' recorded latency (241 ps for the rebuild partition and 261 ps for
a lane at the slow corner).

The top's registers were clocked late and widely spread::

  [INFO FLW-0924] Branch clkbuf_regs_0_clk_core: 2658 registers 10.8 ps behind the mean, 9 delay buffers of 30.9 ps, removing 0.
  [INFO FLW-0925] Register clock arrival at the slow corner: 563.0 to 674.8 ps, mean 617.0 ps.
  [INFO FLW-0922] u_lane0/clk_core clocked at 303.6 ps for a target of 355.9 ps.
  [INFO FLW-0922] u_rebuild/clk_core clocked at 379.8 ps for a target of 376.2 ps.

The builder balanced the ungated branch to the gated ones with nine delay
buffers (278 ps), and the clock input itself took 83 ps behind the port's
driving cell. Hold repair met the 8 ps margin with 9,854 buffers (+0.8% of
area). Setup repair stopped at -154.7 ps (794 endpoints), the worst at the
enable of the merge's main clock gate::

      final |       2 |     756 |       19 |     10 |    11 |    +0.0% | -154.729 |     -608.2 |   -22530.8 |    794 | u_merge.u_main_gate.u_icg/ENA

The global route then stopped in pin access::

  [ERROR DRT-0073] No access point for u_lane0/cfg_addr[0] (dse_lane).
  [ERROR DRT-0073] No access point for u_rebuild/check_computed[0] (dse_rebuild).

The partitions' abstracts were written with ``-bloat_occupied_layers``, which
covers the whole block on M4 to M6 up to the die edge, the edge pins
included. The view script now writes the layout's own shapes, and the top
was taken again from its synthesized netlist with the new abstracts.

Second pass
-----------

On the new abstracts the top was floorplanned, placed and given its tree
again. The registers came closer together, with five delay buffers on the
ungated branch instead of nine::

  [INFO FLW-0925] Register clock arrival at the slow corner: 494.5 to 582.1 ps, mean 528.2 ps.
  [INFO FLW-0922] u_lane2/clk_core clocked at 244.8 ps for a target of 267.1 ps.
  [INFO FLW-0922] u_rebuild/clk_core clocked at 380.4 ps for a target of 287.4 ps.

Hold repair met the margin with 8,523 buffers; setup repair stopped at
-162.4 ps (32 endpoints, the worst at ``scan_out[2]``). The global route
stopped again in pin access, at the same six pins (the first data pin of
each partition copy)::

  [ERROR DRT-0073] No access point for u_rebuild/check_computed[0] (dse_rebuild).
  [ERROR DRT-0073] No access point for u_lane0/cfg_addr[0] (dse_lane).

So the bloated obstruction was not the only cause. Why the router finds no
access to these M5 pins on the partitions' north and west edges was not
found out in this pass.

Open: the top's tree needs its gated branches shortened (the clock gates
sit far from their registers) before its latency and skew are fit for the
interface budgets, and the ICG enable paths need a look at the placement
of the gates.
