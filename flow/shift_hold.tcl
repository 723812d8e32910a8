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
estimate_parasitics -placement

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
set chain_master [$db findMaster BUFx2_ASAP7_75t_L]
set core_arrival [mean_arrival [dict get $domain_pins core_clk]]
puts "shift_hold: core_clk registers at [format %.1f $core_arrival] ps in shift"
foreach clock {lclk_i lclk_q hclk} {
  set mux [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
  set pin [scan_clock_pin $mux]
  set before [mean_arrival [dict get $domain_pins $clock]]
  set arrival $before
  set stages 0
  lassign [$mux getLocation] x y
  set core [$block getCoreArea]
  set step_x [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? 1 : -1}]
  set step_y [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? 1 : -1}]
  while {$core_arrival - $arrival > 12.0 && $stages < 40} {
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
    set arrival [mean_arrival [dict get $domain_pins $clock]]
  }
  puts "shift_hold: $clock registers at [format %.1f $before] ps, [format %.1f $arrival] ps after $stages delay buffers"
}
global_connect
detailed_placement
estimate_parasitics -placement

# Repair hold in shift
report_worst_slack -min -digits 1
report_tns -min -digits 1
source $::env(CMSRX_FLOW)/scan_hold.tcl
hold_scan_inputs_off
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_scan_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

write_db $::env(RESULTS_DIR)/$::env(SHIFT_OUTPUT_ODB)
puts "shift_hold: wrote $::env(RESULTS_DIR)/$::env(SHIFT_OUTPUT_ODB)"
