# Scan enable tree

# Give scan_en and test_mode buffer trees of their own
# scan_en reached 11,385 pins unbuffered. The loads are split into leaves with
# one buffer each, those buffers into larger tiles, and so on up to one
# buffer at the port.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Move the loads of a net onto one new buffer for each tile, and return the buffers' inputs
proc buffer_tiles {net tile master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set tiles {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] valid x y
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
  }
  set index 0
  dict for {key members} $tiles {
    set total_x 0
    set total_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] valid x y
      incr total_x $x
      incr total_y $y
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
    set output [odb::dbNet_create $block ${prefix}_$index]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {$total_x / [llength $members]}] [expr {$total_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}

# Split a leaf tile's loads into groups of at most a leaf's fanout
proc split_leaves {net tile fanout} {
  set tiles {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] valid x y
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" [list $iterm $x $y]
  }
  set groups {}
  dict for {key members} $tiles {
    set members [lsort -integer -index 1 $members]
    set count [expr {([llength $members] + $fanout - 1) / $fanout}]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * [llength $members] / $count}]
      set last [expr {($part + 1) * [llength $members] / $count - 1}]
      set group {}
      foreach member [lrange $members $first $last] { lappend group [lindex $member 0] }
      lappend groups $group
    }
  }
  return $groups
}

# Drive each group of a net's loads from a buffer of its own
proc buffer_groups {net groups master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set index 0
  foreach members $groups {
    set total_x 0
    set total_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] valid x y
      incr total_x $x
      incr total_y $y
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
    set output [odb::dbNet_create $block ${prefix}_$index]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {$total_x / [llength $members]}] [expr {$total_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}

# Build each tree from the loads upwards, one level of tiles at a time
# Leaves take at most 16 pins within 6 um, so that an SE pin sees well under
# the slew limit at SS. scan_en and test_mode are held by case analysis in
# both modes, so neither buffer_ports nor repair_design touches them.
set whole [expr {[$core dx] + [$core dy]}]
# test_mode reaches only the clock gates and muxes, so its leaves are wider.
foreach port {scan_en test_mode} base {scan_enable test_mode} leaf_tile {6 24} levels {{24 72} {72}} {
  set port_net [[$block findBTerm $port] getNet]
  set loads [llength [$port_net getITerms]]
  set counts [list [buffer_groups $port_net [split_leaves $port_net [expr {round($leaf_tile * $dbu)}] 16] \
    BUFx6f_ASAP7_75t_L ${base}_leaf]]
  foreach tile $levels master_name [lrange {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} end-[expr {[llength $levels] - 1}] end] {
    lappend counts [buffer_tiles $port_net [expr {round($tile * $dbu)}] $master_name ${base}_${tile}um]
  }

  # Drive the top level from the middle of its buffers, and that from the port
  buffer_tiles $port_net $whole BUFx24_ASAP7_75t_L ${base}_centre
  buffer_tiles $port_net $whole BUFx24_ASAP7_75t_L ${base}_root
  lassign [[$block findBTerm $port] getFirstPinLocation] placed x y
  [$block findInst ${base}_root_buffer_0] setLocation $x [expr {[$core yMin] + round(1.0 * $dbu)}]
  puts "scan_enable_tree: $port, $loads pins under [join $counts {, }] buffers and a centre and a root buffer"
}
global_connect
