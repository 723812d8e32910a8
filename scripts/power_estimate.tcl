# Power estimate of a stage database

# The estimate takes the activity of a sign-off run (its activity.tcl) at the
# pins that keep their names from build to build: ports, register outputs,
# clock gates and macros. Combinational logic gets its activity propagated
# from those, and each gated clock branch that of its gate's output. A
# synthesized cell's name (_12345_) can name another cell in a new build, so
# no other pin is annotated. The macros' allowance of the specification is
# added per instance.
set platform $::env(PLATFORM_DIR)
set odb $::env(ESTIMATE_ODB)
set sdc $::env(ESTIMATE_SDC)
set activity_file $::env(ESTIMATE_ACTIVITY)
set parasitics $::env(ESTIMATE_PARASITICS)
set limits $::env(ESTIMATE_LIMITS)
foreach path [list $odb $sdc $activity_file $limits] {
  if {![file exists $path]} { error "power_estimate: $path not found" }
}

# Read the typical libraries and the design
suppress_message STA 1212
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*]
    if {[llength $found] != 1} { error "power_estimate: no single TT library for $group $flavour" }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Annotate the parasitics
switch $parasitics {
  placement {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
  }
  default {
    if {![file exists $parasitics]} { error "power_estimate: $parasitics not found" }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
    read_spef $parasitics
    sta::set_path_divider /
  }
}
puts "power_estimate: [file tail $odb] with $parasitics parasitics"

# Read the sign-off run's activity
namespace eval ::so {}
set count 0
set file [open $activity_file]
while {[gets $file line] >= 0} {
  if {![string match {set "::so::activity(*} $line]} continue
  eval $line
  incr count
}
close $file
if {$count == 0} { error "power_estimate: no activity in $activity_file" }
puts "power_estimate: $count pins of activity read"

proc activity_of {pin} {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} { return $::so::activity($name) }
  return {}
}

# Annotate ports, register outputs and macro pins
set annotated 0
set missing 0
foreach port [get_ports *] {
  set value [activity_of $port]
  if {$value ne {}} {
    sta::set_power_input_port_activity $port {*}$value
    incr annotated
  }
}
set gates {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[string match ICG* $cell]} {
    lappend gates $inst
    continue
  }
  set macro [string match fakeram* $cell]
  set register [expr {[string match *DFF* $cell] || [string match SDF* $cell]}]
  if {!$macro && !$register} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set value [activity_of $pin]
    if {$value eq {}} {
      incr missing
      continue
    }
    sta::set_power_pin_activity $pin {*}$value
    incr annotated
  }
}

# Give each gated branch its gate's activity
# A gate whose name is new takes the activity of its macro's ce_in, or of a
# register pin on its enable net, sampled once a core_clk cycle. Buffers and
# inverters below it take the same.
set period [sta::time_ui_sta [get_property [get_clocks core_clk] period]]
set branch_pins 0
foreach gate $gates {
  set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  if {[get_nets -quiet -of_objects $output] eq ""} continue
  set value [activity_of $output]
  if {$value eq {}} {
    set enable {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set macro [get_cells -of_objects $load]
      if {[string match fakeram* [get_property $macro ref_name]]} {
        set enable [activity_of [get_pins -of_objects $macro -filter "lib_pin_name == ce_in"]]
      }
    }
    set enable_net [get_nets -quiet -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]]
    if {$enable eq {} && $enable_net ne ""} {
      foreach pin [get_pins -quiet -of_objects $enable_net] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![regexp {^(ICG|SDF|DFF)} $cell]} continue
        set enable [activity_of $pin]
        if {$enable ne {}} break
      }
    }
    if {$enable eq {}} {
      incr missing
      continue
    }
    set share [lindex $enable 1]
    set value [list [expr {2.0 * $share / $period}] [expr {$share / 2.0}]]
  }
  set pending [list $output]
  while {[llength $pending]} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    sta::set_power_pin_activity $pin {*}$value
    incr branch_pins
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      sta::set_power_pin_activity $load {*}$value
      set cell [get_property [get_cells -of_objects $load] ref_name]
      if {[regexp {^(BUF|INV|CKINV)} $cell]} {
        lappend pending [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      }
    }
  }
}
puts "power_estimate: $annotated pins annotated, $branch_pins on gated branches, $missing without activity"
if {$missing} { error "power_estimate: $missing registers, macro outputs or clock gates have no activity" }

# Add the macros' allowance
set allowance 0.0
set file [open $limits]
set table [read $file]
close $file
set macros 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![string match fakeram* $cell]} continue
  if {![regexp "macro_mw\\.$cell\\s*=\\s*(\[0-9.\]+)" $table -> milliwatts]} {
    error "power_estimate: no allowance for $cell in $limits"
  }
  set allowance [expr {$allowance + $milliwatts}]
  incr macros
}

# Report by group
report_power -digits 3
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] internal switching leakage total
puts [format "figure estimate_cells_and_macros_mw %.2f" [expr {$total * 1e3}]]
puts [format "figure estimate_internal_mw %.2f" [expr {$internal * 1e3}]]
puts [format "figure estimate_switching_mw %.2f" [expr {$switching * 1e3}]]
puts [format "figure estimate_leakage_mw %.2f" [expr {$leakage * 1e3}]]
puts [format "figure estimate_allowance_mw %.2f (%d macros)" $allowance $macros]
puts [format "figure estimate_power_mw %.2f" [expr {$total * 1e3 + $allowance}]]
