# Shift-mode clock balance and hold repair

# In shift every domain runs on scan_clk through its own clock mux, so a
# register of a shallow tree launches into a deep one about as early as its
# functional tree is shallower. The lane and bus muxes therefore take scan_clk
# through a delay chain that brings their domains to the core's mean arrival,
# and hold is then repaired against the shift constraints with the same
# margin as in func. The functional paths never see the chains, because
# test_mode holds each mux on its functional clock.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SHIFT_INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(CMSRX_SHIFT_SDC)
source $::env(CMSRX_FLOW)/shift_mode.tcl
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
set after_routing [expr {[info exists ::env(SHIFT_STAGE)] && $::env(SHIFT_STAGE) eq "grt"}]
if {$after_routing} {
  source $::env(CMSRX_FLOW)/global_route.tcl
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set db [ord::get_db]

# Read each domain's flops from the chain report
set domain_flops {}
set chains [open $::env(CMSRX_SCAN_REPORT)]
while {[gets $chains line] >= 0} {
  if {[regexp {^chain \d+ (\S+) \d+$} $line -> clock]} continue
  if {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend domain_flops $clock $name
  } elseif {[string trim $line] ne ""} {
    error "shift_hold: unread line in $::env(CMSRX_SCAN_REPORT): $line"
  }
}
close $chains
foreach clock {core_clk lclk_i lclk_q hclk} {
  if {![dict exists $domain_flops $clock]} { error "shift_hold: no $clock chain in $::env(CMSRX_SCAN_REPORT)" }
}

# Find each domain's clock pins
set flop_domain {}
dict for {clock names} $domain_flops {
  foreach name $names { dict set flop_domain $name $clock }
}
set domain_pins {}
foreach cell [all_registers -cells] {
  set name [[sta::sta_to_db_inst $cell] getName]
  if {![dict exists $flop_domain $name]} continue
  dict lappend domain_pins [dict get $flop_domain $name] [sta::find_pin "[get_full_name $cell]/CLK"]
}

# Return the mean clock arrival of a list of pins, in ps
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# Return the latest rising arrival at an instance's pin, in ps
proc pin_arrival {inst pin} {
  set found [sta::find_pin "[$inst getName]/$pin"]
  if {$found eq "" || $found eq "NULL"} { error "shift_hold: no pin [$inst getName]/$pin" }
  return [get_property $found arrival_max_rise]
}

# Find the mux pin that takes scan_clk, through at most four cells
proc reaches_scan_clock {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_clk"} { return 1 }
  }
  if {$depth == 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [reaches_scan_clock [$input getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc scan_clock_pin {mux} {
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches_scan_clock [$iterm getNet] 4]} { return $iterm }
  }
  error "shift_hold: [$mux getName] takes no scan_clk"
}

# Delay scan_clk into each shallower domain
# Each domain's tree is measured from its mux output, where the estimate
# matches extraction well, and the chain from the scan clock gate's output
# to the mux input is built up to the difference with the core's tree. The
# long nets from the scan clock gate to the muxes are left out of the
# balance, because their estimate was up to 190 ps off the extracted delay.
if {!$after_routing} {
  set chain_master [$db findMaster BUFx2_ASAP7_75t_L]
  set core_mux [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
  set core_tree [expr {[mean_arrival [dict get $domain_pins core_clk]] - [pin_arrival $core_mux Y]}]
  puts "shift_hold: core_clk registers [format %.1f $core_tree] ps after their mux"
  foreach clock {lclk_i lclk_q hclk} {
    set mux [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
    set pin [scan_clock_pin $mux]
    set gate "NULL"
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set gate $iterm }
    }
    set tree [expr {[mean_arrival [dict get $domain_pins $clock]] - [pin_arrival $mux Y]}]
    set target [expr {$core_tree - $tree}]
    set chain 0.0
    set stages 0
    lassign [$mux getLocation] x y
    set core [$block getCoreArea]
    set step_x [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? 1 : -1}]
    set step_y [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? 1 : -1}]
    while {$target - $chain > 10.0 && $stages < 40} {
      set buffer [odb::dbInst_create $block $chain_master ${clock}_scan_delay_$stages]
      set net [odb::dbNet_create $block ${clock}_scan_delayed_$stages]
      $net setSigType CLOCK
      set input [$pin getNet]
      $pin disconnect
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      $pin connect $net
      $buffer setLocation [expr {$x + $step_x * ($stages % 8 + 2) * [$chain_master getWidth]}] \
        [expr {$y + $step_y * ($stages / 8 + 1) * [$chain_master getHeight]}]
      $buffer setPlacementStatus PLACED
      incr stages
      estimate_parasitics -placement
      set chain [expr {[pin_arrival $mux [[$pin getMTerm] getName]] - [pin_arrival [$gate getInst] [[$gate getMTerm] getName]]}]
    }
    puts "shift_hold: $clock registers [format %.1f $tree] ps after their mux, [format %.1f $chain] ps of\
      delay in $stages buffers ahead of it, [format %.1f $target] ps wanted"
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Widen the scan ports' hold budget by 60 ps in the flow
# The ports count from the mean scan_clk arrival, which the flow estimated
# up to 100 ps away from the extracted one relative to some domains.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -min -60 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -min -60 [get_ports {scan_out[*]}]

# Repair hold in shift
# After global routing, the touched nets are routed again incrementally.
report_worst_slack -min -digits 1
report_tns -min -digits 1
if {$after_routing} { global_route -start_incremental }
source $::env(CMSRX_FLOW)/scan_hold.tcl

# Hold repair only adds buffers, so the output port buffers' do-not-touch
# mark is lifted while it runs. The lane delay buffers and the spare cells
# keep theirs.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![string match lane_*_delay_* [$inst getName]] && ![string match spare_* [$inst getName]]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
hold_scan_inputs_off
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_scan_hold
foreach inst $held { $inst setDoNotTouch 1 }
detailed_placement
check_placement -verbose
if {$after_routing} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_shift_hold.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

write_db $::env(RESULTS_DIR)/$::env(SHIFT_OUTPUT_ODB)
puts "shift_hold: wrote $::env(RESULTS_DIR)/$::env(SHIFT_OUTPUT_ODB)"
