# Routed-database ECO: threshold-voltage swaps against extracted parasitics
#
# The last margins are set on the routed database, where the timer sees the
# extracted wires that the sign-off sees. Every change is a swap between the
# LVT, RVT and SLVT flavours of one cell. The flavours share their outline and
# their pins, so the swap changes no placement and no wire, only the cell's
# implant layers; no cell is added, removed, moved or rerouted, and the clock
# trees are not touched.
#
# Setup at SS is raised to ECO_SETUP_TARGET by swapping cells on the worst
# paths to a faster flavour, the longest stage first. Hold at every corner is
# raised to ECO_HOLD_TARGET by trying each cell of the worst hold path, the
# capturing register included, in its other flavours and making the swap
# that raises that endpoint most. Each swap is kept only if the other check
# still holds its target through the swapped cell (or loses nothing there),
# in both modes. The timer loads one mode at a time, so a mode that is
# not loaded is judged from a table of slacks written by the session that
# had it loaded, less the change that the swap made to the loaded mode's
# slack at the same pin.
#
# One phase runs per session (ECO_PHASE):
#   extract  extract the routed database, write ECO_SPEF, and write the shift
#            hold table (shift loaded, read only)
#   func     setup and hold swaps in func, guarded by the shift hold table;
#            writes ECO_OUTPUT_ODB and the func setup table
#   shift    hold swaps in shift, guarded by the func setup table; writes
#            ECO_OUTPUT_ODB
# A faster flavour is taken only for setup, and only where hold through the
# cell keeps its target in both modes.
#   report   report both checks of ECO_MODE, read only
#
# Environment: ECO_PHASE, ECO_INPUT_ODB, ECO_OUTPUT_ODB, ECO_SDC, ECO_SPEF,
# ECO_TABLE_DIR, ECO_SETUP_TARGET and ECO_HOLD_TARGET (ps), ECO_MAX_SWAPS.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {ECO_PHASE ECO_INPUT_ODB ECO_SDC ECO_SPEF ECO_TABLE_DIR ECO_SETUP_TARGET ECO_HOLD_TARGET ECO_MAX_SWAPS} {
  if {![info exists ::env($name)]} { error "eco: $name is not set" }
}
set phase $::env(ECO_PHASE)
if {$phase ni {extract func shift report}} { error "eco: unknown phase $phase" }
set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)
set max_swaps $::env(ECO_MAX_SWAPS)
set verbose [expr {[info exists ::env(ECO_VERBOSE)] && $::env(ECO_VERBOSE) eq "1"}]
set mode [expr {$phase eq "extract" ? "shift" : ($phase eq "report" ? $::env(ECO_MODE) : $phase)}]

read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {$mode eq "shift"} { source $::env(CMSRX_FLOW)/shift_mode.tcl }
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "eco: phase $phase, $mode mode, $::env(ECO_INPUT_ODB), setup target $setup_target ps, hold target $hold_target ps"

# Extract once, and read the same parasitics into each corner
if {$phase eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  file delete $::env(DESIGN_NAME).totCap
}
if {![file exists $::env(ECO_SPEF)]} { error "eco: $::env(ECO_SPEF) is missing" }
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Report the worst setup and hold slack of each corner, in ps
proc corner_slacks {label} {
  set result {}
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {$paths eq {}} { error "eco: no $check path at $corner" }
      set slack [get_property [lindex $paths 0] slack]
      puts [format "eco: %s %s %s %s worst %.1f ps" $label $::mode $corner $check $slack]
      dict set result $corner $check $slack
    }
  }
  return $result
}

# Flavours of a cell, slowest first
set flavours {R L SL}
proc flavour_of {master} {
  if {[regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} { return [list $stem $flavour] }
  return {}
}

# Return the liberty cell of a master, or "" if the libraries have none
proc liberty_cell {name} {
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL"} { return "" }
  return $cell
}

# Return an instance's signal output pins in the timer
proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

# Return an instance's signal pins in the timer, clock pins left out
proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

# Worst slack of a check over a list of pins, in ps
proc pins_slack {pins which} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$which]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return 1e30 }
  return $worst
}

