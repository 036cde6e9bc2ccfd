Partition clock trees
=====================

The partitions' clock trees were built from the placed databases of run 02,
with the flow's own tree builder and the hooks ``pre_cts.tcl`` and
``post_cts.tcl``. This record covers the three trials that led to the
settings in ``flow/common.mk`` and the first complete tree of each partition.

Stock tree
----------

The stock buffer list gave BUFx24 at every level. Read at the fast corner,
the lane's registers were clocked between 155 and 220 ps, and the branch of
ungated registers, which holds every port register, came last::

  clkbuf_leaf_11_clk_core_regs/Y (BUFx24_ASAP7_75t_L)   66.37  235.31
  wr_data_q[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)          1.33  236.64

The leaf buffers' large inputs load their parents with about 4 fF each, so the
builder's latency balancing misjudged the branches and strung five delay
buffers ahead of the ungated registers. Hold repair then found 4,582
endpoints below the margin and stopped at the buffer limit (run 07).

Buffer list and macro clocks
----------------------------

Five buffer lists were compared on the same placement, each one builder run
with the M5 wire estimate. Spread of the lane's register clock arrival:

=====================================  ================  ================
tree                                   slow corner       fast corner
=====================================  ================  ================
stock (BUFx24 throughout)              251 - 321 ps      155 - 220 ps
BUFx4f, BUFx8, BUFx12f                 242 - 323 ps      141 - 187 ps
BUFx12f under a BUFx24 root            236 - 294 ps      143 - 193 ps
BUFx8 under a BUFx24 root              257 - 298 ps      152 - 190 ps
=====================================  ================  ================

``-balance_levels`` and ``-delay_buffer_derate`` changed nothing. The BUFx8
tree was taken. Three further changes went in with it:

* The clock wires are estimated on M5 (19 ohm/um) instead of the platform's
  51 ohm/um.
* The SRAM clock pins are taken off the net before the tree, and each SRAM is
  driven after it by its own BUFx4f from the tap that leads the register
  mean by 110 ps at the slow corner. The SRAMs need 50 ps of hold on every
  input, which the lead covers. The hook picks the tap, measures the result,
  and picks again with the measured buffer and wire delay.
* Hold repair may use the HB delay cells, which the platform's ``*xp*``
  pattern bars.

Result
------

``post_cts.tcl`` checks the ungated branch against the mean and found no
delay buffer to remove in either partition::

  [INFO FLW-0924] Branch clkbuf_regs_0_clk_core: 889 registers 7.3 ps behind the mean, 4 delay buffers of 28.3 ps, removing 0.
  [INFO FLW-0925] Register clock arrival at the slow corner: 253.6 to 299.1 ps, mean 279.7 ps.

=============  ===================  ============  =============  ==========
partition      arrival, SS          hold buffers  area added     hold WNS
=============  ===================  ============  =============  ==========
dse_lane       253.6 - 299.1 ps     2,617         +2.2%          +8.0 ps
dse_rebuild    245.7 - 273.7 ps     3,221         +3.6%          +8.0 ps
=============  ===================  ============  =============  ==========

Hold was repaired to the 8 ps margin and no setup path failed. Before the
HB cells were allowed, the same trees took 4,210 and 4,473 buffers. Most of
the buffers sit on the scan links, which stitching by location makes short.
The figures come from the placement of run 09 (SRAM pin columns moved by up
to 24 nm), which the tree step repeated.

Unchecked here: the arrivals are the flow's estimate with placement
parasitics. The routed figures are in the sign-off runs.
