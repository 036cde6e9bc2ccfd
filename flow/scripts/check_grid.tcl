# Supply check after the power grid

# Stop the flow on any grid shape that no supply pin feeds. Cells are left
# out: tie cells stand off the rows until detailed placement. The top has
# no supply pins, since the package bumps feed its mesh.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set options -floorplanning
  if {[llength [[$block findNet $net] getBTerms]] == 0} {
    lappend options -dont_require_terminals
  }
  check_power_grid -net $net {*}$options
}
utl::info FLW 931 "Power grid: VDD and VSS shapes are connected."
