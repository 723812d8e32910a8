# Core utilization of a cmsrx database

set target 53.0
set tolerance 1.5

proc finish {passed text} {
  puts "utilization: [expr {$passed ? "PASS" : "FAIL"}], $text"
  exit [expr {$passed ? 0 : 1}]
}

# Read the database
if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  finish 0 "no database in CHECK_ODB"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { finish 0 "$::env(CHECK_ODB) holds no block" }
set units [$block getDbUnitsPerMicron]
puts "utilization: reading $::env(CHECK_ODB)"

# Add up the instances by kind
# Fill and decap cells are left out, so that a filled layout reads as placed.
set area {cells 0.0 taps 0.0 macros 0.0}
set count {cells 0 taps 0 macros 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  switch -glob -- $type {
    BLOCK* { set kind macros }
    CORE_WELLTAP - ENDCAP* { set kind taps }
    CORE_SPACER - CORE_ANTENNACELL { continue }
    CORE* {
      if {[string match DECAP* [$master getName]]} continue
      set kind cells
    }
    default { finish 0 "[$inst getName] has a master of type $type" }
  }
  dict set area $kind [expr {[dict get $area $kind] + $size}]
  dict incr count $kind
}
dict for {kind total} $area {
  puts [format "  %-6s %6d instances %9.1f um2" $kind [dict get $count $kind] $total]
}
if {[dict get $count macros] != 10} { finish 0 "[dict get $count macros] macros, not 10" }

# Compare with the core area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0} { finish 0 "the core area is empty" }
# Judge cells and macros over the core, the architecture's measure
set used [expr {[dict get $area cells] + [dict get $area macros]}]
set share [expr {100.0 * $used / $core_area}]
puts [format "  core   %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($units)}] \
  [expr {[$core dy] / double($units)}] $core_area]
puts [format "  with taps %.2f%%" [expr {100.0 * ($used + [dict get $area taps]) / $core_area}]]
finish [expr {abs($share - $target) <= $tolerance}] \
  [format "cells and macros %.2f%% of the core (%.0f%% within %.1f)" $share $target $tolerance]
