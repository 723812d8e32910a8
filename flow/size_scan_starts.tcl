# Size up the scan flops that launch the worst setup paths
#
# flow.mk puts every SDF* cell on the do-not-use list, so that synthesis and
# repair add no scan flops; that also keeps repair from sizing the SDFHx1
# flops that scan_swap.tcl placed. A slow start flop that drives many loads
# then bounds the setup margin (run 7: +13.5 ps at SS, +19.4 ps with three
# start flops at SDFHx3 in a timer-only what-if).
#
# After the tree and before timing repair, this step finds the internal
# endpoints within CMSRX_SIZE_SCAN_STARTS ps of failing setup, swaps each
# SDFHx1 that launches one of their paths for the SDFHx3 of the same flavour
# (same pins, same function, stronger output), and repeats until no start
# flop changes. Ports are left out, since their budgets follow the tree. The
# swapped flops are legalized by the detailed placement that follows repair.
# The step is off unless CMSRX_SIZE_SCAN_STARTS is set.

proc size_scan_starts {window} {
  set db [ord::get_db]
  set swapped {}
  while {1} {
    set changed 0
    foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $window] {
      if {[get_property [get_property $path endpoint] is_port]} continue
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} continue
      set cell [get_cells -of_objects $start]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {![regexp {^SDFHx1_ASAP7_75t_(.*)$} $master -> flavour]} continue
      set target SDFHx3_ASAP7_75t_$flavour
      if {[$db findMaster $target] eq "NULL"} { error "size_scan_starts: no $target" }
      replace_cell $cell $target
      dict set swapped $name $master
      incr changed
    }
    if {$changed == 0} break
    estimate_parasitics -placement
  }
  puts "size_scan_starts: [dict size $swapped] start flops within $window ps sized from SDFHx1 to SDFHx3"
  foreach name [dict keys $swapped] { puts "size_scan_starts:   $name" }
}
