Partition placement
===================

Both partitions were placed on their frozen outlines (lane 158 x 150 um,
rebuild 102 x 179 um) with the SRAMs in facing columns, the pins on the edge
that faces the top's buses, scan swapped at the floorplan and stitched after
global placement. Timing is at the slow corner with ideal clocks and placement
parasitics, in both modes, from ``flow/scripts/report_place.tcl``.

Scan flops kept at one size
---------------------------

The first lane placement ended at +89.5 ps. Its worst path started at a scan
flop driving a fanout of 14 through slow buffers::

  u_match_buffer.data_tag[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   62.9   62.9
  place4618/Y (BUFx5_ASAP7_75t_L)                             148.7  256.7
  ...
  u_match_buffer.output_entry[56]$_DFF_P_/D                         728.9

The platform's list of cells that the flow must not use holds ``SDF*``, so
repair could not size any scan flop once the swap had put them in. The list
now leaves the scan flops out (synthesis never maps to them, since their
function has the scan mux), and 13 of them were upsized in the next run. The
rebuild partition showed the same at a port register (304 ps of slew on
``port_data[46]``).

Supply pins of repair buffers
-----------------------------

``check_setup.tcl`` then found 3,534 (rebuild) and 3,668 (lane) supply pins on
no net: the buffers that placement and repair add are not connected by the
stock flow until later stages. ``scan_stitch.tcl`` and ``post_place.tcl`` now
run ``global_connect``, and the check passes.

Results
-------

===========  =========  =========  ==========  ==========  ======  =====
level        func WNS   func TNS   shift WNS   hold (pre)  cells   SLVT
===========  =========  =========  ==========  ==========  ======  =====
dse_lane     +122.7 ps  0          +5774 ps    +2.1 ps     26,096  7.5%
dse_rebuild  +191.4 ps  0          +5788 ps    -7.8 ps     22,103  0%
===========  =========  =========  ==========  ==========  ======  =====

These are the runs on the final constraints. The run before them gave
+153.1 ps and +169.1 ps on the same floorplan, with the scan enable still
timed at the core clock inside the flow (record 04).

The worst lane paths run from ``wr_gen_q`` to the filter's column selects
(``u_filter.g_select[*].selected_q``), and from ``u_match_buffer.data_tag`` to
``u_match_buffer.output_entry``. The worst rebuild paths run from
``port_data`` to ``u_survivor_crc.term`` and from ``port_beat`` to
``u_check.stored_sum``. Placed utilization is 50.5% (lane) and 49.9%
(rebuild), under the 52% that the routed partitions must meet. The chains are
1,091 to 1,092 flops (lane) and 1,155 to 1,156 (rebuild).

Not checked at this stage: hold after the clock tree, the fast corner, and any
routed figure. The SRAM timing rests on its typical-only model, so the figures
are estimates.
