Run 32: the top from run 31's global route with long nets buffered
==================================================================

Run 32 lays out commit ``87c84f2``, whose ECO timing part buffers every
signal net longer than 140 um, on run 31's design. It is a run by hand, not
a clean ``make signoff``: run 31's folder was copied without its sign-off
results, the tree moved to ``87c84f2``, and the top's results reset to the
flow's own global route (run 31's ``5_1_grt_flow.odb``, from before its
ECO), with every later stage removed. The partitions and the top's
synthesis, placement, clock tree and global route are run 31's. The run
takes the top's flow from there::

  make -o lane-views -o rebuild-views handoff

with an empty ``HOME`` and only ``PATH``, ``PYTHON_EXE`` and ``FLOW_HOME``
set, started at 09:38 UTC on 27 December; its ECO began at 09:41.

A first start at 09:36 began the top's synthesis again and was stopped after
a minute: ``git checkout`` in the copied folder had written every tracked
file anew, and the new dates of the RTL sent the flow back to its start.
The tracked files' dates were set back to 05:00, before run 31's synthesis,
and the two files that the stopped start had written
(``1_1_yosys_canonicalize.rtlil`` and ``clock_period.txt``) were copied
back from run 31, with their dates. The second start found synthesis,
floorplan, placement and the global route up to date.

Why the run
-----------

Run 31's top fails sign-off on one setup path (-0.8 ps at SS) and on two
slew pins (352.6 and 324.0 ps against 320 ps), all on the repeater chain
from the merge into the result stage, whose nets span about 183 um between
BUFx12f repeaters. The detailed router laid the worst of them mostly on M3
and M2, though the ECO's global route read it under 260 ps
(runs/31-abort-race.rst, "Sign-off of the top"). The wire makes most of that
slew and grows with the square of its length, so a net of 140 um would read
about 290 ps even wholly on M2. Of run 31's routed nets, 83 span more than
140 um, 41 more than 150 um and 14 more than 180 um.

ECO
---

The clock part (ended 09:54) sized the same three clock buffers as run 31's,
with the same figures.
