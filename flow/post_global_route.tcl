# Global routing hook

# Repair the scan inputs' hold at their own margin
global_route -start_incremental
repair_scan_hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_scan_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
