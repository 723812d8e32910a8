# Scan chain stitching by location

# Each chain stays in one clock domain, so no lockup latch is needed. The
# domains are taken from the functional constraints, where test_mode is 0 and
# every flop sees its own clock through its clock mux.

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
    set name [$inst getName]
    if {[dict exists $domain_of $name]} {
      error "scan_stitch: $name is clocked by both [dict get $domain_of $name] and $clock"
    }
    dict set domain_of $name $clock
    dict set sta_name_of $name [get_full_name $cell]
    dict lappend flops_of $clock $inst
  }
}
# The spare flops (spare_cells.tcl) have no clock and stay off the chains.
set loose {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  error "scan_stitch: [llength $loose] scan flops reach no functional clock, such as [lrange $loose 0 4]"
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
