# Scan chain restitching by clock leaf

# Once the trees are built, each chain is stitched again so that consecutive
# flops share a leaf buffer or clock gate wherever they can. A hop between
# two flops of one leaf sees almost no clock skew and needs no hold buffer,
# while the stitch by location alone crossed a leaf boundary at most hops.
# Chain count, domains and the rule on synchronizer first stages stay as in
# scan_stitch.tcl.
source $::env(CMSRX_FLOW)/scan_procs.tcl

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
    dict set domain_of [$inst getName] $clock
    dict set sta_name_of [$inst getName] [get_full_name $cell]
    dict lappend flops_of $clock $inst
  }
}

# Measure the current chains, hop by hop
proc scan_hops {block} {
  set hops 0
  set length 0
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![regexp {^SDFH} [[$driver getMaster] getName]]} continue
      lassign [$driver getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      incr hops
    }
  }
  return [list $hops [expr {double($length) / [$block getDefUnits]}]]
}

# Count the hops whose two flops share a clock leaf
proc shared_leaf_hops {block} {
  set shared 0
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![regexp {^SDFH} [[$driver getMaster] getName]]} continue
      if {[[$driver findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} { incr shared }
    }
  }
  return $shared
}

lassign [scan_hops $block] hops length
puts "scan_restitch: before, $hops flop-to-flop hops, [shared_leaf_hops $block] within a leaf,\
  [format %.0f $length] um of hops"

# Order a domain's flops by leaf, the leaves in columns that run up and down
proc leaf_order {insts columns} {
  set leaves {}
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] $inst
  }
  set placed {}
  dict for {name members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend placed [list $members [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
  }

  # Fill the columns from west to east with whole leaves
  set total [llength $insts]
  set column 0
  set filled 0
  set column_of {}
  foreach entry [lsort -integer -index 1 $placed] {
    if {$filled >= ($column + 1) * $total / double($columns) && $column < $columns - 1} { incr column }
    dict lappend column_of $column $entry
    incr filled [lindex $entry 3]
  }

  set order {}
  dict for {column entries} $column_of {
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 2 $entries] {
      set members {}
      foreach inst [lindex $entry 0] {
        lassign [$inst getLocation] x y
        lappend members [list $inst $y $x]
      }
      foreach member [lsort -integer $direction -index 1 $members] { lappend order [lindex $member 0] }
    }
  }
  return $order
}

# Cut each domain's order into chains of equal length
set chains {}
dict for {clock count} $chain_count {
  set order [leaf_order [dict get $flops_of $clock] [expr {2 * $count}]]
  set total [llength $order]
  for {set part 0} {$part < $count} {incr part} {
    set chain [lrange $order [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]

    # Keep a synchronizer's first stage off the end of the chain
    set end [expr {[llength $chain] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $chain $index] $domain_of $sta_name_of]} break
    }
    if {$index < 0} { error "scan_restitch: a $clock chain holds only first stages" }
    if {$index != $end} {
      set tail [lindex $chain $index]
      set chain [lreplace $chain $index $index]
      lappend chain $tail
    }

    set centre 0
    foreach inst $chain { incr centre [lindex [$inst getLocation] 0] }
    lappend chains [list [expr {$centre / [llength $chain]}] $clock $chain]
  }
}

# Free every scan input and drop the stitch nets left without loads
dict for {clock insts} $flops_of {
  foreach inst $insts {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL"} continue
    $si disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && [string match *_scan_QN [$net getName]]} {
      [lindex [$net getITerms] 0] disconnect
      odb::dbNet_destroy $net
    }
  }
}

# Stitch the chains again, numbered from west to east
set ::cmsrx_port_buffers {}
set report [open $::env(CMSRX_SCAN_REPORT) w]
set index 0
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain centre clock order
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set net [[[$iterm getInst] findITerm Y] getNet] }
  }
  puts $report "chain $index $clock [llength $order]"
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst QN]
    puts $report "  [$inst getName]"
  }
  drive_port $block "scan_out\[$index\]" $net BUFx4f_ASAP7_75t_L
  incr index
}
close $report

lassign [scan_hops $block] hops length
puts "scan_restitch: after, $hops flop-to-flop hops, [shared_leaf_hops $block] within a leaf,\
  [format %.0f $length] um of hops, $index chains written to $::env(CMSRX_SCAN_REPORT)"

# Remove the repeaters left without a load on the scan inputs
# Each chain joins its scan_in port after the port's first buffer. Repair may
# have put further repeaters on the old route to the first flop, and those
# drive nothing once the chain leaves them.
set repeaters {}
foreach bterm [$block getBTerms] {
  if {![string match "scan_in\\\[*" [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
      lappend repeaters $inst
      if {[[$inst findITerm Y] getNet] ne "NULL"} { lappend pending [[$inst findITerm Y] getNet] }
    }
  }
}
set removed {}
foreach inst [lreverse $repeaters] {
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
puts "scan_restitch: removed [llength $removed] repeaters left without a load on the scan inputs: $removed"

# Drop the stitch nets that no longer drive anything
foreach net [$block getNets] {
  if {[string match *_scan_QN [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
  }
}

# Tie the new port buffers' supplies and keep repair from removing them
global_connect
foreach buffer $::cmsrx_port_buffers { [[$buffer findITerm Y] getNet] setDoNotTouch 1 }