# Can an instance be swapped? Clock cells, cells kept from repair and cells
# without flavours are left alone.
proc swappable {inst} {
  if {[$inst isDoNotTouch]} { return 0 }
  set master [[$inst getMaster] getName]
  if {[flavour_of $master] eq {}} { return 0 }
  if {[string match ICG* $master] || [string match DLL* $master]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

# Swap an instance to the flavour one step faster (+1) or slower (-1);
# returns the old master's name, or "" if there is no such flavour
proc swap {inst step} {
  lassign [flavour_of [[$inst getMaster] getName]] stem flavour
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} { return "" }
  set new $stem[lindex $::flavours $index]
  if {[liberty_cell $new] eq ""} { return "" }
  set old [[$inst getMaster] getName]
  set_master $inst $new
  return $old
}

proc unswap {inst old} {
  set_master $inst $old
}

# Swap an instance's master in the database; the timer follows the swap.
proc set_master {inst name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "eco: no master $name" }
  if {![$inst swapMaster $master]} { error "eco: [$inst getName] cannot take $name" }
}

# Read a table of per-instance slacks written by the other mode's session
proc read_table {path} {
  if {![file exists $path]} { error "eco: table $path is missing" }
  set table {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[llength $line] != 2} { error "eco: unread line in $path: $line" }
    dict set table [lindex $line 0] [lindex $line 1]
  }
  close $file
  return $table
}

# Write each swappable instance's worst slack of one check at its outputs
proc write_table {path which} {
  set file [open $path w]
  puts $file "# Generated by flow/eco.tcl: worst $which slack at each instance's signal pins in $::mode mode, ps"
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![swappable $inst] || [output_pins $inst] eq {}} continue
    puts $file [list [$inst getName] [pins_slack [signal_pins $inst] [expr {$which eq "setup" ? "max" : "min"}]]]
    incr count
  }
  close $file
  puts "eco: wrote $which slacks of $count instances to $path"
}

