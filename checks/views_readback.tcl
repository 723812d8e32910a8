# Readback of the cmsrx hand-off views

# The views' setup, hold and output arcs are set from the flat netlist's own
# timing, so port paths of the two agree to rounding.
set tolerance_ps 0.5
set misses 0

proc finish {passed text} {
  puts "views_readback: [expr {$passed ? "PASS" : "FAIL"}], $text"
  exit [expr {$passed ? 0 : 1}]
}

proc check {condition text} {
  set passed [uplevel 1 [list expr $condition]]
  puts "  [expr {$passed ? "ok  " : "MISS"}] $text"
  if {!$passed} { incr ::misses }
}

proc require_file {path} {
  if {![file isfile $path]} { finish 0 "$path is missing" }
  return $path
}

# Read a whole file
proc slurp {path} {
  set file [open [require_file $path]]
  set text [read $file]
  close $file
  return $text
}

foreach name {VIEWS_CHECK_PHASE VIEWS_CHECK_CORNER VIEWS_CHECK_DIR VIEWS_CHECK_WORK FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { finish 0 "$name is not set" }
}
set phase $::env(VIEWS_CHECK_PHASE)
set corner $::env(VIEWS_CHECK_CORNER)
set views $::env(VIEWS_CHECK_DIR)
set work $::env(VIEWS_CHECK_WORK)
if {$phase ni {flat model}} { finish 0 "phase $phase is neither flat nor model" }
if {$corner ni {SS FF}} { finish 0 "corner $corner is neither SS nor FF" }
set platform $::env(FLOW_HOME)/platforms/asap7
set flat_figures $work/flat_$corner.txt
set top_verilog $work/top.v
set top_sdc $work/top_$corner.sdc
file mkdir $work

