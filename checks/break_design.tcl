# Bad inputs for the self-test of the checks

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set fault $::env(CHECK_FAULT)

# Return stages of chain 1 from the flow's chain report
proc chain_stages {path first count} {
  set report [open $path]
  set stages {}
  set chain -1
  while {[gets $report line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> chain]} continue
    if {$chain == 1} { lappend stages [string trim $line] }
  }
  close $report
  set insts {}
  foreach name [lrange $stages $first [expr {$first + $count - 1}]] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "break_design: no instance $name" }
    lappend insts $inst
  }
  return $insts
}

# Move a stage's scan input to another net
proc rewire {inst net} {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $net
  puts "break_design: [$inst getName]/SI now on [$net getName]"
}

switch $fault {
  chain_swap {
    # Swap the second and third of four stages
    lassign [chain_stages $::env(CHECK_CHAINS) 10 4] first second third fourth
    set after_first [[$second findITerm SI] getNet]
    set after_second [[$third findITerm SI] getNet]
    set after_third [[$fourth findITerm SI] getNet]
    rewire $third $after_first
    rewire $second $after_third
    rewire $fourth $after_second
    write_verilog $::env(CHECK_OUT)
  }
  chain_rewire {
    # Skip one stage
    lassign [chain_stages $::env(CHECK_CHAINS) 10 3] first second third
    rewire $third [[$second findITerm SI] getNet]
    write_verilog $::env(CHECK_OUT)
  }
  core {
    # Shrink the core to two thirds of its height
    set core [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] \
      [expr {[$core yMin] + 2 * [$core dy] / 3}]]
    write_db $::env(CHECK_OUT)
  }
  slvt {
    # Turn every RVT cell into its SLVT twin
    set db [ord::get_db]
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin]} continue
      set master [$db findMaster $twin]
      if {$master ne "NULL"} { $inst swapMaster $master }
    }
    write_db $::env(CHECK_OUT)
  }
  default { error "break_design: unknown fault $fault" }
}
puts "break_design: wrote $::env(CHECK_OUT) with fault $fault"
