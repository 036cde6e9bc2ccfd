# Placement follow-up

# Repair setup before the tree
# The stock flow repairs timing only after the clock tree. Wide fanouts such
# as the core reset leave placement far behind the clock otherwise, and the
# buffers that repair_design strings along them are slow.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# Connect the supplies of the buffers that repair added
global_connect