# Worst slack of a port's paths of one kind, with the clock at the register
# and whether a set_max_delay bounds it. Inputs have setup and hold paths,
# outputs max and min paths. A port with no constrained path of that kind
# gives "none". An input's path that a set_max_delay ends at an unclocked
# inner pin has no arc in a timing view, so it is left out and listed.
proc port_path {port kind} {
  set side [expr {$kind in {setup max} ? "max" : "min"}]
  set end_option [expr {$kind in {setup hold} ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $end_option $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    if {$kind in {setup hold} && [$end target_clk] eq "NULL"} {
      lappend ::inner_ends "[get_full_name $port] to [get_full_name [$end pin]]"
      continue
    }
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} continue
    if {$worst ne "" && $slack >= [lindex $worst 0]} continue
    set clock [get_property $end [expr {$kind in {setup hold} ? "endpoint_clock" : "startpoint_clock"}]]
    set worst [list [format %.2f $slack] [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}] \
      [expr {[$end is_path_delay] ? "bound" : "clocked"}]]
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

# The path kinds of a port by direction
proc path_kinds {direction} {
  return [expr {$direction eq "input" ? {setup hold} : {max min}}]
}

# Rebuild a written SDC for the wrapper, with what names only ports and clocks
# A port's own delays, loads, clocks, case analysis and the global derates
# carry over, and exceptions keep only their ports. Derates of library
# cells are dropped, since the wrapper holds none. Any other command is
# refused.
namespace eval wrapper_sdc {
  variable commands {}
  variable keep {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_load
                 set_input_delay set_output_delay set_input_transition set_timing_derate}
  variable exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path}
  variable dropped {current_design}

  proc object_list {kind names} {
    set objects {}
    foreach name $names { lappend objects [list @$kind $name] }
    return $objects
  }

  # Return the objects that an argument names, or "" for a plain value
  proc objects {argument} {
    if {[llength $argument] == 2 && [string match @* [lindex $argument 0]]} { return [list $argument] }
    if {[llength $argument] == 0} { return "" }
    if {[llength $argument] == 1 && [lindex $argument 0] eq $argument} { return "" }
    set found {}
    foreach element $argument {
      set inner [objects $element]
      if {$inner eq ""} { return "" }
      lappend found {*}$inner
    }
    return $found
  }

  proc render {objects} {
    set groups {}
    foreach object $objects {
      lassign $object kind name
      dict lappend groups $kind $name
    }
    set parts {}
    dict for {kind names} $groups {
      switch $kind {
        @port { lappend parts "\[get_ports [list $names]\]" }
        @clock { lappend parts "\[get_clocks [list $names]\]" }
        default { error "cannot render $kind" }
      }
    }
    if {[llength $parts] == 1} { return [lindex $parts 0] }
    return "\[list [join $parts]\]"
  }

  proc record {command args} {
    variable commands
    lappend commands [list $command $args]
  }

  proc parse {path} {
    variable commands
    variable keep
    variable exceptions
    variable dropped
    set commands {}
    set reader [interp create -safe]
    $reader alias get_ports [namespace current]::object_list port
    $reader alias get_clocks [namespace current]::object_list clock
    $reader alias get_cells [namespace current]::object_list cell
    $reader alias get_pins [namespace current]::object_list pin
    $reader alias get_nets [namespace current]::object_list net
    $reader alias get_lib_cells [namespace current]::object_list lib_cell
    foreach command [concat $keep $exceptions $dropped] {
      $reader alias $command [namespace current]::record $command
    }
    foreach command [$reader eval {info commands}] {
      if {$command ni [concat $keep $exceptions $dropped list get_ports get_clocks get_cells get_pins get_nets get_lib_cells]} {
        $reader hide $command
      }
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {[catch {$reader eval $text} message]} {
      interp delete $reader
      error "unparsed command in $path: $message"
    }
    interp delete $reader

    set lines {}
    foreach entry $commands {
      lassign $entry command arguments
      if {$command in $dropped} continue
      set words [list $command]
      set has_port 0
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        set objects [objects $argument]
        if {$objects eq ""} {
          lappend words [list $argument]
          continue
        }
        set outside {}
        foreach object $objects {
          if {[lindex $object 0] in {@port @clock}} {
            lappend outside $object
            if {[lindex $object 0] eq "@port"} { set has_port 1 }
          }
        }
        if {[llength $outside] == [llength $objects]} {
          lappend words [render $objects]
          continue
        }
        if {$command eq "set_timing_derate" && [lsort -unique [lmap object $objects { lindex $object 0 }]] eq "@lib_cell"} {
          set words {}
          break
        }
        if {$command ni $exceptions} {
          error "$command names inner objects and cannot be carried to the wrapper"
        }
        # Drop the inner end of an exception, with its option word
        set option [lindex $words end]
        if {[llength $outside] == 0} {
          if {$option in {-from -to -through}} { set words [lrange $words 0 end-1] }
        } else {
          lappend words [render $outside]
        }
      }
      if {![llength $words]} continue
      if {$command in $exceptions} {
        if {!$has_port} continue
        if {[lsearch -exact $words -from] < 0 && [lsearch -exact $words -to] < 0} continue
      }
      lappend lines [join $words]
    }
    return $lines
  }
}

# Read the ports of the flat netlist, as {name direction} in file order
proc netlist_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set type [string tolower [$bterm getIoType]]
    lappend ports [list [$bterm getName] $type]
  }
  return $ports
}

