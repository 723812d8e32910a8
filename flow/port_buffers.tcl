# Port buffers

# Buffer each switching port that has no buffer of its own
# Ports that scan stitching joined straight to a flop, and test_mode, which
# buffer_ports skips under case analysis, drove or took long wires from
# their pins. Clock pins keep their muxes, and tied outputs stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
set clocks {core_clk hclk lclk_i lclk_q scan_clk}

# Place a buffer inside the core next to a pin
proc place_at_pin {buffer bterm} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [$bterm getFirstPinLocation] placed x y
  set master [$buffer getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set added 0
set buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || $name in $clocks || [$bterm getSigType] in {POWER GROUND}} continue
  regsub -all {[^A-Za-z0-9]+} $name _ base
  set base [string trimright $base _]
  set iterms [$net getITerms]

  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 0} continue
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    set buffer [odb::dbInst_create $block $buffer_master ${base}_input_buffer]
    set inner [odb::dbNet_create $block ${base}_input]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set driver ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
    }
    if {[string match BUF* $driver] || [string match TIE* $driver]} continue
    set buffer [odb::dbInst_create $block $buffer_master ${base}_output_buffer]
    set outer [odb::dbNet_create $block ${base}_output]
    $bterm disconnect
    $bterm connect $outer
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
  } else {
    continue
  }
  place_at_pin $buffer $bterm
  if {[$bterm getIoType] eq "OUTPUT"} { lappend buffers $buffer }
  incr added
}
# Tie the supplies, then keep repair from removing the output buffers
# Setup repair took some out again, which left ports on logic. The net
# between buffer and port is marked, not the buffer, so that repair can still
# buffer the net ahead of it.
global_connect
foreach buffer $buffers { [[$buffer findITerm Y] getNet] setDoNotTouch 1 }
puts "port_buffers: $added port buffers added"
