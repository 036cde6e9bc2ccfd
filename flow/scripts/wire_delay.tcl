# Repeated wire delay at the slow corner
#
# openroad -exit -no_init flow/scripts/wire_delay.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set work /tmp/wire_delay
file mkdir $work

# Build a chain of twelve repeaters
set stages 12
set buffer BUFx12f_ASAP7_75t_L
set netlist [open $work/chain.v w]
puts $netlist "module chain (input a, output y);"
for {set i 0} {$i <= $stages} {incr i} {
  puts $netlist "  wire n$i;"
}
puts $netlist "  assign n0 = a;"
puts $netlist "  assign y = n$stages;"
for {set i 0} {$i < $stages} {incr i} {
  puts $netlist "  $buffer b$i (.A(n$i), .Y(n[expr {$i + 1}]));"
}
puts $netlist "endmodule"
close $netlist

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_verilog $work/chain.v
link_design chain
source $platform/setRC.tcl
initialize_floorplan -die_area {0 0 2500 10} -core_area {0 0 2500 10} -site asap7sc7p5t
create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [get_ports a]
set_input_transition 30 [get_ports a]

# Measure eight middle stages at each spacing and layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach spacing {50 75 100 125 150 200} {
  foreach inst [$block getInsts] {
    set index [string range [$inst getName] 1 end]
    $inst setLocation [expr {int($index * $spacing * $dbu)}] 0
    $inst setPlacementStatus PLACED
  }
  foreach layer {M4 M6} {
    set_wire_rc -signal -layer $layer
    estimate_parasitics -placement
    set start [get_property [get_pins b2/A] arrival_max_rise]
    set end [get_property [get_pins b10/A] arrival_max_rise]
    puts [format "repeater every %3d um on %s: %.0f ps/mm" $spacing $layer \
      [expr {($end - $start) / (8 * $spacing) * 1000}]]
  }
}
