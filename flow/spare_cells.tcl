# Spare cell clusters

# Each cluster is a row of small cells with their inputs on a tie-low cell of
# their own and their outputs open, for a later metal-only fix. The clusters
# sit on a regular grid over the core and are fixed before global placement.
# Every spare is marked do-not-touch, so repair, the clock trees, the scan
# stitch and the ECO stage pass over it. The kit has no 2:1 mux cell, so the
# cluster's AO22 and one of its inverters stand in for one.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]

set kinds {
  tie_low    TIELOx1_ASAP7_75t_L
  inv0       INVx1_ASAP7_75t_L
  inv1       INVx1_ASAP7_75t_L
  nand2      NAND2x1_ASAP7_75t_L
  nor2       NOR2x1_ASAP7_75t_L
  aoi21      AOI21x1_ASAP7_75t_L
  oai21      OAI21x1_ASAP7_75t_L
  mux        AO22x1_ASAP7_75t_L
  flop       SDFHx1_ASAP7_75t_L
  clock_gate ICGx1_ASAP7_75t_R
}
set columns 8
set rows 12

# Measure a cluster
set cluster_width 0
dict for {kind master_name} $kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spare_cells: no master $master_name" }
  incr cluster_width [$master getWidth]
}

# Collect the areas a cluster must stay out of
# Macro halos are cut out of the rows already. The lane fences are drawn only
# after global placement, so the west strip beside the lane pins is held free
# here, 16 um wide, about three times the fences' width in release 1.1.
set keepouts {}
set margin [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set lane_low [$core yMax]
set lane_high [$core yMin]
foreach bterm [$block getBTerms] {
  if {![regexp {^(lane_[iq]_|lclk_[iq]$)} [$bterm getName]]} continue
  lassign [$bterm getFirstPinLocation] placed x y
  set lane_low [expr {min($lane_low, $y)}]
  set lane_high [expr {max($lane_high, $y)}]
}
lappend keepouts [list [$core xMin] [expr {$lane_low - 2 * $margin}] \
  [expr {[$core xMin] + round(16.0 * $dbu)}] [expr {$lane_high + 2 * $margin}]]

proc in_keepout {keepouts x0 y0 x1 y1} {
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
  }
  return 0
}

# Find a free span of a given width in a row, at or right of x
# Tap cells and clusters placed before are stepped over.
proc free_x {block row x width} {
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin] + $step - 1) / $step) * $step}]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set other [$inst getBBox]
    if {[$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} continue
    lappend taken [list [$other xMin] [$other xMax]]
  }
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span left right
    if {$right <= $x || $left >= $x + $width} continue
    set x [expr {[$box xMin] + (($right - [$box xMin] + $step - 1) / $step) * $step}]
  }
  if {$x + $width > [$box xMax]} { return -1 }
  return $x
}

# Find the row that holds a point, or NULL
proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} { return $row }
  }
  return "NULL"
}

# Place the clusters on the grid
set pitch_x [expr {[$core dx] / $columns}]
set pitch_y [expr {[$core dy] / $rows}]
set cluster 0
set skipped 0
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + $column * $pitch_x + ($pitch_x - $cluster_width) / 2}]
    set y [expr {[$core yMin] + $row_index * $pitch_y + $pitch_y / 2}]
    set row [row_at $block $x $y]
    if {$row eq "NULL"} { incr skipped; continue }
    set row_box [$row getBBox]
    set x [free_x $block $row $x $cluster_width]
    if {$x < 0 || [in_keepout $keepouts $x [$row_box yMin] [expr {$x + $cluster_width}] [$row_box yMax]]} {
      incr skipped
      continue
    }

    # Tie every input of the cluster low
    set prefix [format spare_%02d $cluster]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set cursor $x
    dict for {kind master_name} $kinds {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} { $iterm connect $tie_net }
      }
      if {$kind eq "tie_low"} { [$inst findITerm L] connect $tie_net }
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor [$row_box yMin]
      $inst setPlacementStatus FIRM
      incr cursor [[$inst getMaster] getWidth]
    }
    incr cluster
  }
}

# Tie the supplies, then hold the spares
# global_connect passes over cells marked do-not-touch, so the mark comes last.
global_connect
set count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr count
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 1 }
}
puts "spare_cells: $cluster clusters of [dict size $kinds] cells, $count cells,\
  [format %.2f [expr {double($cluster_width) / $dbu}]] um wide; $skipped grid points on a macro, halo or lane strip"
