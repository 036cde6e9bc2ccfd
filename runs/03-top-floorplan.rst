Top floorplan: constraints and power grid
=========================================

Two faults stopped the first top runs before placement.

Crossing exceptions emptied by the scan swap
--------------------------------------------

The macro placement step stopped on the constraints that the floorplan step
had written::

  [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
  Error: 2_1_floorplan.sdc, 1424 STA-0562

The written file held ``set_max_delay -ignore_clock_latency -from -to
[get_clocks {clk_core}] 889.0000``. The held-set and snapshot exceptions name
their launching registers, and the scan swap replaces each flop by a new
instance of its scan twin. OpenSTA drops a deleted instance from every
exception, so the ``-from`` list came out empty. In a small session, deleting a
register that an exception named even crashed OpenSTA. The swap cannot keep the
instance, because ``swapMaster`` refuses a master with more pins
(``ODB-0045 Failed(termSize)``).

The functional constraints now bound those two crossings by clock when
``DSE_IMPLEMENTATION`` is set, which the flow does, and name the registers
otherwise, as sign-off reads them. The synchronizer exceptions name first
stages, which the swap keeps.

M8 straps and pdngen's channel repair
-------------------------------------

The first grid had M5 and M6 straps and an M8 and M9 mesh joined to M6 by
stacked vias::

  [WARNING PDN-0178] Remaining channel (0.0000, 156.9690) - (445.9120, 189.3690) on M6 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

In trials on the tapcell database, the grid without M8 passed, and every
variant with M8 straps failed the same way, also with M8 straps laid between
the M6 pairs and with M6 connected to M8 directly. pdngen wants each strap
layer crossed by the next layer up, and M8 runs parallel to M6. The grid now
has thin M7 straps (0.544 um, 10.8 um pitch) between M6 and the mesh, and the
partitions' M6 pins join those. The connections above M6 keep the cut pitches
that the deck needs.

Supply check
------------

A check after the grid (``flow/scripts/check_grid.tcl``) runs
``check_power_grid`` on both nets. On the lane it first failed::

  [WARNING PSM-0038] Unconnected shape on net VDD at (0.540um, 0.801um) - (0.702um, 0.819um), layer: M1.
  [ERROR PSM-0069] Check connectivity failed on VDD.

The SRAM columns stood one halo away from the core edge and left a three-site
sliver of row, on which the tie cells of the SRAM inputs had been put. The
columns now stand flush with the core edge. The check at this stage also
leaves cells out (``-floorplanning``), since tie cells stand off the rows until
detailed placement. The top has no supply pins, so its check does not require
them.

Not checked: IR drop and the deck's via rules, which belong to later stages.
