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
# The port is tied low in the RTL. A port buffer, if present, keeps its place
# and takes the chain's end instead of the tie.
proc drive_port {block port net} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver "NULL"
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
  }
  set tie "NULL"
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [llength [$port_net getITerms]] == 1} {
      set input [$inst findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $net
      set port_net $old
    } else {
      $bterm disconnect
      $bterm connect $net
    }
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
      }
    }
  } else {
    if {$port_net ne "NULL"} { $bterm disconnect }
    $bterm connect $net
  }

  # Remove a tie cell that now drives nothing
  if {$tie ne "NULL"} {
    set tie_net "NULL"
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { set tie_net [$iterm getNet] }
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}
