# Power charged by an IR analysis of the top, with u_lane2 at zero
set ::so::net VDD
set ::so::watts [list "_29913_" "4.9e-11" "_29914_" "1.76e-08" "u_lane0" "0.0853" "u_lane1" "0.0853" "u_lane2" "0.0" "u_lane3" "0.0853" "u_rebuild" "0.0684"]
