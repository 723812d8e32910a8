# Timing report of a placed stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) 2_floorplan.sdc
estimate_parasitics -placement

# Report the worst setup paths and the totals
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
