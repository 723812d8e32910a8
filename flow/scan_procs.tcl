# Scan chain procedures

# Order one group of flops as a loop that leaves and returns at the south edge
proc serpentine {insts} {
  set placed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set by_x [lsort -integer -index 1 $placed]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach entry [concat $up $down] { lappend order [lindex $entry 0] }
  return $order
}

# Tell whether a flop is the first stage of a synchronizer
# Its data comes from another domain's register or from the reset port.
proc first_stage {inst domain_of sta_name_of} {
  set name [$inst getName]
  set data_pin [sta::find_pin "[dict get $sta_name_of $name]/D"]
  foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
    if {[get_full_name $start] eq "rst_n"} { return 1 }
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq ""} continue
    set other [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $domain_of $other] && [dict get $domain_of $other] ne [dict get $domain_of $name]} {
      return 1
    }
  }
  return 0
}

# Return the net on an output pin, creating one if the pin is open
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Join a chain's last flop to its scan-out port
# The port is tied low in the RTL. A buffer that drives the port alone keeps
# its place and takes the chain's end instead. Without one, the port is joined
# to the chain's end, or given a new buffer of buffer_master where that is set.
# The port's old net may carry the port's name into the core, so it is renamed.
proc drive_port {block port net {buffer_master ""}} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver "NULL"
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
  }
  set old $port_net
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [llength [$port_net getITerms]] == 1} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    if {$port_net ne "NULL"} {
      $bterm disconnect
      if {[$port_net getName] eq $port} { $port_net rename [unique_net_name $block "${port}_core"] }
    }
    if {$buffer_master eq ""} {
      $bterm connect $net
    } else {
      regsub -all {[^A-Za-z0-9]+} $port _ base
      set base [string trimright $base _]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] [unique_net_name $block ${base}_port_buffer]]
      set outer [odb::dbNet_create $block $port]
      $bterm connect $outer
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $outer
      lassign [$bterm getFirstPinLocation] placed x y
      set core [$block getCoreArea]
      set master [$buffer getMaster]
      $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $buffer setPlacementStatus PLACED
      lappend ::cmsrx_port_buffers $buffer
    }
  }

  # Remove a tie cell that now drives nothing
  if {$old eq "NULL"} return
  foreach iterm [$old getITerms] {
    set tie [$iterm getInst]
    if {![$iterm isOutputSignal] || ![regexp {^TIE} [[$tie getMaster] getName]]} continue
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
    return
  }
}

# Return a name that no net or instance has yet
proc unique_net_name {block name} {
  set candidate $name
  set index 0
  while {[$block findNet $candidate] ne "NULL" || [$block findInst $candidate] ne "NULL"} {
    set candidate ${name}_[incr index]
  }
  return $candidate
}
