# Clock tree preparation

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height [expr {round(0.270 * $dbu)}]

# Find the clock mux behind each clock pin
proc clock_mux_of {block port} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "pre_cts: $port drives [llength $loads] pins, expected its clock mux alone"
  }
  return [[lindex $loads 0] getInst]
}

# Move each clock mux beside its pin and give it double drive
# Placement pulls the muxes together, because they share the test_mode and
# scan clock nets, which left core_clk's mux 65 um west of its pin. The
# muxes, gates and buffers of the trees are SLVT, which takes about 50 ps
# off core_clk's insertion delay at SS.
set mux_master [$db findMaster AO21x2_ASAP7_75t_SL]
set muxes {}
foreach port {core_clk hclk lclk_i lclk_q} {
  set mux [clock_mux_of $block $port]
  lappend muxes $mux
  $mux swapMaster $mux_master
  lassign [[$block findBTerm $port] getFirstPinLocation] placed pin_x pin_y
  lassign [$mux getLocation] x y
  set width [[$mux getMaster] getWidth]
  set height [[$mux getMaster] getHeight]
  set target_x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set target_y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
  if {$distance > 10.0} {
    $mux setLocation $target_x $target_y
    puts "pre_cts: moved [$mux getName] of $port by [format %.1f $distance] um to its pin"
  }
}

# Drive core_clk's trunk from a large buffer at the mux
# The mux alone drove the 130 um trunk to the tree's root with a 176 ps
# slew, which cost about 100 ps in the mux and the root buffer.
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set mux [clock_mux_of $block core_clk]
set output [$mux findITerm Y]
set trunk [$output getNet]
$output disconnect
set net [odb::dbNet_create $block core_clk_mux]
$net setSigType CLOCK
$output connect $net
set trunk_buffer [odb::dbInst_create $block $trunk_master core_clk_trunk_buffer]
[$trunk_buffer findITerm A] connect $net
[$trunk_buffer findITerm Y] connect $trunk
lassign [$mux getLocation] x y
$trunk_buffer setLocation [expr {$x + [[$mux getMaster] getWidth]}] [expr {$y - $row_height}]
$trunk_buffer setPlacementStatus PLACED
lappend muxes $trunk_buffer

# Upsize the clock gates
# An ICGx1 drove its gated tree's root with up to 161 ps of slew. The spare
# clock gates keep their size.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "pre_cts: $gates clock gates upsized to [$gate_master getName]"

# Split the largest clock gates into clones by location
# The Golay correlator's third gate clocks 2,817 registers, and its tree took
# four levels below the gate. The tree builder balanced every other branch to
# that depth, which put core_clk's latest arrival 40 ps above the next deepest
# gate's. Clones of at most 720 registers each get a tree as deep as the other
# large gates. They share the gate's clock, enable and test-enable nets.
set clone_limit 720

proc split_sinks {sinks parts} {
  if {$parts <= 1} { return [list $sinks] }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set low_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $low_parts / $parts}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
            [split_sinks [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

set clones 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master || [$inst isDoNotTouch]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set parts [expr {([llength $sinks] + $clone_limit - 1) / $clone_limit}]
  if {$parts <= 1} continue

  # Give each group after the first its own gate and net
  set index 0
  foreach group [split_sinks $sinks $parts] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $gate_master "[$inst getName]_clone$index"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gclk getName]_clone$index"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $gate setLocation $centre_x $centre_y
    $gate setPlacementStatus PLACED
    incr index
  }
  puts "pre_cts: [$inst getName] split into $parts gates of [llength $sinks] registers"
}
puts "pre_cts: $clones clock gate clones added"

# Buffer scan_en and the other ports that lack a buffer
source $::env(CMSRX_FLOW)/scan_enable_tree.tcl
source $::env(CMSRX_FLOW)/port_buffers.tcl

# Take the SRAM clock gates off core_clk
# They go back on the register tree after it is built, because the tree
# builder would otherwise give the macros a tree of their own, clocked well
# apart from the registers that talk to them. Each macro keeps its own gate,
# which moves to the macro's pin in post_cts.tcl.
set ::cmsrx_sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set driver "NULL"
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
    error "pre_cts: [$inst getName] is not clocked by a clock gate"
  }
  set pin [$driver findITerm CLK]
  dict set ::cmsrx_sram_clocks [$inst getName] [list [$driver getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "pre_cts: [dict size $::cmsrx_sram_clocks] SRAM clock gates taken off their nets"

# Take every sink off the lane clocks
# post_cts.tcl builds each lane's tree by hand, one root buffer after the mux
# and one level of leaf buffers and clock gates in the lane's fences, so the
# capture flops and the FIFO write side are clocked at the same depth.
set ::cmsrx_lane_sinks {}
foreach lane {i q} {
  set net [[[clock_mux_of $block lclk_$lane] findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
  dict set ::cmsrx_lane_sinks $lane $sinks
  puts "pre_cts: lane $lane, [llength $sinks] clock pins taken off [$net getName]"
}

# Legalize the new cells and lock the muxes and the trunk buffer
# The tree builder moves a clock gate to the centre of its sinks, and would
# take each mux, which it treats as one, away from its pin.
global_connect
detailed_placement
foreach mux $muxes {
  $mux setPlacementStatus LOCKED
}