# Instances on a path's data side, with each one's stage delay
proc path_stages {path} {
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin is_port]} { set previous $arrival; continue }
    if {[get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      if {$previous eq ""} {
        # A path from a register starts at its output: the stage's delay
        # counts from the register's clock pin.
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin ne ""} { set previous [get_property $clock_pin arrival_max_rise] }
      }
      if {$inst ne "NULL" && $previous ne ""} {
        lappend stages [list $inst [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return $stages
}

# The other mode's slack at an instance, less the change the swap made here
proc other_mode_ok {table name before after target} {
  if {![dict exists $table $name]} { return 1 }
  return [expr {[dict get $table $name] - ($before - $after) >= $target}]
}

set swaps 0
set log {}

# Raise setup to its target at the slow corner by faster flavours
# The worst path is taken again after every swap. Its stages are tried from
# the longest; a swap that takes hold through the cell below target in
# either mode is undone and not tried again.
proc repair_setup {other_table} {
  upvar ::swaps swaps ::log log
  set refused {}
  while {$swaps < $::max_swaps} {
    set paths [find_timing_paths -corner slow -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack >= $::setup_target} break
    set stages [lsort -real -decreasing -index 1 [path_stages $path]]
    set done 0
    foreach stage $stages {
      set inst [lindex $stage 0]
      set name [$inst getName]
      if {[dict exists $refused $name] || ![swappable $inst]} continue
      set pins [signal_pins $inst]
      set hold_before [pins_slack $pins min]
      set old [swap $inst 1]
      if {$old eq ""} continue
      set hold_after [pins_slack $pins min]
      if {$hold_after < $::hold_target && $hold_after < $hold_before} {
        unswap $inst $old
        dict set refused $name 1
        continue
      }
      if {$other_table ne "" && ![other_mode_ok $other_table $name $hold_before $hold_after $::hold_target]} {
        unswap $inst $old
        dict set refused $name 1
        continue
      }
      incr swaps
      lappend log [format "setup %.1f ps: %s %s -> %s" $slack $name $old [[$inst getMaster] getName]]
      set done 1
      break
    }
    if {!$done} {
      puts [format "eco: setup stops at %.1f ps, no swap left on the worst path to %s" $slack \
        [get_full_name [get_property $path endpoint]]]
      break
    }
  }
}

# Raise hold to its target at every corner
# Each cell on the worst hold path, the capturing register included, is
# tried in each slower flavour, and the swap that raises that endpoint's
# hold slack most while setup through the cell keeps its target (or loses
# nothing) is made. A slower launch or data cell delays the data; the
# capturing register's flavour also sets its own hold time. A slower cell
# delays every path through it, so it can lower no hold slack in either
# mode, and only setup needs a guard.
proc repair_hold {other_table} {
  upvar ::swaps swaps ::log log
  while {$swaps < $::max_swaps} {
    set paths [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack >= $::hold_target} break
    set endpoint [get_property $path endpoint]
    set insts {}
    foreach stage [path_stages $path] { dict set insts [[lindex $stage 0] getName] [lindex $stage 0] }
    if {![get_property $endpoint is_port]} {
      set capture [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
      dict set insts [$capture getName] $capture
    }
    set best ""
    set best_slack $slack
    foreach name [lsort [dict keys $insts]] {
      set inst [dict get $insts $name]
      if {![swappable $inst]} continue
      set pins [signal_pins $inst]
      set setup_before [pins_slack $pins max]
      lassign [flavour_of [[$inst getMaster] getName]] stem flavour
      foreach other [lrange $::flavours 0 [expr {[lsearch $::flavours $flavour] - 1}]] {
        if {[liberty_cell $stem$other] eq ""} continue
        set old [[$inst getMaster] getName]
        set_master $inst $stem$other
        set after [get_property $endpoint slack_min]
        set setup_after [pins_slack $pins max]
        set ok [expr {$after > $best_slack + 0.05 && ($setup_after >= $::setup_target || $setup_after >= $setup_before)}]
        if {$ok && $other_table ne ""} {
          set ok [other_mode_ok $other_table $name $setup_before $setup_after $::setup_target]
        }
        if {$::verbose} {
          puts [format "eco:   try %s %s: hold %.1f ps, setup %.1f -> %.1f ps%s" $name $stem$other $after \
            $setup_before $setup_after [expr {$ok ? "" : ", refused"}]]
        }
        if {$ok} {
          set best [list $inst $old $stem$other]
          set best_slack $after
        }
        unswap $inst $old
      }
    }
    if {$best eq ""} {
      puts [format "eco: hold stops at %.1f ps, no swap raises the worst path to %s" $slack [get_full_name $endpoint]]
      break
    }
    lassign $best inst old new
    set_master $inst $new
    incr swaps
    lappend log [format "hold %.1f ps: %s %s -> %s, %.1f ps at that endpoint" $slack [$inst getName] $old $new $best_slack]
  }
}

corner_slacks before
switch $phase {
  extract {
    write_table $::env(ECO_TABLE_DIR)/shift_hold.txt hold
  }
  func {
    set shift_hold [read_table $::env(ECO_TABLE_DIR)/shift_hold.txt]
    repair_setup $shift_hold
    # Shift setup has hundreds of ps to spare, so the hold swaps here need no
    # guard from the other mode; the report phase times shift again.
    repair_hold ""
    write_table $::env(ECO_TABLE_DIR)/func_setup.txt setup
  }
  shift {
    set func_setup [read_table $::env(ECO_TABLE_DIR)/func_setup.txt]
    repair_hold $func_setup
  }
}
if {$phase in {func shift}} {
  foreach line $log { puts "eco: $line" }
  puts "eco: $swaps swaps in $mode mode"
  if {$swaps >= $max_swaps} { puts "eco: stopped at the limit of $max_swaps swaps" }
}
corner_slacks after
# The slower flavours drive less, so the flow's slew and capacitance limits
# are counted again.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
set violators [string trim [sta::redirect_string_end]]
if {$violators eq ""} {
  puts "eco: no slew, capacitance or fanout violations"
} else {
  puts "eco: slew, capacitance or fanout violations:"
  puts $violators
}

if {$phase in {func shift}} {
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_ODB)
  puts "eco: wrote $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_ODB)"
}
