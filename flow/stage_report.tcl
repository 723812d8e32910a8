# Stage report

source $::env(SCRIPTS_DIR)/load.tcl
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
if {$mode eq "func"} {
  load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
} else {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(CMSRX_SHIFT_SDC)
  source $::env(CMSRX_FLOW)/shift_mode.tcl
  source $::env(LAYER_PARASITICS_FILE)
}
set block [ord::get_db_block]
set corner $::env(CORNERS)
set_propagated_clock [all_clocks]

# Annotate the parasitics of the stage
switch $::env(REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  spef {
    source $::env(CMSRX_FLOW)/layer_rc.tcl
    read_spef $::env(RESULTS_DIR)/6_final.spef
  }
  default { error "stage_report: unknown parasitics $::env(REPORT_PARASITICS)" }
}
puts "stage_report: $::env(REPORT_ODB) in $mode at $corner with $::env(REPORT_PARASITICS) parasitics"

# Report slack
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
puts [format "figure %s %s setup_wns_ps %.1f" $corner $mode [sta::time_sta_ui $setup]]
puts [format "figure %s %s setup_tns_ps %.1f" $corner $mode [sta::time_sta_ui $setup_tns]]
puts [format "figure %s %s setup_failing %d" $corner $mode $setup_count]
puts [format "figure %s %s hold_wns_ps %.1f" $corner $mode [sta::time_sta_ui $hold]]
puts [format "figure %s %s hold_tns_ps %.1f" $corner $mode [sta::time_sta_ui $hold_tns]]
puts [format "figure %s %s hold_failing %d" $corner $mode $hold_count]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
if {$mode ne "func"} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks scan_clk] -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || $value < -1e6} continue
    set total [expr {$total + $value}]
    incr count
  }
  puts [format "figure %s %s scan_clk_registers %d, mean insertion %.1f ps" $corner $mode $count [expr {$total / $count}]]
  exit
}

# Return the latest arrival at a pin, of a rising edge or of either
proc arrival {pin {edges rise}} {
  set latest ""
  foreach edge $edges {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
    if {$path eq "NULL" || $path eq ""} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  return $latest
}

# Summarize a list of arrivals
proc spread {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $values]}]]
}

# Measure core_clk from its pin to every register and SRAM clock pin
# Clock gates are branch points of the tree, not sinks, so they are left out.
set sinks {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock"] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { dict set sinks [get_full_name $pin] $pin }
}
foreach pin [get_pins -quiet */clk] { dict set sinks [get_full_name $pin] $pin }
set clock_start [arrival [sta::get_port_pin [get_ports core_clk]]]
puts [format "figure %s core_clk_port_arrival_ps %.1f" $corner $clock_start]
set late {}
set sram_late {}
set missing 0
dict for {name pin} $sinks {
  set value [arrival $pin]
  if {$value eq ""} { incr missing; continue }
  set value [expr {$value - $clock_start}]
  lappend late $value
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend sram_late $value }
}
if {$missing} { error "stage_report: $missing core_clk sinks have no clock arrival" }
lassign [spread $late] low high mean
puts [format "figure %s core_clk_sinks %d" $corner [llength $late]]
puts [format "figure %s core_clk_insertion_min_ps %.1f" $corner $low]
puts [format "figure %s core_clk_insertion_max_ps %.1f" $corner $high]
puts [format "figure %s core_clk_insertion_mean_ps %.1f" $corner $mean]
puts [format "figure %s core_clk_skew_ps %.1f" $corner [expr {$high - $low}]]
if {[llength $sram_late]} {
  lassign [spread $sram_late] low high mean
  puts [format "figure %s core_clk_sram_pins %d, insertion %.1f to %.1f ps" $corner [llength $sram_late] $low $high]
}

# Measure each lane at its capture flops
foreach lane {i q} {
  set clock_port [sta::get_port_pin [get_ports lclk_$lane]]
  set clock_start [arrival $clock_port]
  set insertions {}
  set worst_mismatch 0.0
  foreach inst [[$block findGroup lane_${lane}_capture] getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} continue
    set name [$inst getName]
    set clock_pin [get_pins "$name/CLK"]
    set insertion [expr {[arrival $clock_pin] - $clock_start}]
    lappend insertions $insertion
    set data_port [lindex [get_fanin -to [get_pins "$name/D"] -startpoints_only -flat] 0]
    set data [expr {[arrival [get_pins "$name/D"] {rise fall}] - [arrival $data_port {rise fall}]}]
    set mismatch [expr {$data - $insertion}]
    if {abs($mismatch) > abs($worst_mismatch)} { set worst_mismatch $mismatch }
    puts [format "lane %s %s %s insertion %.1f data %.1f mismatch %.1f" $lane $corner [get_full_name $data_port] \
      $insertion $data $mismatch]
  }
  lassign [spread $insertions] low high mean
  set registers {}
  foreach pin [all_registers -clock [get_clocks lclk_$lane] -clock_pins] {
    lappend registers [expr {[arrival $pin] - $clock_start}]
  }
  lassign [spread $registers] register_low register_high register_mean
  puts [format "figure %s lane_%s_registers %d, %.1f to %.1f ps, mean %.1f ps, capture flops %.1f ps from the mean" \
    $corner $lane [llength $registers] $register_low $register_high $register_mean [expr {$mean - $register_mean}]]
  puts [format "figure %s lane_%s_insertion_max_ps %.1f" $corner $lane $high]
  puts [format "figure %s lane_%s_spread_ps %.1f" $corner $lane [expr {$high - $low}]]
  puts [format "figure %s lane_%s_mismatch_worst_ps %.1f" $corner $lane $worst_mismatch]
}

# Count cells and the SLVT share
# Fill and decap cells are left out, and tap cells are counted.
set cells 0
set slvt 0
set kinds {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
  incr cells
  if {[string match *_SL $master]} { incr slvt }
  foreach {kind pattern} {clock_buffers clkbuf_* hold_buffers hold* repair_buffers rebuffer*} {
    if {[string match $pattern [$inst getName]]} { dict incr kinds $kind }
  }
}
puts [format "figure %s cells %d" $corner $cells]
puts [format "figure %s slvt_pct %.1f" $corner [expr {100.0 * $slvt / $cells}]]
dict for {kind count} $kinds { puts "figure $corner $kind $count" }
