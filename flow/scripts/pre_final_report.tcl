# Final report set-up

# Give the mesh layers their resistance
# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis of the final report (PSM-0021). The values are the extraction
# rules' sheet figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# Let the final step clear the notch's obstructions
# The L-shaped die comes with obstructions over the notch that the
# database marks as reserved, and the stock final step stops (ODB-1111)
# when it deletes every routing obstruction before writing the DEF.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
  }
}
