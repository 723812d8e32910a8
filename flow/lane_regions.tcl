# Capture regions of the ADC lanes

# Each lane's capture flops are fenced in a narrow strip at the lane's pins,
# so that the lane clock reaches them through a short local tree and every
# bit's pin-to-flop wire is about as long as the others.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set strip_width [expr {round(3.24 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]

foreach lane {i q} {
  # Find the capture flops behind the lane's data ports, through any buffers
  set flops {}
  set buffers {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^lane_${lane}_(data|valid)" [$bterm getName]]} { lappend nets [$bterm getNet] }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
        dict set flops [$inst getName] $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        dict set buffers [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  if {[dict size $flops] != 13} {
    error "lane_regions: lane $lane has [dict size $flops] capture flops, expected 13"
  }

  # Span the lane's pins, from its first data pin to its last
  set low [$core yMax]
  set high [$core yMin]
  foreach bterm [$block getBTerms] {
    if {![regexp "^(lane_${lane}_|lclk_${lane}$)" [$bterm getName]]} continue
    lassign [$bterm getFirstPinLocation] placed x y
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
  }
  set y0 [expr {max([$core yMin], $low - $row_height)}]
  set y1 [expr {min([$core yMax], $high + $row_height)}]
  set y0 [expr {[$core yMin] + (($y0 - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
  set y1 [expr {[$core yMin] + (($y1 - [$core yMin]) / $row_height) * $row_height}]

  # Fence the flops
  set region [odb::dbRegion_create $block lane_${lane}_capture]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] $y0 [expr {[$core xMin] + $strip_width}] $y1
  set group [odb::dbGroup_create $region lane_${lane}_capture]
  # Move each input buffer beside its pin and each flop beside its buffer
  set pin_y {}
  dict for {name inst} $buffers {
    foreach bterm [[[$inst findITerm A] getNet] getBTerms] {
      dict set pin_y [[[$inst findITerm Y] getNet] getName] [lindex [$bterm getFirstPinLocation] 2]
    }
  }
  foreach members [list $buffers $flops] offset [list 0 [expr {15 * round(0.054 * $dbu)}]] {
    dict for {name inst} $members {
      set y [expr {($y0 + $y1) / 2}]
      foreach pin {A D} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        foreach bterm [[$iterm getNet] getBTerms] { set y [lindex [$bterm getFirstPinLocation] 2] }
        if {[dict exists $pin_y [[$iterm getNet] getName]]} { set y [dict get $pin_y [[$iterm getNet] getName]] }
      }
      set y [expr {min(max($y, $y0), $y1 - [[$inst getMaster] getHeight])}]
      $group addInst $inst
      $inst setLocation [expr {[$core xMin] + $offset}] $y
    }
  }
  puts "lane_regions: lane $lane, 13 capture flops and [dict size $buffers] input buffers fenced in x [expr {double([$core xMin]) / $dbu}] to\
    [expr {double([$core xMin] + $strip_width) / $dbu}], y [expr {double($y0) / $dbu}] to [expr {double($y1) / $dbu}] um"
}

# Fence each lane's FIFO write side beside its capture strip
# Every register and clock gate on the lane clock sits within a few microns
# of the capture flops, so that one short local tree reaches them all at
# about the same time.
set density 0.5
foreach lane {i q} {
  set capture [$block findGroup lane_${lane}_capture]
  set captured {}
  foreach inst [$capture getInsts] { dict set captured [$inst getName] 1 }
  set loads [[[$block findBTerm lclk_$lane] getNet] getITerms]
  if {[llength $loads] != 1} { error "lane_regions: lclk_$lane drives [llength $loads] pins, expected its clock mux" }
  set mux [[lindex $loads 0] getInst]

  # Collect the lane clock's registers and gates, and the registers behind each gate
  set members {}
  foreach output [$mux getITerms] {
    if {![$output isOutputSignal]} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $captured [$inst getName]]} continue
      dict set members [$inst getName] $inst
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$gated isInputSignal]} { dict set members [[$gated getInst] getName] [$gated getInst] }
      }
    }
  }

  # Size the fence to the members at half density, as tall as the capture strip
  set area 0.0
  dict for {name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set strip [lindex [[$capture getRegion] getBoundaries] 0]
  set x0 [$strip xMax]
  set y0 [$strip yMin]
  set y1 [$strip yMax]
  set site_width [expr {round(0.054 * $dbu)}]
  set width [expr {int(ceil($area / $density / ($y1 - $y0) / $site_width)) * $site_width}]
  set x1 [expr {$x0 + $width}]
  set region [odb::dbRegion_create $block lane_${lane}_write]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region lane_${lane}_write]

  # Move each member into the fence at its own height
  set middle [expr {($x0 + $x1) / 2}]
  dict for {name inst} $members {
    lassign [$inst getLocation] x y
    set y [expr {min(max($y, $y0), $y1 - [[$inst getMaster] getHeight])}]
    set x [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}]
    $group addInst $inst
    $inst setLocation $x $y
  }
  puts "lane_regions: lane $lane, [dict size $members] write-side registers and gates fenced in x\
    [expr {double($x0) / $dbu}] to [expr {double($x1) / $dbu}] um, [format %.1f [expr {$area / $dbu / $dbu}]] um2 of cells"
}
