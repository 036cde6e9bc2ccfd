Run 30: the top from its global route with the ECO's slew repair
================================================================

Run 30 lays out the ECO's new slew step (commit ``2296e50``) on run 29's
design. It is a run by hand, not a clean ``make signoff``: run 29's
folder was copied without its sign-off results, the tree moved to commit
``ec0a40c``, and the top's results reset to the flow's own global route
(run 29's ``5_1_grt_flow.odb``, from before its ECO), with every later stage
removed. The partitions, the top's synthesis, placement, clock tree and
global route are run 29's. The run then takes the targets that ``make
signoff`` runs for the top::

  make -j4 -o lane-views -o rebuild-views SIGNOFF_FLAGS=--record signoff-dse_top signoff-checks signoff-ir

with an empty ``HOME`` and only ``PATH``, ``PYTHON_EXE`` and ``FLOW_HOME``
set, started at 03:27 UTC on 27 December.

Why the run
-----------

Run 29's top failed sign-off on one pin's slew, ``wire20338/A`` at 349 ps at
SS against 320 ps. The ECO's own global route had taken the pin's 185 um
net from M6 and M5 onto M2 and M3, and the ECO checked only setup and hold
(runs/29-fault-mends.rst, "The slew miss").

ECO
---

The clock part (ended 03:36) found no clock buffer driving a pin slower than
75 ps at SS and wrote the database unchanged, as in run 29. The timing part
(ended 04:19), from its log::

  [INFO FLW-0951] Before the ECO, at stage grt: setup WNS 2.4 ps in 0 endpoints, hold WNS 8.6 ps in 0 endpoints
  [INFO FLW-0958] Before the ECO, 12 pins are slower than 260 ps.
  [INFO RSZ-0038] Inserted 7 buffers in 7 nets.
  [INFO FLW-0951] After the slew repair: setup WNS 2.4 ps in 0 endpoints, hold WNS 8.6 ps in 0 endpoints
  [INFO FLW-0954] The repair added 1658 cells and resized 12.
  [INFO FLW-0951] After the ECO, at global route: setup WNS 20.2 ps in 0 endpoints, hold WNS 14.9 ps in 0 endpoints
  [INFO FLW-0958] After the ECO, at global route, 5 pins are slower than 260 ps.
  [INFO FLW-0957] 2 clock pins are slower than 75 ps at SS.

Before the repair, ``wire20338/A`` read 321.6 ps on the ECO's route, the
worst of the 12 pins (``slew_before.rpt``). Against run 29 the stage added
7 buffers (1,658 cells against 1,651) and ended at the same setup and hold.
Five pins were still over 260 ps after it. The stage writes no list of
them after the repair, so which pins they are, and how far they lie below
sign-off's 320 ps, is not known from this run. Before the repair, the two
inputs of the tie cells' repeaters (``constant_repeater_0_1/A`` and
``constant_repeater_1_1/A``, 317.8 ps) were among the 12. They are constant
nets, which the repair does not buffer.

Not finished
------------

The top's detailed route started at 04:19 and was in its first pass when
the working session ended, which stopped it. The run was not resumed: the
next change of the top's RTL (commit ``27d9c72``, a COMMIT with ABORT kept
behind the acknowledgement of the load that it replaces) had to be laid out
together with the slew step, so run 31 takes both from the top's synthesis
(runs/31-abort-race.rst). Run 30 has no routed top and no sign-off.
