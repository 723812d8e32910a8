# Clock leaf reach
#
# The clock check bounds the slew at every register's clock pin to 60 ps at
# TT. The tree builder bounds a leaf cluster by its diameter at clustering
# time, but the leaves it puts out are not held to it: in run 30 one BUFx12f
# leaf of 30 registers spanned 8 x 91 um, its farthest sink 60 um from the
# driver, and its slew at TT was 67 ps once routed on M4 to M7. Across that
# run's leaves the routed slew at TT grew with the reach from driver to
# farthest sink: 39 ps at 26 um, 42 ps at 47 um, 54 ps at 55 um, 67 ps at
# 60 um. Every leaf is therefore held within a reach of 45 um once placed.
# The tree hook cuts leaves to a reach of 30 um, which leaves 15 um for the
# legalization of the moved and new buffers in their crowded centres.
#
# A leaf here is a clock net that clocks at least one register, latch or
# macro. A leaf driven by a buffer beyond its reach is cut in two along its longer side, at the
# median sink, again and again until each part lies within the reach of its
# own centre. The leaf's buffer moves to the centre of the first part, and
# each other part gets a copy of that buffer at its centre, driven from the
# same net. The parts stay at the leaf's level of the tree, so the registers'
# insertion delays move by the few picoseconds of a shorter leaf wire, not by
# a stage. New buffers join the leaf buffer's fence, if it has one, and
# detailed placement legalizes them later in the tree hook.

# Reach from a point to the farthest of a list of {iterm x y}, in DEF units
proc leaf_reach {x y sinks} {
  set reach 0
  foreach sink $sinks {
    lassign $sink iterm sx sy
    set reach [expr {max($reach, abs($sx - $x) + abs($sy - $y))}]
  }
  return $reach
}

# Centre of the bounding box of a list of {iterm x y}
proc leaf_centre {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Cut a list of {iterm x y} into parts that each lie within the reach of their centre
proc leaf_parts {sinks reach} {
  lassign [leaf_centre $sinks] x y width height
  if {[llength $sinks] < 2 || [leaf_reach $x $y $sinks] <= $reach} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_parts [lrange $sorted 0 [expr {$half - 1}]] $reach] \
    [leaf_parts [lrange $sorted $half end] $reach]]
}

# Tell whether an instance is a register, a latch or a macro
proc leaf_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]]}]
}

# Return a leaf's driving iterm, or NULL if the net is no leaf
proc leaf_driver {net} {
  if {[$net getSigType] ne "CLOCK"} { return "NULL" }
  set driver "NULL"
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[leaf_register [$iterm getInst]]} {
      set leaf 1
    }
  }
  if {!$leaf} { return "NULL" }
  return $driver
}

# Put a buffer at a point, inside its fence if it has one
proc leaf_place {inst x y} {
  set master [$inst getMaster]
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Split every leaf beyond the reach; return the number of leaves split
proc split_clock_leaves {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reach [expr {round($reach_um * $dbu)}]
  set leaves {}
  foreach net [$block getNets] {
    set driver [leaf_driver $net]
    if {$driver ne "NULL"} { lappend leaves [list $net $driver] }
  }
  set split 0
  foreach leaf $leaves {
    lassign $leaf net driver
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] valid x y
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] valid sx sy
      lappend sinks [list $iterm $sx $sy]
    }
    set before [leaf_reach $x $y $sinks]
    if {$before <= $reach} continue
    set parts [leaf_parts $sinks $reach]
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    set group [$buffer getGroup]
    set index 0
    set after 0
    foreach part $parts {
      lassign [leaf_centre $part] cx cy
      set after [expr {max($after, [leaf_reach $cx $cy $part])}]
      if {$index == 0} {
        leaf_place $buffer $cx $cy
      } else {
        set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_part$index"]
        set part_net [odb::dbNet_create $block "[$net getName]_part$index"]
        $part_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $part_net
        if {$group ne "NULL"} { $group addInst $copy }
        foreach sink $part {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $part_net
        }
        leaf_place $copy $cx $cy
      }
      incr index
    }
    incr split
    if {[llength $parts] == 1} {
      set outcome "its buffer moved to their centre"
    } else {
      set outcome "cut into [llength $parts] leaves"
    }
    puts [format "clock_leaves: %s (%s, %d sinks) reached %.1f um, %s, now within %.1f um" \
      [$net getName] [[$buffer getMaster] getName] [llength $sinks] \
      [expr {double($before) / $dbu}] $outcome [expr {double($after) / $dbu}]]
  }
  puts "clock_leaves: $split of [llength $leaves] leaves brought within a reach of $reach_um um"
  return $split
}

# Report the farthest reach of any leaf from its driver, and fail beyond a bound
proc check_clock_leaves {bound_um} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set worst 0
  set worst_net ""
  set count 0
  set over 0
  foreach net [$block getNets] {
    set driver [leaf_driver $net]
    if {$driver eq "NULL"} continue
    incr count
    lassign [$driver getAvgXY] valid x y
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] valid sx sy
      lappend sinks [list $iterm $sx $sy]
    }
    set reach [expr {double([leaf_reach $x $y $sinks]) / $dbu}]
    if {$reach > $bound_um} { incr over }
    if {$reach > $worst} {
      set worst $reach
      set worst_net [$net getName]
    }
  }
  puts [format "clock_leaves: farthest sink of %d leaves %.1f um from its driver, on %s (bound %.1f um)" \
    $count $worst $worst_net $bound_um]
  if {$over} {
    error "clock_leaves: $over leaves reach beyond $bound_um um"
  }
}
