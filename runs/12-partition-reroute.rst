Partitions on track-aligned SRAMs
=================================

Both partitions were taken again from synthesis to GDS, views and sign-off
with the fixes below. Each ran on 4 threads, side by side.

Cause
-----

The SRAM pins are 24 nm squares on M4 whose centres lie 12 nm above a
multiple of 48 nm from the macro's origin, which is the M4 track pattern
when the origin is a multiple of the M4 pitch. The floorplan put the SRAM
origins on the row grid only (0.54, 42.66 and 84.78 um), 12 nm off that
pattern, so every pin stood half off its track. The router's wire onto a
pin then overlapped the SRAM's M4 obstruction beside the pin, which gave the
shorts and spacing faults of runs 09 and 10 (lane 343, rebuild 148 faults,
all at the pin columns)::

  violation type: Short
    srcs: net:read_data\[66\] inst:u_store.g_bank\[0\].u_bank.g_macro\[1\].u_ram
    bbox = (29.3040, 1.2960) - (29.3150, 1.3200) on Layer M4

Fixes
-----

- The floorplan generator raises each SRAM origin to the next multiple of
  the M4 pitch (lane banks at 0.576, 42.672 and 84.816 um).
- Repair aims 20% under the slew limit (``SLEW_MARGIN``), since the lane's
  routed nets of high fanout reached 327.8 ps at FF against 320 ps.
- The hold margin is 12 ps instead of 8, since the lane read +5.5 ps at FF.
- The stitch script's scan output buffers are in (run 10 predates them).

Results
-------

==========================  =================  =================
figure                      dse_lane           dse_rebuild
==========================  =================  =================
router passes to 0 faults   6                  6
detailed route time         68 min             34 min
router faults               0 (343 in run 10)  0 (148 in run 10)
setup slack, func, SS       +12.9 ps           +65.9 ps
hold slack, func, FF        +10.0 ps           +4.8 ps
clock latency, SS           306.3 ps           280.6 ps
port register skew          30.5 ps            22.9 ps
IR drop                     0.62%              0.50%
power, TT, workload         85.5 mW            68.4 mW
utilization                 53.1%              52.7%
DRC markers beyond stock    0                  0
==========================  =================  =================

Neither partition's first sign-off run after the route failed routing,
DRC, LVS or parasitics, and their pending rows were removed. The rebuild's
electrical check passed too. The lane still has 14 pins over the 320 ps
slew limit at FF (worst ``_21095_/A1`` at 323.8 ps, none at SS), every one a
load of ``place4406``, a BUFx10 that drives 96 pins. The slew margin did not
make the flow split that net, and a fanout limit in the constraints is the
fix for the next route. The rebuild's setup slack fell from +121.3 to
+65.9 ps with the larger hold margin and the slew margin.

These first runs read a testbench that was being changed at the time, so
their design, bench, gatesim and mutant results are not counted. Once the
testbench stood (12 runs, no reach into the design), both partitions were
judged again with ``signoff run signoff/LEVEL.toml --record``::

  SIGNOFF PASS dse_rebuild: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN dse_lane (not signed off): 26 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The rebuild partition is signed off. The lane's only open item is the slew
of the one net above. Mutants: lane 30 of 30 and 20 of 20, rebuild 27 of 30
and 18 of 20. Coverage of the partition RTL under the top bench: lane 97.0%
of lines and 96.2% of branches, rebuild 100% and 100%.
