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
routed, SS                  34.9 ps           29.0 ps           35.0 ps           27.4 ps
routed, FF                  41.7 ps           22.8 ps           20.6 ps           16.8 ps
routed, TT                  39.6 ps           22.2 ps           25.0 ps           20.3 ps
==========================  ================  ================  ================  ================

"Before" is run 17's flow on the same placement. The routed rows read each
run's routed database with its own SPEF (the flow's extraction). Its routed figures agree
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

Routed
------

Both detailed routes were started again from their global routes and ended
clean. Views were written one corner a session. The routed partitions give
(same local script, the flow's SPEF):

=================================  ==============  ==============
figure                             lane            rebuild
=================================  ==============  ==============
port registers at SS, min to max   297.9-326.8 ps  278.6-306.0 ps
port-register mean at SS           308.9 ps        292.1 ps
every register, spread at SS       50.9 ps         39.0 ps
worst register clock slew at SS    62.0 ps         50.6 ps
recorded latency, slow view        247.8 ps        234.9 ps
recorded latency, run 17           268.3 ps        240.0 ps
=================================  ==============  ==============

The lane's mean insertion delay at its port registers fell by 26 ps, so the
top's tree target falls with it. The top's tree step of run 23 reads a
target of 423.1 ps, against 443.6 ps in run 21.

Each partition's whole sign-off run, with ``--record``, on its routed
database::

  SIGNOFF PASS dse_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dse_rebuild: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==========================  ==============  ==============  ==============  ==============
figure                      lane, run 17    lane, run 22    rebuild, 17     rebuild, 22
==========================  ==============  ==============  ==============  ==============
setup slack at SS           +26.2 ps        +48.9 ps        +65.9 ps        +149.7 ps
hold slack at FF            +1.9 ps         +2.0 ps         +4.8 ps         +5.8 ps
power at TT                 85.3 mW         85.3 mW         68.4 mW         68.5 mW
cell area                   3,858 um2       3,854 um2       3,730 um2       3,739 um2
wire length                 219,540 um      219,057 um      188,226 um      188,570 um
==========================  ==============  ==============  ==============  ==============

A first sign-off run of each without ``--record`` failed only its record
check, since setup moved by more than the 17.8 ps that the record allows.
Their figures are now in ``runs/signoff.csv``.