# Write a wrapper that instantiates cmsrx, with the same ports
proc write_wrapper {ports path} {
  set buses {}
  foreach entry $ports {
    lassign $entry name direction
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base [list $bit $direction]
    } else {
      dict set buses $name scalar $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {base info} $buses {
    if {[lindex $info 0] eq "scalar"} {
      lappend declarations "  [lindex $info 1] $base;"
    } else {
      set bits [lsort -integer [lmap entry $info { lindex $entry 0 }]]
      set directions [lsort -unique [lmap entry $info { lindex $entry 1 }]]
      if {[llength $directions] != 1} { error "bus $base has bits of both directions" }
      if {[lindex $bits end] - [lindex $bits 0] + 1 != [llength $bits]} { error "bus $base has gaps" }
      lappend declarations "  $directions \[[lindex $bits end]:[lindex $bits 0]\] $base;"
    }
    lappend connections "    .$base\($base\)"
  }
  set file [open $path w]
  puts $file "module cmsrx_views_top ([join [dict keys $buses] {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  cmsrx u_cmsrx (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
}

if {$phase eq "flat"} {
  file delete $flat_figures $top_sdc
  set netlist [require_file $views/cmsrx.v]
  set spef [require_file $views/cmsrx_$corner.spef]
  set model_sdc [require_file $views/cmsrx_func_model.sdc]

  # Read the corner's libraries and the cells' LEFs
  set lib_dir $platform/lib/NLDM
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    foreach flavour {LVT RVT SLVT} {
      read_liberty [require_file $lib_dir/asap7sc7p5t_[format $family $flavour $corner]]
    }
  }
  read_liberty [require_file $lib_dir/fakeram_256x64.lib]
  read_liberty [require_file $lib_dir/fakeram7_128x64.lib]
  read_lef -tech [require_file $platform/lef/asap7_tech_1x_201209.lef]
  foreach name {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
                fakeram_256x64.lef fakeram7_128x64.lef} {
    read_lef -library [require_file $platform/lef/$name]
  }
  puts "views_readback: $corner libraries and cell LEFs read"

  # Read the netlist and its parasitics
  read_verilog $netlist
  if {[catch {link_design cmsrx} message]} { finish 0 "cmsrx.v does not link: $message" }
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set expected {}
  set listed {unannotated {} partial {}}
  set loads {}
  foreach line [split $annotation "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set expected $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set expected $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend listed $section $name
    } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
      dict lappend loads [lindex [dict get $listed partial] end] $load
    } else {
      finish 0 "unparsed line in the annotation report: $line"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $expected $section] || [dict get $expected $section] != [llength [dict get $listed $section]]} {
      finish 0 "the annotation report lacks its $section drivers: $annotation"
    }
  }

  # A driver with no load, such as an unread input or a dummy load of the
  # clock tree, has no parasitics to annotate
  set block [ord::get_db_block]
  set loadless 0
  set unannotated {}
  foreach name [dict get $listed unannotated] {
    set driver [get_ports -quiet $name]
    if {$driver ne ""} { set driver [sta::get_port_pin $driver] } else { set driver [get_pins -quiet $name] }
    set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
    set fanout [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$driver ne "" && $fanout == 0} {
      incr loadless
    } else {
      lappend unannotated $name
    }
  }
  set partial {}
  dict for {driver pins} $loads { lappend partial "$driver ([join $pins {, }])" }
  check {![llength $unannotated] && ![llength $partial]} \
    "SPEF annotates every driver with a load ($loadless have none; unannotated: [join [lrange $unannotated 0 9]];\
    partly: [join [lrange $partial 0 4] {; }])"
  puts "views_readback: read cmsrx.v and cmsrx_$corner.spef"

  # Read the functional constraints against the clock pins
  set ::clock_tree_built 0
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  # Write the wrapper and its constraints
  set ports [netlist_ports $block]
  write_wrapper $ports $top_verilog
  write_sdc -no_timestamp $work/flat_$corner.sdc
  if {[catch {wrapper_sdc::parse $work/flat_$corner.sdc} lines]} { finish 0 $lines }
  set file [open $top_sdc w]
  puts $file [join $lines "\n"]
  close $file
  puts "views_readback: wrote $top_verilog and $top_sdc ([llength $lines] commands)"

  # Time every port on the flat netlist
  set file [open $flat_figures w]
  set timed 0
  set ::inner_ends {}
  foreach entry $ports {
    lassign $entry name direction
    puts $file "port $name $direction"
    foreach kind [path_kinds $direction] {
      set path [port_path [get_ports $name] $kind]
      puts $file "path $name $kind $path"
      if {$path ne "none"} { incr timed }
    }
  }
  close $file
  puts "views_readback: timed [llength $ports] ports, $timed port paths"
  set inner [lsort -unique $::inner_ends]
  puts "views_readback: [llength $inner] bounded input paths end at an unclocked inner pin and are left out\
    ([join [lrange $inner 0 3] {, }][expr {[llength $inner] > 4 ? ", ..." : ""}])"
  if {$misses} { finish 0 "$misses misses in the flat run of $corner" }
  finish 1 "flat run of $corner written to $flat_figures"
}

