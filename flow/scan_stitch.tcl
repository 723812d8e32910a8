# Scan chain stitching by location

# Each chain stays in one clock domain, so no lockup latch is needed. The
# domains are taken from the functional constraints, where test_mode is 0 and
# every flop sees its own clock through its clock mux.

set block [ord::get_db_block]
set chain_count {core_clk 13 lclk_i 1 lclk_q 1 hclk 1}

# Sort the flops into domains
set domain_of {}
set sta_name_of {}
set flops_of {}
dict for {clock count} $chain_count {
  dict set flops_of $clock {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[dict exists $domain_of $name]} {
      error "scan_stitch: $name is clocked by both [dict get $domain_of $name] and $clock"
    }
    dict set domain_of $name $clock
    dict set sta_name_of $name [get_full_name $cell]
    dict lappend flops_of $clock $inst
  }
}
set loose {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  error "scan_stitch: [llength $loose] scan flops reach no functional clock, such as [lrange $loose 0 4]"
}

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

# Cut each domain into chains of equal length, in stripes from west to east
set chains {}
dict for {clock count} $chain_count {
  set insts [dict get $flops_of $clock]
  if {[llength $insts] < $count} {
    error "scan_stitch: $clock has [llength $insts] flops for $count chains"
  }
  set placed {}
  foreach inst $insts { lappend placed [list $inst [lindex [$inst getLocation] 0]] }
  set by_x {}
  foreach entry [lsort -integer -index 1 $placed] { lappend by_x [lindex $entry 0] }
  set total [llength $by_x]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set order [serpentine [lrange $by_x $first $last]]

    # Keep a synchronizer's first stage off the end of the chain
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $order $index] $domain_of $sta_name_of]} break
    }
    if {$index < 0} { error "scan_stitch: a $clock chain holds only first stages" }
    if {$index != $end} {
      set tail [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $tail
    }

    set centre 0
    foreach inst $order { incr centre [lindex [$inst getLocation] 0] }
    lappend chains [list [expr {$centre / [llength $order]}] $clock $order]
  }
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

# Stitch the chains, numbered from west to east
set report [open $::env(CMSRX_SCAN_REPORT) w]
set index 0
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain centre clock order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  puts $report "chain $index $clock [llength $order]"
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $net
    set net [output_net $block $inst QN]
    puts $report "  [$inst getName]"
  }
  drive_port $block "scan_out\[$index\]" $net
  puts "scan_stitch: chain $index on $clock, [llength $order] flops"
  incr index
}
close $report
puts "scan_stitch: $index chains written to $::env(CMSRX_SCAN_REPORT)"
