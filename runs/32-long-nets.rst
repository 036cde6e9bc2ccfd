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
The timing part (ended 10:35), from its log::

  [INFO FLW-0951] Before the ECO, at stage grt: setup WNS -7.1 ps in 6 endpoints, hold WNS 10.7 ps in 0 endpoints
  [INFO FLW-0958] Before the ECO, 17 pins are slower than 260 ps.
  [INFO FLW-0959] Before the ECO, 83 signal nets span more than 140 um.
  [INFO RSZ-0037] Found 107 long wires.
  [INFO RSZ-0038] Inserted 108 buffers in 108 nets.
  [INFO FLW-0954] The repair added 1761 cells and resized 114.
  [INFO FLW-0951] After the ECO, at global route: setup WNS 20.4 ps in 0 endpoints, hold WNS 15.0 ps in 0 endpoints
  [INFO FLW-0958] After the ECO, at global route, 5 pins are slower than 260 ps.
  [INFO FLW-0959] After the ECO, at global route, 27 signal nets span more than 140 um.
  [INFO FLW-0957] 22 clock pins are slower than 75 ps at SS.

The repair warned that a limit under 151 um makes wires slower
(RSZ-0065), since it plans buffers with the platform's mean wire
resistance. Against run 31's ECO, it added 102 cells more (1,761 against
1,659) and ended at the same setup and hold at global route. The five pins
over 260 ps are run 31's: the two constant ports' first repeaters and the
net of ``_30162_``, which read 241 and 235 ps on run 29's extracted wires.

The 27 nets that still span more than 140 um (bounding box of their pins,
read from the ECO's database) are 14 three-pin nets of ``copy_data`` (140
to 176 um, driven by INVx3), the 24-pin ``u_tracker.hold_load`` (160 um),
and 12 nets between two of the ECO's new BUFx16f repeaters (140 to 151
um), which legalization moved apart. They are left as they are, and the
routed sign-off will show whether any of them reads over the limit.

State when these results were landed
------------------------------------

The detailed route started at 10:35 and was in its pin access when these
results were landed, which stops it. The ECO's database
(``5_1_grt.odb``) is kept in the run's folder, so the run resumes at the
detailed route with the same command. The top's sign-off, ``make checks``
and ``make ir-breakdown`` are still to come.
