# Macro placement from the data flow

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]

# Macros sit on a 2.16 um pitch in y, the common multiple of the row height
# and the M4 track pitch, so that they stay on the row grid and their M4 pins
# land on tracks.
set macro_pitch_y [expr {8 * $row_height}]

# Collect the macros in bank order
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

set banks [macros_of $block fakeram_256x64]
set estimates [macros_of $block fakeram7_128x64]
if {[llength $banks] != 8 || [llength $estimates] != 2} {
  error "macro_place: expected 8 chip-buffer and 2 estimate macros, found [llength $banks] and [llength $estimates]"
}

# Snap a coordinate down to the site and row grid
proc snap {value step origin} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

# Place one macro and fix it
proc put_macro {block name x y orientation} {
  set dbu [$block getDefUnits]
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  puts "macro_place: $name [$inst getOrient] at [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}]"
}

# Chip-buffer banks in two columns of four on the east edge, pins facing west
# The channel between the columns is wide enough for rows with taps, so the
# eastern column's pins are reached from placed logic beside them.
set bank_width [[[$block findInst [lindex $banks 0]] getMaster] getWidth]
set bank_height [[[$block findInst [lindex $banks 0]] getMaster] getHeight]
set channel [expr {round(14.04 * $dbu)}]
set stack_gap [expr {2 * $row_height}]
set east_x [snap [expr {[$core xMax] - $bank_width}] $site_width [$core xMin]]
set west_x [snap [expr {$east_x - $channel - $bank_width}] $site_width [$core xMin]]
set top_y [snap [expr {[$core yMax] - $bank_height}] $macro_pitch_y 0]
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index / 4}]
  set x [expr {$column == 0 ? $west_x : $east_x}]
  set y [snap [expr {$top_y - ($index % 4) * ($bank_height + $stack_gap)}] $macro_pitch_y 0]
  put_macro $block [lindex $banks $index] $x $y R0
}

# Estimate macros side by side on the south edge, pin edges facing each other
# across a channel that holds the accumulate logic.
set estimate_width [[[$block findInst [lindex $estimates 0]] getMaster] getWidth]
set logic_east [expr {$west_x - round(2.0 * $dbu)}]
set middle [expr {([$core xMin] + $logic_east) / 2}]
set pair_channel [expr {round(14.04 * $dbu)}]
set e0_x [snap [expr {$middle - $pair_channel / 2 - $estimate_width}] $site_width [$core xMin]]
set e1_x [snap [expr {$e0_x + $estimate_width + $pair_channel + $site_width - 1}] $site_width [$core xMin]]
put_macro $block [lindex $estimates 0] $e0_x [$core yMin] MY
put_macro $block [lindex $estimates 1] $e1_x [$core yMin] R0

# Keep cells out of a halo around each macro
# The rows are cut to the same halo later, but global placement does not see
# that, so a placement blockage holds the halo from the start.
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y
set keepout_x [expr {round($keepout_x * $dbu)}]
set keepout_y [expr {round($keepout_y * $dbu)}]
foreach name [concat $banks $estimates] {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $keepout_x)}] [expr {max([$core yMin], [$box yMin] - $keepout_y)}] \
    [expr {min([$core xMax], [$box xMax] + $keepout_x)}] [expr {min([$core yMax], [$box yMax] + $keepout_y)}]
}
puts "macro_place: [llength [concat $banks $estimates]] macros placed with halos"
