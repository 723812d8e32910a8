# Views for the floorplan check

source $::env(SCRIPTS_DIR)/load.tcl
set reports $::env(REPORTS_DIR)

# Write the floorplan as DEF
if {$::env(CHECK_VIEW) eq "floorplan"} {
  read_db $::env(RESULTS_DIR)/2_floorplan.odb
  write_def $reports/floorplan.def
  puts "write_views: wrote $reports/floorplan.def"
  exit
}

# Write the placed design as DEF
load_design $::env(CHECK_ODB) 2_floorplan.sdc
write_def $reports/placed.def
puts "write_views: wrote $reports/placed.def from $::env(CHECK_ODB)"

# List each register's clock domain under the functional constraints
set domains [open $reports/flop_domains.txt w]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    puts $domains "[[sta::sta_to_db_inst $cell] getName] [get_name $clock]"
  }
}
close $domains
puts "write_views: wrote $reports/flop_domains.txt"
