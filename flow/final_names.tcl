# Final database clean-up

read_db $::env(FINAL_ODB)

# Rename every instance whose name is also a net's name
# Repair and the scan-enable tree can leave a buffer named like the net it
# drives. The final netlist and the SPEF then hold one name for two objects,
# which Yosys refuses and which leaves the net without parasitics.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    set new_name "${name}_cell"
    while {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
      append new_name _x
    }
    $inst rename $new_name
    incr renamed
  }
}
puts "final_names: renamed $renamed instances that shared a net's name"

# Give each port's net the port's name
# Repair can split a port's net and leave the port's name on the inner part,
# and the written netlist then joins the two.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName] || [$bterm getSigType] in {POWER GROUND}} continue
  set other [$block findNet [$bterm getName]]
  if {$other ne "NULL"} {
    set new_name "[$bterm getName]_core"
    while {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} { append new_name _x }
    $other rename $new_name
  }
  $net rename [$bterm getName]
  incr renamed
}
puts "final_names: renamed $renamed port nets after their ports"

# Tie the supply pins of cells added after the power grid
# global_connect skips cells marked do-not-touch (the lane delay buffers), so
# the mark is lifted around it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "final_names: $unconnected supply pins left on no net"
if {$unconnected > 0} {
  error "supply pins left unconnected"
}

write_db $::env(FINAL_ODB)
