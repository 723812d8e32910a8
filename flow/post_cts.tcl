# Clock tree hook

# Read the constraints again against the built tree
# Port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(CMSRX_SDC)

# Repair timing and legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
