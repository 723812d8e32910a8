# Scan enable tree

# Give scan_en a buffer tree of its own
# The port is held by case analysis in both modes, so neither buffer_ports
# nor repair_design touches it, and it reached 11,385 pins unbuffered. The
# loads are split into tiles with one buffer each, those buffers into
# larger tiles, and so on up to one buffer at the port.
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

# Build the tree from the loads upwards, one level of tiles at a time
set port_net [[$block findBTerm scan_en] getNet]
set loads [llength [$port_net getITerms]]
set counts {}
foreach {tile master_name} {8 BUFx6f_ASAP7_75t_L 30 BUFx12f_ASAP7_75t_L 70 BUFx16f_ASAP7_75t_L} {
  lappend counts [buffer_tiles $port_net [expr {round($tile * $dbu)}] $master_name scan_enable_${tile}um]
}

# Drive the top level from the middle of its buffers, and that from the port
set whole [expr {[$core dx] + [$core dy]}]
buffer_tiles $port_net $whole BUFx24_ASAP7_75t_L scan_enable_centre
buffer_tiles $port_net $whole BUFx24_ASAP7_75t_L scan_enable_root
lassign [[$block findBTerm scan_en] getFirstPinLocation] placed x y
[$block findInst scan_enable_root_buffer_0] setLocation $x [expr {[$core yMin] + round(1.0 * $dbu)}]
global_connect
puts "scan_enable_tree: $loads pins under [join $counts {, }] buffers and a centre and a root buffer"