set lef [require_file $views/cmsrx.lef]
set liberty [require_file $views/cmsrx_$corner.lib]
set liberty_min [require_file $views/cmsrx_${corner}_min.lib]
require_file $top_verilog
require_file $top_sdc
foreach name {VIEWS_CHECK_PIN_ORDER VIEWS_CHECK_OUTLINE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { finish 0 "$name is not set" }
}

# Read the flat run's ports and paths
set design_ports {}
set flat_paths {}
foreach line [split [slurp $flat_figures] "\n"] {
  if {$line eq ""} continue
  if {[regexp {^port (\S+) (input|output)$} $line -> name direction]} {
    dict set design_ports $name $direction
  } elseif {[regexp {^path (\S+) (setup|hold|max|min) (none|(-?[0-9.]+) (\S+) (clocked|bound))$} $line -> name kind value slack clock bound]} {
    dict set flat_paths [list $name $kind] [expr {$value eq "none" ? "none" : [list $slack $clock $bound]}]
  } else {
    finish 0 "unparsed line in $flat_figures: $line"
  }
}
if {![dict size $design_ports]} { finish 0 "$flat_figures lists no port" }
puts "views_readback: flat run of $corner lists [dict size $design_ports] ports"

# Read the outline
set outline_file $::env(VIEWS_CHECK_OUTLINE)
foreach line [split [slurp $outline_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^export (DIE_AREA|CORE_AREA) = ([0-9. ]+)$} $line -> name box] && [llength $box] == 4} {
    set area($name) $box
  } else {
    finish 0 "unparsed line in $outline_file: $line"
  }
}
if {![info exists area(DIE_AREA)] || ![info exists area(CORE_AREA)]} { finish 0 "$outline_file lacks DIE_AREA or CORE_AREA" }
lassign $area(DIE_AREA) die_x0 die_y0 die_x1 die_y1

# Read the pin order
set pin_edge {}
set edge ""
foreach line [split [slurp $::env(VIEWS_CHECK_PIN_ORDER)] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^edge (west|east|north|south) \S+$} $line -> edge]} continue
  if {$edge ne "" && [regexp {^(\S+)( centre)?$} $line -> name]} {
    dict set pin_edge $name $edge
  } else {
    finish 0 "unparsed line in $::env(VIEWS_CHECK_PIN_ORDER): $line"
  }
}

# Read the abstract
read_lef -tech [require_file $platform/lef/asap7_tech_1x_201209.lef]
read_lef -library $lef
set master [[ord::get_db] findMaster cmsrx]
if {$master eq "NULL"} { finish 0 "cmsrx.lef has no macro cmsrx" }
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
puts "views_readback: cmsrx.lef read, [format "%.3f x %.3f" $width $height] um"
check {[$master getType] eq "BLOCK"} "macro class is BLOCK ([$master getType])"
check {abs($width - ($die_x1 - $die_x0)) < 0.001 && abs($height - ($die_y1 - $die_y0)) < 0.001} \
  "size equals the die, [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}] um"

