Top clock tree trials
=====================

The top was taken from synthesis to global route on the rebuilt rebuild
partition's views and the lane's views of run 10, to find why its tree
missed setup. Each trial kept the same placement and changed one thing at
the tree. Slack is the flow's, at SS with placement parasitics, after the
tree step's setup and hold repair. Trials ``clk`` and ``clk2`` ran as flow
variants of their own; ``clk3`` repeated ``clk2`` and gave the same database
(same checksum), so the step repeats exactly on 4 threads.

Pin access
----------

With the partitions' origins on their pins' tracks (x a multiple of 0.432 um
for the lanes, y a multiple of 2.16 um for the rebuild partition) the global
route passed pin access, and ended with no overflow (9.4% of the routing
resources used). The DRT-0073 stop of run 11 is gone.

Trials
------

=========  ===========================================  ==========  =========  ============  ==========================
trial      change                                       setup WNS   failing    hold WNS      worst endpoint
=========  ===========================================  ==========  =========  ============  ==========================
base       none (run 11's settings)                     -159.4 ps   6          -43.1 ps      u_merge main gate enable
clk        repeaters to partition clock pins            -150.3 ps   6          +10.5 ps      u_merge main gate enable
clk2       and gates split to 20 registers, scan tails  -165.2 ps   28         +12.0 ps      scan_out[2]
synth      and the result register loaded by enable     -224.4 ps   468        +11.3 ps      scan_out[3]
=========  ===========================================  ==========  =========  ============  ==========================

Partition clock pins
~~~~~~~~~~~~~~~~~~~~

The hook fed each partition's clock pin from one buffer at the pin. The
rebuild partition's early tap stood about 250 um away, and the unbuffered
wire put its pin 73 ps after the target::

  [INFO FLW-0922] u_rebuild/clk_core clocked at 355.6 ps for a target of 282.9 ps.

With BUFx12f repeaters every 80 um along an L from the tap::

  [INFO FLW-0922] u_rebuild/clk_core clocked at 312.1 ps for a target of 313.3 ps, from clkbuf_0_clk_core through 3 repeaters.

Every partition pin came within 37 ps of its target, and hold repair then
met its margin (+10.5 ps against -43.1 ps).

Clock gates
~~~~~~~~~~~

The worst endpoint was the enable of the merge's result register gate,
which ``result_ready`` drives from the pins. The gate clocks 281 registers
spread over 141 x 84 um, three tree levels below it, so its clock pin
arrived about 260 ps before the registers' mean, and the enable had that
much less than its 444 ps budget. Splitting each gate of more than 20
registers into clones beside its registers (52 gates into 454 more) moved
that miss from -159 to -125 ps, and cleared the tracker and crossbar paths
that failed in ``clk``.

Loading the result register through an enable instead of its gate was
tried from synthesis: the miss moved to the register's data pins (-122 ps),
since ``result_ready`` then reaches 281 enables through a buffer tree. The
RTL change was taken back. The interface itself is the limit: a register
that accepts on ``result_ready`` in the same cycle cannot meet a 445 ps input
budget across the buffer tree. A registered-ready output stage is the
remaining fix, an RTL change that is not made in this pass.

Scan outputs
~~~~~~~~~~~~

The top's chains ran from the scan inputs through the top's flops into the
partitions, whose last flop drove the scan output across the die (-208 ps at
``scan_out[0]`` in functional mode, where the top gives the scan ports its
register budget of 356 ps). The chains now run through the partitions first
and end on top flops. Ending each on the nearer end of its own run was not
enough (-224 ps at ``scan_out[3]`` through 600 ps of wire); the final pass
sets aside the flop nearest each scan output from the whole domain and puts
it last.
