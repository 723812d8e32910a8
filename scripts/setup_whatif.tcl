# What-if on the routed database: how much func setup margin at SS would
# larger scan flops give on the worst internal paths?
#
# Reads the final database with its SPEF at SS, with the 5% cell derates of
# the sign-off, finds the internal endpoints (ports left out, since their
# budgets follow the clock tree) within WHATIF_WINDOW ps of failing, swaps the
# SDFHx1 at each start point for SDFHx3 in the timer only, and repeats until
# no start point changes. It reports the worst internal slack before and
# after, and the worst path left. Nothing is written back.
#
# Environment: FLOW_HOME, WHATIF_ODB, WHATIF_SPEF, WHATIF_SDC,
# WHATIF_WINDOW (ps, default 30).

foreach name {FLOW_HOME WHATIF_ODB WHATIF_SPEF WHATIF_SDC} {
  if {![info exists ::env($name)]} { error "setup_whatif: $name is not set" }
}
set window 30
if {[info exists ::env(WHATIF_WINDOW)]} { set window $::env(WHATIF_WINDOW) }

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set read 0
foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
  foreach flavour {LVT RVT SLVT} {
    set path $lib_dir/asap7sc7p5t_[format $family $flavour]
    if {![file exists $path]} { error "setup_whatif: $path is missing" }
    read_liberty $path
    incr read
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
puts "setup_whatif: $read SS libraries and the two SRAM views read"

read_db $::env(WHATIF_ODB)
read_sdc $::env(WHATIF_SDC)
read_spef $::env(WHATIF_SPEF)
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05

# Internal endpoints within the window, worst first
proc internal_paths {window} {
  set kept {}
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $window] {
    if {[get_property [get_property $path endpoint] is_port]} continue
    lappend kept $path
  }
  if {$kept eq {}} { error "setup_whatif: no internal endpoint within $window ps" }
  return $kept
}

set paths [internal_paths $window]
puts [format "setup_whatif: before, %d internal endpoints within %s ps, worst %.1f ps" \
  [llength $paths] $window [get_property [lindex $paths 0] slack]]

set swapped {}
while {1} {
  set changed 0
  foreach path $paths {
    set inst [get_cells -of_objects [get_property $path startpoint]]
    if {[regexp {^SDFHx1_ASAP7_75t_(.*)$} [get_property $inst ref_name] -> flavour]} {
      replace_cell $inst SDFHx3_ASAP7_75t_$flavour
      dict set swapped [get_full_name $inst] 1
      incr changed
    }
  }
  set paths [internal_paths $window]
  if {$changed == 0} break
}
puts [format "setup_whatif: after %d start flops to SDFHx3, %d internal endpoints within %s ps, worst %.1f ps" \
  [dict size $swapped] [llength $paths] $window [get_property [lindex $paths 0] slack]]
puts "setup_whatif: swapped [join [dict keys $swapped] {, }]"
puts "setup_whatif: worst internal path left"
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 \
  -to [get_property [lindex $paths 0] endpoint]