# Check each LEF pin against the ports, the pin order and the edges
set edge_layer {west M4 east M4 north M5 south M5}
set lef_signals {}
set supplies {}
set misplaced {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend boxes [list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
  }
  if {$type in {POWER GROUND}} {
    dict set supplies $name [list $type $boxes]
    continue
  }
  dict set lef_signals $name [string tolower [$mterm getIoType]]
  if {![dict exists $pin_edge $name]} {
    lappend misplaced "$name (not in the pin order)"
    continue
  }
  set edge [dict get $pin_edge $name]
  set on_edge [llength $boxes]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set touches [switch $edge {
      west { expr {abs($x0) < 0.001} }
      east { expr {abs($x1 - $width) < 0.001} }
      north { expr {abs($y1 - $height) < 0.001} }
      south { expr {abs($y0) < 0.001} }
    }]
    if {$layer ne [dict get $edge_layer $edge] || !$touches} { set on_edge 0 }
  }
  if {!$on_edge} { lappend misplaced "$name (wanted on the $edge edge on [dict get $edge_layer $edge]: $boxes)" }
}
set missing {}
set wrong_direction {}
dict for {name direction} $design_ports {
  if {![dict exists $lef_signals $name]} {
    lappend missing $name
  } elseif {[dict get $lef_signals $name] ne $direction} {
    lappend wrong_direction "$name ([dict get $lef_signals $name], not $direction)"
  }
}
set extra [lmap name [dict keys $lef_signals] { expr {[dict exists $design_ports $name] ? [continue] : $name} }]
check {![llength $missing]} "every port has a LEF pin ([dict size $lef_signals] signal pins; missing: [join $missing])"
check {![llength $extra]} "every LEF signal pin is a port (extra: [join $extra])"
check {![llength $wrong_direction]} "LEF pin directions equal the ports' ([join $wrong_direction])"
check {![llength $misplaced]} "each signal pin lies on its edge and layer from the pin order ([llength $misplaced] off: [lrange $misplaced 0 4])"
set unlisted [lmap name [dict keys $pin_edge] { expr {[dict exists $design_ports $name] ? [continue] : $name} }]
check {![llength $unlisted] && [dict size $pin_edge] == [dict size $design_ports]} \
  "the pin order lists exactly the netlist's [dict size $design_ports] ports ([dict size $pin_edge] listed; not ports: [join $unlisted])"

# Check the supply pins
foreach {name type} {VDD POWER VSS GROUND} {
  set straps 0
  set off_layer {}
  if {[dict exists $supplies $name]} {
    lassign [dict get $supplies $name] found boxes
    foreach box $boxes {
      if {[lindex $box 0] eq "M9"} { incr straps } else { lappend off_layer [lindex $box 0] }
    }
    check {$found eq $type} "$name is a $type pin"
  }
  check {$straps > 0 && ![llength $off_layer]} "$name has $straps shapes, all on M9 (others: [lsort -unique $off_layer])"
}
check {[dict size $supplies] == 2} "the supply pins are VDD and VSS alone ([dict keys $supplies])"

# Check that the routing layers are closed over the core
set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  set name [$layer getName]
  set shape [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
  if {[dict exists $covered $name]} {
    lassign [dict get $covered $name] x0 y0 x1 y1
    lassign $shape a0 b0 a1 b1
    set shape [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
  }
  dict set covered $name $shape
}
lassign $area(CORE_AREA) core_x0 core_y0 core_x1 core_y1
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set closed 0
  if {[dict exists $covered $name]} {
    lassign [dict get $covered $name] x0 y0 x1 y1
    set closed [expr {$x0 <= $core_x0 + 0.001 && $y0 <= $core_y0 + 0.001 && $x1 >= $core_x1 - 0.001 && $y1 >= $core_y1 - 0.001}]
  }
  check $closed "$name is obstructed over the core"
}
puts "views_readback: obstructions on [lsort [dict keys $covered]]"

# Read the timing views, for max and min analysis, and check their pins
# Both views must give every port with its direction, and the supplies.
proc liberty_pins {cell} {
  set pins {}
  set supplies {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set pins [get_name $member] [get_property $member direction]
      }
      $members finish
    } elseif {[$port is_pwr_gnd]} {
      dict set supplies [get_name $port] [get_property $port direction]
    } else {
      dict set pins [get_name $port] [get_property $port direction]
    }
  }
  $iterator finish
  return [list $pins $supplies]
}

