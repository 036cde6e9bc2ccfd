# Top grid after pdngen: straps across the partitions' centres, then the
# supply check that every level runs

set dse_scripts [file dirname [info script]]
source $dse_scripts/partition_straps.tcl
source $dse_scripts/check_grid.tcl
