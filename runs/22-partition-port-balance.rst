Port-register balance in the partitions
=======================================

Flat timing of runs 16 to 21 read 34.4 ps of port-register skew in each lane
copy (41.6 ps at FF) and 35.2 ps in the rebuild copy, against the 30 ps that
the port budgets allow. The partitions' own sign-off passes, since it
measures the deviation from the mean against its own bound. This run
rebuilds both partitions' clock trees from their placement of run 17 with a
step that balances the port registers.

Cause
-----

On run 17's routed lane (its SPEF, SS, a local script), the 596 port
registers arrive between 318.6 and 353.5 ps. Those behind the gated branch
(``u_match_buffer.output_clk``) come at 318.6 to 330.7 ps, those on the
ungated branch (``clk_core_regs``) at 324.5 to 353.5 ps, latest at the west
end of the north edge. Walking the tree from each port register back to the
clock port gave two causes:

- The tree step hangs each SRAM's clock buffer on a tree net after the tree
  has been balanced, with a wire of 85 to 150 um. In the lane two of those
  nets sit on the delay buffers ahead of the ungated branch, which moves 45
  ps later, the gated branch only 30 ps. Without the SRAM wires the spread
  at the tree was 31.3 ps in the lane and 26.5 ps in the rebuild.
- The builder placed ``clkbuf_3_2__f_clk_core_regs`` on its H-tree grid
  point, 45 um from the middle of its 15 leaf buffers in the lane's
  north-west corner. Its leaves came 64 ps after it, against 37 to 45 ps
  elsewhere.

Fix
---

In the partitions' tree follow-up (``flow/scripts/post_cts.tcl``, settings
in each partition's ``config.mk``):

- The SRAMs on one tap share a buffer beside the tap, which drives their
  long wires, so the tree net gains one input pin.
- ``flow/scripts/port_balance.tcl`` moves a branch buffer of port registers
  that stands more than 20 um from its leaves part of the way toward them,
  where that makes the latest leaf under its parent at least 2 ps earlier.
- It then gives every leaf whose port registers come more than 18 ps before
  the latest one a BUFx4f ahead of its input, in up to three rounds.

The top's path through the same hook is unchanged.

Results
-------

From the flow's log of this run, at the tree step (placement estimate, SS)::

  [INFO FLW-0960] Branch clkbuf_3_2__f_clk_core_regs: 45.2 um from its 15 leaves, moved 75% of the way, latest leaf 344.0 to 338.5 ps.
  [INFO FLW-0963] Port register clock arrival at the slow corner: 320.2 to 339.5 ps over 596 registers, 13 delay buffers.   (lane)
  [INFO FLW-0963] Port register clock arrival at the slow corner: 300.1 to 317.9 ps over 663 registers, 36 delay buffers.   (rebuild)

Port-register spread (max minus min) with the same local script, which
finds the port registers as flat timing does. The tree-step and
global-route figures come from a trial of the same flow in a folder of its
own, whose tree came out as in this run:

==========================  ================  ================  ================  ================
stage                       lane, before      lane, after       rebuild, before   rebuild, after
==========================  ================  ================  ================  ================
tree step, SS               41.8 ps           19.4 ps           36.3 ps           17.9 ps
tree step, FF               44.9 ps           23.3 ps           19.8 ps           11.8 ps
global route, SS            40.5 ps           21.8 ps           44.1 ps           20.7 ps
global route, FF            45.0 ps           23.2 ps           28.4 ps           14.9 ps
routed, SS                  34.9 ps           -                 35.0 ps           -
routed, FF                  41.7 ps           -                 20.6 ps           -
==========================  ================  ================  ================  ================

"Before" is run 17's flow on the same placement. Its routed figures agree
with flat timing's (34.4 and 41.6 ps in each lane copy, 35.2 ps in the
rebuild copy), which reads the partitions' sign-off parasitics.

The flow's repair after the tree ends with setup +86.9 ps and hold +12.0 ps
in the lane (3,131 hold buffers; run 17: 3,167) and +150.3 ps and +12.0 ps
in the rebuild partition (3,565; 3,532).

Costs and weaknesses
--------------------

- The registers' mean insertion delay falls (lane 355 to 325 ps, rebuild 324
  to 313 ps at SS), so the partitions' recorded latency changes and the top
  must be balanced again from the new views.
- The SRAMs' clock lead over the register mean drops to about 100 ps
  (setting 110 ps; it was about 145 ps in the lane). The SRAMs come up to 17
  ps late against their target in the lane and 30 ps in the rebuild. The
  flow's timing still closes, but the read paths and the SRAMs' input hold
  have less margin.
- Hold at FF into the padded input registers of the rebuild partition reads
  9.5 ps on the local script, against 11.9 ps before.
- The two latest lane port registers at global route are each clocked
  straight from a predicate clock gate, which the step does not pad.

Not done
--------

Both partitions' detailed routes were killed by the kernel's out-of-memory
handler while the top's sign-off ran beside them, and the lane's was started
again. No routed figure, view or sign-off run of this run exists at the
time of this record, and the top has not been run on it.