foreach {path library side} [list $liberty cmsrx_$corner -max $liberty_min cmsrx_${corner}_min -min] {
  set view [file tail $path]
  if {[catch {read_liberty $side $path} message]} { finish 0 "$view does not read: $message" }
  set cell [get_lib_cells -quiet $library/cmsrx]
  if {$cell eq ""} { finish 0 "$view has no cell cmsrx in library $library" }
  lassign [liberty_pins $cell] lib_ports lib_supplies
  set missing {}
  set wrong_direction {}
  dict for {name direction} $design_ports {
    if {![dict exists $lib_ports $name]} {
      lappend missing $name
    } elseif {[dict get $lib_ports $name] ne $direction} {
      lappend wrong_direction "$name ([dict get $lib_ports $name], not $direction)"
    }
  }
  set extra [lmap name [dict keys $lib_ports] { expr {[dict exists $design_ports $name] ? [continue] : $name} }]
  puts "views_readback: $view read ($side), [dict size $lib_ports] pins"
  check {![llength $missing]} "every port has a pin in $view (missing: [join $missing])"
  check {![llength $extra]} "every pin of $view is a port (extra: [join $extra])"
  check {![llength $wrong_direction]} "pin directions of $view equal the ports' ([join $wrong_direction])"
  check {[lsort -stride 2 $lib_supplies] eq {VDD power VSS ground}} "the supply pins of $view are VDD and VSS ($lib_supplies)"
}

# Link the wrapper on the views and read its constraints
read_verilog $top_verilog
if {[catch {link_design cmsrx_views_top} message]} { finish 0 "the wrapper does not link on the views: $message" }
if {[catch {read_sdc $top_sdc} message]} { finish 0 "$top_sdc does not read: $message" }
puts "views_readback: wrapper linked on cmsrx.lef and the $corner timing views"

# Compare each port's worst paths with the flat run
set ::inner_ends {}
# An output that a set_max_delay bounds without clock latency can't be
# compared, because the model's clock-to-output arcs hold the latency. Its
# model path must still exist, on the same clock.
set compared 0
set untimed 0
set bounded_outputs {}
set worst {}
set differences {}
dict for {key flat} $flat_paths {
  lassign $key name kind
  set model [port_path [get_ports $name] $kind]
  if {$flat eq "none" && $model eq "none"} {
    incr untimed
    continue
  }
  if {$flat eq "none" || $model eq "none"} {
    lappend differences "$name $kind: flat $flat, model $model"
    continue
  }
  lassign $flat flat_slack flat_clock flat_bound
  lassign $model model_slack model_clock
  if {$kind in {max min} && $flat_bound eq "bound"} {
    lappend bounded_outputs "$name $kind"
    if {$flat_clock ne $model_clock} { lappend differences "$name $kind: flat on $flat_clock, model on $model_clock" }
    continue
  }
  incr compared
  if {($flat_bound eq "clocked" && $flat_clock ne $model_clock) || abs($model_slack - $flat_slack) > $tolerance_ps} {
    lappend differences "$name $kind: flat $flat_slack ps ($flat_clock), model $model_slack ps ($model_clock)"
  }
  set group [list $flat_clock $kind]
  if {![dict exists $worst $group] || $flat_slack < [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $flat_slack $model_slack $name]
  }
}
puts "views_readback: worst port paths at $corner, flat and model (ps)"
dict for {group values} $worst {
  lassign $group clock kind
  lassign $values flat_slack model_slack name
  puts [format "  %-8s %-6s %9.2f %9.2f  %s" $clock $kind $flat_slack $model_slack $name]
}
foreach difference $differences { puts "  differs: $difference" }
check {![llength $differences]} "$compared port paths agree within $tolerance_ps ps and clock, $untimed untimed in both\
  ([llength $differences] differ)"
if {$compared == 0} { finish 0 "no port path was compared" }
puts "views_readback: [llength $bounded_outputs] output paths bounded without clock latency, present but not compared\
  ([join [lrange $bounded_outputs 0 3] {, }][expr {[llength $bounded_outputs] > 4 ? ", ..." : ""}])"

if {$misses} { finish 0 "$misses misses in the views at $corner" }
finish 1 "views at $corner read back: [dict size $design_ports] ports, $compared port paths within $tolerance_ps ps of the flat run"
