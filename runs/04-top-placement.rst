Top placement
=============

The top was placed on the frozen L outline (554 x 418 um, notch from
x = 332, y = 209) with the placed partitions as abstracts, and timed at the
slow corner in both modes with the partitions' slow views.

First placement
---------------

The first run ended at -172.7 ps (TNS -9,038 ps, 167 endpoints) in functional
mode. Nearly all of it came from one net::

  143 u_core_reset.stage3$_DFF_P_/QN -> u_settings.u_counters.count[*]/D
   16 result_tready -> u_merge.ev_status_seq[*]/D
    1 u_core_reset.stage3$_DFF_P_/QN -> result_tvalid
    1 u_core_reset.stage3$_DFF_P_/QN -> ingest_tready

The last stage of the core reset synchronizer drives every register of the top
through the synchronous resets, and the placer had pulled it to
(93.9, 208.7), into the middle of the spine, 240 um from the reset pin and
far from both gated ports. The tree that ``repair_design`` built behind it was
a chain of eleven buffers (1,002 ps to the counters). The gated
``result_tvalid`` then crossed the die to the south edge::

  u_core_reset.stage3$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   60.7
  _58250_/Y (AND2x2_ASAP7_75t_SL)                       369.3
  wire799/Y (BUFx16f_ASAP7_75t_R)                       589.3
  result_tvalid (out)                                  589.7   required 417.0

The flow also timed ``scan_enable``, left free for hold repair of the shift
paths, at the core clock, so the first setup repair saw 10,331 violating
endpoints on the scan enables of every flop.

Fixes
-----

- The floorplan keeps each reset synchronizer in a 10 um region beside its
  reset pin (``rst_core_sync`` and ``rst_apb_sync``), and the scan swap keeps
  a replaced flop in its region.
- A setup repair now runs after detailed placement (``post_place.tcl``), so
  that wide fanouts get a proper buffer tree before the clock tree.
- Inside the flow only, the functional constraints drop the setup check from
  ``scan_enable``, which shift mode times at 10 ns. Sign-off holds it at 0 in
  functional mode, as before.
- The reset pins get an input delay of 0, so that their ``set_max_delay``
  bounds time the synchronizers' first stages (``check_setup`` had found
  them unconstrained).

Results
-------

=================  ============  ============
figure             first run     final run
=================  ============  ============
func setup WNS     -172.7 ps     -0.01 ps
func setup TNS     -9,038 ps     -0.01 ps
failing endpoints  167           1
shift setup WNS    +234.5 ps     +591.2 ps
hold, ideal clock  +12.3 ps      +12.1 ps
cells              52,622        49,919
SLVT               2.8%          1.8%
=================  ============  ============

The RTL of the top changed between the two runs (the held set lost its reset),
so part of the cell difference is not the flow's. The one failing endpoint is
the reset gate on ``result_tvalid``. Within 40 ps of failing are 143
endpoints, all in the merge at the south end of the hub column:
``u_merge.status_wait`` to 67 bits of ``u_merge.result_data``,
``u_merge.result_data`` and ``result_user`` to their ports (445 ps of output
budget), and ``result_tready`` to ``u_merge.ev_status_seq``. The placed top
cells cover 10.5% of the top's rows.

``check_floorplan.py`` passes on the top: L outline, notch free of rows,
cells, pins and straps, obstructions on M1 to M9, lanes 2 and 3 mirrored,
channels of 11.99 um, pins on their sides, six chains (2,313 to 2,314 flops
on ``clk_core`` ahead of the partitions' segments, 968 on ``clk_apb``), M7 for
signals and M9 for the mesh. ``check_setup.tcl`` passes in both modes.

Not checked: the clock tree, hold at either corner, the fast corner, and the
partitions' inner paths, which the abstracts hide. The partition views come
from placed partitions with ideal clocks, so top paths into and out of them are
estimates.
