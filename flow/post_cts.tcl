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

# Hang each SRAM on the register tree through a leaf buffer of its own
# The buffer is fed from the nearest branch that feeds register leaves, so
# the macro is clocked at the depth of the registers around it. Only the
# ungated part of the macro's own clock net is searched.
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set halo [expr {round(3.0 * $dbu)}]
dict for {name net_name} $::cmsrx_sram_clocks {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] valid pin_x pin_y
  set best "NULL"
  set best_distance 0
  foreach net [tree_nets [$block findNet $net_name]] {
    set feeds_leaves 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL" && [clocks_registers [$output getNet]]} { set feeds_leaves 1 }
    }
    if {!$feeds_leaves} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] valid x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} { error "post_cts: no register branch below $net_name for $name" }

  set buffer [odb::dbInst_create $block $leaf_master ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Place the buffer just outside the macro's pin edge
  set box [$macro getBBox]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - $halo - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  set y [expr {min($pin_y, [$box yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "post_cts: $name clocked through [$buffer getName] from [$best getName],\
    [format %.1f [expr {double($best_distance) / $dbu}]] um from its driver"
}

# Put each lane's capture flops straight on the lane clock mux
# The mux output is the capture branch, and the tree that the builder made
# from it is the FIFO write branch. The mux alone takes about 70 ps at SS,
# so each data bit gets a second buffer after its input buffer, to keep its
# pin-to-flop delay within 40 ps of the clock's at SS and FF.
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set delay_buffers {}
foreach lane {i q} {
  set mux [[lindex [[[$block findBTerm lclk_$lane] getNet] getITerms] 0] getInst]
  set root [[$mux findITerm Y] getNet]
  set group [$block findGroup lane_${lane}_capture]
  foreach name [dict get $::cmsrx_capture_clocks $lane] {
    set flop [$block findInst $name]
    [$flop findITerm CLK] connect $root

    # Delay the data bit beside its flop
    set data [$flop findITerm D]
    set input [$data getNet]
    regsub -all {[^A-Za-z0-9_]} $name _ suffix
    set buffer [odb::dbInst_create $block $delay_master lane_${lane}_delay_$suffix]
    set net [odb::dbNet_create $block lane_${lane}_delayed_$suffix]
    $data disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $data connect $net
    lassign [$flop getLocation] x y
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    $group addInst $buffer
    lappend delay_buffers $buffer
  }
  puts "post_cts: lane $lane, 13 capture flops on [$root getName] and 13 data delay buffers"
}

# Tie the new cells' supplies, then keep repair off the delay buffers
# global_connect skips cells marked do-not-touch, so the mark comes after it.
global_connect
foreach buffer $delay_buffers {
  $buffer setDoNotTouch 1
}

# Read the constraints again against the built tree
# Port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(CMSRX_SDC)

# Repair timing and legalize
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
repair_timing_helper
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
detailed_placement
check_placement -verbose
