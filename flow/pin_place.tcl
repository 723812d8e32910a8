# Pin placement from the pin-order file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set edge_margin [expr {int(3.0 * $dbu)}]
set pin_length [expr {int(0.2 * $dbu)}]

# Read the pin order
set edges {}
set edge ""
set file [open $::env(CMSRX_PIN_ORDER)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[lindex $line 0] eq "edge"} {
    set edge [lindex $line 1]
    dict set edges $edge {}
    continue
  }
  dict lappend edges $edge $line
}
close $file

# Snap a coordinate to the nearest track of a layer
proc nearest_track {tracks value} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $value) < abs($best - $value)} { set best $track }
  }
  return $best
}

# Place each edge
set placed 0
dict for {edge entries} $edges {
  if {$edge in {west east}} {
    set layer [$tech findLayer M4]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set low [$die yMin]
    set high [$die yMax]
  } else {
    set layer [$tech findLayer M5]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set low [$die xMin]
    set high [$die xMax]
  }
  set width [$layer getWidth]

  # Split the list at the centre pin
  set names {}
  set centre -1
  foreach entry $entries {
    if {[lindex $entry 1] eq "centre"} { set centre [llength $names] }
    lappend names [lindex $entry 0]
  }
  set count [llength $names]
  set span [expr {$high - $low - 2 * $edge_margin}]
  if {$centre < 0} {
    set pitch [expr {double($span) / ($count - 1)}]
    set first [expr {$low + $edge_margin}]
  } else {
    set middle [expr {($low + $high) / 2.0}]
    set side [expr {max($centre, $count - 1 - $centre)}]
    set pitch [expr {($span / 2.0) / $side}]
    set first [expr {$middle - $centre * $pitch}]
  }

  # Edges listed from the north or east run downwards in the die's coordinates
  set descending [expr {$edge in {west east}}]
  for {set index 0} {$index < $count} {incr index} {
    set name [lindex $names $index]
    set along [expr {$first + $index * $pitch}]
    if {$descending} { set along [expr {$high + $low - $along}] }
    set along [nearest_track $tracks [expr {round($along)}]]
    switch $edge {
      west  { set x [$die xMin]; set y $along; set size [list $pin_length $width] }
      east  { set x [$die xMax]; set y $along; set size [list $pin_length $width] }
      north { set x $along; set y [$die yMax]; set size [list $width $pin_length] }
      south { set x $along; set y [$die yMin]; set size [list $width $pin_length] }
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin_place: $name in the pin order is not a port of [$block getName]"
    }
    place_pin -pin_name $name -layer [$layer getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list [expr {double([lindex $size 0]) / $dbu}] [expr {double([lindex $size 1]) / $dbu}]] \
      -force_to_die_boundary
    incr placed
  }
  puts "pin_place: $count pins on the $edge edge, pitch [format %.3f [expr {$pitch / $dbu}]] um"
}

# Check that every port has a place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
  error "pin_place: ports missing from the pin order: $missing"
}
puts "pin_place: $placed pins placed"
