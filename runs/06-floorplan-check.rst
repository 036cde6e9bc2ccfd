Floorplan check on a bad input
==============================

``scripts/check_floorplan.py`` holds a placed level and the flow's settings
to the floorplan and scan targets. To see that it fails where it must, it was
run on ``tests/cases/lane_floorplan_bad.def``, a lane with the wrong width, one
SRAM turned by 90 degrees, another with no facing column, a flop over an SRAM,
a scan input pin on the south edge and a chain that stops after one flop::

  openroad -python -exit scripts/check_floorplan.py dse_lane --def tests/cases/lane_floorplan_bad.def

It exits with status 1 and these lines::

  check_floorplan: dse_lane: FAIL outline: 150.0 x 150.0, frozen 158.0 x 150.0
  check_floorplan: dse_lane: pass utilization: 6.2% of 22500 um2, target 52%
  check_floorplan: dse_lane: FAIL pin side: 1 pins off it, first ['scan_in[0]']
  check_floorplan: dse_lane: FAIL SRAM orientation: sram_turned R90; sram_alone faces no SRAM
  check_floorplan: dse_lane: FAIL SRAM keep-out: 1 cells over SRAMs
  check_floorplan: dse_lane: FAIL chain 0: 1 flops on ['clk_core'], ends at None
  check_floorplan: dse_lane: FAIL chains cover every scan flop: 1 of 2
  check_floorplan: dse_lane: 6 checks FAILED

The same script passes on the placed lane, rebuild partition and top
(records 02 and 04). On the top it found one fault of its own: the die
polygon repeats its first point, and the comparison with the frozen outline
failed until the points were compared as a set.
