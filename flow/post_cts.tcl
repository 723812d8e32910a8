# Clock tree hook

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# List the nets of a tree below one net, through buffers only
proc tree_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
  return $found
}

# Tell whether a net clocks a register directly
proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Hang each SRAM's clock gate on the register tree, one branch above its registers
# Every SRAM input needs 50 ps of hold, so the macro is clocked one stage
# ahead of the registers around it, which saves hold buffers on its pins. The
# nearest branch above a register leaves' branch drives a BUFx24 beside its
# own driver, so that the branch does not carry the wire to the macro, and
# the BUFx24 drives the macro's clock gate at its pin. Only the ungated part
# of the gate's own clock net is searched.
set halo [expr {round(3.0 * $dbu)}]
dict for {name clock} $::cmsrx_sram_clocks {
  lassign $clock gate_name net_name
  set macro [$block findInst $name]
  set gate [$block findInst $gate_name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] valid pin_x pin_y
  set best "NULL"
  set best_distance 0
  set tree [tree_nets [$block findNet $net_name]]
  foreach net $tree {
    set feeds_leaves 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL" && [clocks_registers [$output getNet]]} { set feeds_leaves 1 }
    }
    if {!$feeds_leaves} continue

    # Step up to the branch that drives this one
    set parent "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set parent [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$parent eq "NULL" || $parent ni $tree} continue
    set net $parent
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] valid x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_x $x
        set best_y $y
      }
    }
  }
  if {$best eq "NULL"} { error "post_cts: no register branch below $net_name for $name" }

  # Drive the wire to the macro from beside the branch's driver
  set driver [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] ${name}_clock_driver]
  set feed [odb::dbNet_create $block ${name}_clock_feed]
  $feed setSigType CLOCK
  [$driver findITerm A] connect $best
  [$driver findITerm Y] connect $feed
  $driver setLocation $best_x $best_y
  $driver setPlacementStatus PLACED
  [$gate findITerm CLK] connect $feed
  [[$gate findITerm GCLK] getNet] setSigType CLOCK

  # Place the gate just outside the macro's pin edge
  set box [$macro getBBox]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - $halo - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  set y [expr {min($pin_y, [$box yMax] - [[$gate getMaster] getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "post_cts: $name clocked through [$gate getName] from [$best getName],\
    [format %.1f [expr {double($best_distance) / $dbu}]] um from its driver"
}

# Build each lane clock's tree by hand
# The mux drives one root buffer beside it. The root drives a leaf buffer for
# the capture flops, leaf buffers for the write side's other registers and
# the FIFO's clock gates, so every lane register sits two cells below the
# root. Each data bit gets two delay buffers beside its flop, to keep its
# pin-to-flop delay within 40 ps of the capture flops' insertion at SS and FF.
set root_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set capture_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set delay_stages 2
set leaf_size 16
set delay_buffers {}

# Place a new cell at a point, inside a fence if it is given one
proc place_in {inst x y group} {
  if {$group ne "NULL"} {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set master [$inst getMaster]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    $group addInst $inst
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Drive a list of pins from a new buffer at their centre
proc buffer_pins {name master input pins group} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  place_in $buffer [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}] $group
  return $buffer
}

foreach lane {i q} {
  set mux [[lindex [[[$block findBTerm lclk_$lane] getNet] getITerms] 0] getInst]
  set mux_net [[$mux findITerm Y] getNet]
  set capture_group [$block findGroup lane_${lane}_capture]
  set write_group [$block findGroup lane_${lane}_write]
  set capture_names {}
  foreach inst [$capture_group getInsts] { dict set capture_names [$inst getName] 1 }

  # Root buffer beside the mux
  set root [odb::dbInst_create $block $root_master lane_${lane}_clock_root_buffer]
  set root_net [odb::dbNet_create $block lane_${lane}_clock_root]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $mux_net
  [$root findITerm Y] connect $root_net
  lassign [$mux getLocation] x y
  place_in $root $x $y $write_group

  # Sort the sinks into capture flops, clock gates and other registers
  set captures {}
  set gates {}
  set others {}
  foreach sink [dict get $::cmsrx_lane_sinks $lane] {
    lassign $sink name pin
    set iterm [[$block findInst $name] findITerm $pin]
    if {[dict exists $capture_names $name]} {
      lappend captures $iterm
    } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend others [list $iterm [lindex [[$iterm getInst] getLocation] 1]]
    }
  }
  if {[llength $captures] != 13} { error "post_cts: lane $lane has [llength $captures] capture flops, expected 13" }

  # Gates on the root, the capture flops and the other registers on leaf buffers
  foreach iterm $gates { $iterm connect $root_net }
  buffer_pins lane_${lane}_clock_capture $capture_master $root_net $captures $capture_group
  set others [lsort -integer -index 1 $others]
  set leaves [expr {([llength $others] + $leaf_size - 1) / $leaf_size}]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set pins {}
    foreach entry [lrange $others [expr {$leaf * [llength $others] / $leaves}] [expr {($leaf + 1) * [llength $others] / $leaves - 1}]] {
      lappend pins [lindex $entry 0]
    }
    buffer_pins lane_${lane}_clock_leaf_$leaf $leaf_master $root_net $pins $write_group
  }
  puts "post_cts: lane $lane, root buffer after [$mux getName], 13 capture flops on one leaf,    [llength $others] registers on $leaves leaves, [llength $gates] clock gates on the root"

  # Delay each data bit beside its capture flop
  foreach iterm $captures {
    set flop [$iterm getInst]
    set data [$flop findITerm D]
    regsub -all {[^A-Za-z0-9_]} [$flop getName] _ suffix
    lassign [$flop getLocation] x y
    for {set stage 0} {$stage < $delay_stages} {incr stage} {
      set buffer [odb::dbInst_create $block $delay_master lane_${lane}_delay_${stage}_$suffix]
      set net [odb::dbNet_create $block lane_${lane}_delayed_${stage}_$suffix]
      set input [$data getNet]
      $data disconnect
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      $data connect $net
      place_in $buffer [expr {$x - ($delay_stages - $stage) * [[$buffer getMaster] getWidth]}] $y $capture_group
      lappend delay_buffers $buffer
    }
  }
}

# Hold every clock leaf within 30 um of its driver (clock_leaves.tcl)
source $::env(CMSRX_FLOW)/clock_leaves.tcl
split_clock_leaves 30

# Tie the new cells' supplies, then keep repair off the delay buffers
# global_connect skips cells marked do-not-touch, so the mark comes after it.
global_connect
foreach buffer $delay_buffers {
  $buffer setDoNotTouch 1
}

# Stitch the chains again by clock leaf
source $::env(CMSRX_FLOW)/scan_restitch.tcl

# Read the constraints again against the built tree
# Port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(CMSRX_SDC)

# Repair timing and legalize
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
if {[info exists ::env(CMSRX_SIZE_SCAN_STARTS)] && $::env(CMSRX_SIZE_SCAN_STARTS) ne ""} {
  source $::env(CMSRX_FLOW)/size_scan_starts.tcl
  size_scan_starts $::env(CMSRX_SIZE_SCAN_STARTS)
  report_worst_slack -max -digits 1
}
source $::env(CMSRX_FLOW)/scan_hold.tcl
hold_scan_inputs_off
repair_timing_helper
repair_scan_hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
detailed_placement
check_placement -verbose

# Judge the leaves' reach once legal: the split's 30 um, and 15 um for the
# moves of legalization and repair (a moved leaf buffer went 11 um in run 31)
check_clock_leaves 45
