# Clock insertion, skew and lane capture timing of cmsrx

set core_insertion_limit 350.0
set core_skew_limit 80.0
set lane_insertion_limit 120.0
set lane_spread_limit 20.0
set lane_mismatch_limit 40.0
set lane_bits 13
set misses 0

proc finish {passed text} {
  puts "clock_tree: [expr {$passed ? "PASS" : "FAIL"}], $text"
  exit [expr {$passed ? 0 : 1}]
}

proc check {condition text} {
  puts "  [expr {$condition ? "ok  " : "MISS"}] $text"
  if {!$condition} { incr ::misses }
}

foreach name {CHECK_ODB CHECK_CORNER CHECK_SDC CHECK_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { finish 0 "$name is not set" }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {SS FF}} { finish 0 "corner $corner is neither SS nor FF" }
foreach path [list $::env(CHECK_ODB) $::env(CHECK_SDC)] {
  if {![file isfile $path]} { finish 0 "$path is missing" }
}

# Read the corner's libraries
# The SRAMs have a typical view only, which the constraints derate by 10%.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
  foreach flavour {LVT RVT SLVT} {
    set path $lib_dir/asap7sc7p5t_[format $family $flavour $corner]
    if {![file isfile $path]} { finish 0 "$path is missing" }
    read_liberty $path
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
puts "clock_tree: $corner libraries read"

# Read the design, the constraints against a built tree, and parasitics
# Without a SPEF, wires are estimated from placement with the platform's RC,
# or with the file in CHECK_WIRE_RC. CHECK_IDEAL=1 measures with ideal clocks
# to try the script on a placed database, and the verdict is then always FAIL.
set ideal [expr {[info exists ::env(CHECK_IDEAL)] && $::env(CHECK_IDEAL) eq "1"}]
read_db $::env(CHECK_ODB)
set ::clock_tree_built [expr {!$ideal}]
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
  if {[info exists ::env(CHECK_WIRE_RC)] && $::env(CHECK_WIRE_RC) ne ""} {
    source $::env(CHECK_WIRE_RC)
    set parasitics "estimated from placement with $::env(CHECK_WIRE_RC)"
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set parasitics "estimated from placement with the platform's wire RC"
  }
  estimate_parasitics -placement
}
puts "clock_tree: $::env(CHECK_ODB) at $corner, parasitics $parasitics"

# Return a pin's latest arrival in ps, of its rising edge or of either
proc arrival {pin {edges {rise fall}}} {
  set values {}
  foreach edge $edges {
    set value [get_property $pin arrival_max_$edge]
    if {![string is double -strict $value]} { finish 0 "no arrival at [get_full_name $pin]" }
    lappend values $value
  }
  return [tcl::mathfunc::max {*}$values]
}

# Return the insertion of a clock pin from a clock's own pin
proc insertion {pin clock} {
  return [expr {[arrival $pin rise] - [arrival [sta::get_port_pin [get_ports $clock]] rise]}]
}

# Find each lane's capture flops from its pins
foreach lane {i q} {
  set ports [get_ports [list lane_${lane}_data\[*\] lane_${lane}_valid]]
  if {[llength $ports] != $lane_bits} { finish 0 "lane $lane has [llength $ports] data pins, not $lane_bits" }
  set captures($lane) {}
  foreach port $ports {
    set ends [get_fanout -from $port -endpoints_only -flat]
    if {[llength $ends] != 1} {
      finish 0 "[get_full_name $port] reaches [llength $ends] endpoints, not one capture flop"
    }
    set flop [get_cells -of_objects $ends]
    lappend captures($lane) [list $port $ends [get_pins -of_objects $flop -filter "direction == input && is_clock"]]
  }
}

# Refuse an unbuilt tree
# Every clock must be propagated, no clock net may drive more than a leaf's
# worth of pins, and each clock must reach some sinks through clock buffers.
# A lane's capture flops may hang on the clock mux, as a short tree of its own.
set leaf_limit 64
set core_sinks [all_registers -clock [get_clocks core_clk] -clock_pins]
set macros [get_cells -filter "ref_name =~ fakeram*"]
if {[llength $macros] != 10} { finish 0 "[llength $macros] SRAM macros, not 10" }
foreach macro $macros {
  set pin [get_pins -of_objects $macro -filter "is_clock"]
  if {[llength $pin] != 1} { finish 0 "[get_full_name $macro] has [llength $pin] clock pins" }
  if {$pin ni $core_sinks} { lappend core_sinks $pin }
}
set sinks(core_clk) $core_sinks
foreach lane {i q} {
  set sinks(lclk_$lane) [all_registers -clock [get_clocks lclk_$lane] -clock_pins]
}
set problems {}
foreach clock {core_clk lclk_i lclk_q} {
  if {![get_property [get_clocks $clock] is_propagated]} { lappend problems "$clock is not propagated" }
  set buffered 0
  set widest 0
  foreach net [lsort -unique [get_nets -of_objects $sinks($clock)]] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1 && [regexp {^(BUF|INV|CKINV|HB)} [get_property [get_cells -of_objects $driver] ref_name]]} {
      incr buffered
    }
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    if {$loads > $widest} { set widest $loads; set widest_net [get_full_name $net] }
  }
  if {$widest > $leaf_limit} { lappend problems "$clock net $widest_net drives $widest pins" }
  if {$buffered == 0} { lappend problems "$clock reaches no sink through a clock buffer" }
  puts "clock_tree: $clock, [llength $sinks($clock)] sinks, widest clock net $widest pins"
}
if {[llength $problems] && !$ideal} {
  finish 0 "no built clock tree: [join $problems {; }]"
}
puts "clock_tree: [expr {$ideal ? "ideal clocks, not judged" : "clocks propagated through a built tree"}]"

# Measure core_clk from its pin to every register and SRAM
set latest 0.0
set earliest 1e9
foreach pin $core_sinks {
  set value [insertion $pin core_clk]
  if {$value > $latest} { set latest $value; set latest_pin [get_full_name $pin] }
  if {$value < $earliest} { set earliest $value; set earliest_pin [get_full_name $pin] }
}
puts "core_clk at $corner, [llength $core_sinks] clock pins"
check [expr {$latest <= $core_insertion_limit}] \
  [format "insertion %.1f ps at %s (%.0f ps)" $latest $latest_pin $core_insertion_limit]
check [expr {$latest - $earliest <= $core_skew_limit}] \
  [format "skew %.1f ps, earliest %.1f ps at %s (%.0f ps)" [expr {$latest - $earliest}] $earliest \
    $earliest_pin $core_skew_limit]

# Measure each lane's capture flops and write the table
set table [open $::env(CHECK_TABLE) w]
puts $table "Lane capture timing at $corner"
puts $table [string repeat - [string length "Lane capture timing at $corner"]]
puts $table ""
set source [expr {[info exists ::env(CHECK_RUN)] && $::env(CHECK_RUN) ne "" ? $::env(CHECK_RUN) : [file tail $::env(CHECK_ODB)]}]
puts $table "Written by checks/clock_tree.tcl from $source, with parasitics $parasitics."
puts $table "Latest arrivals in ps, each from its own clock or data pin, with the derates of the functional constraints."
puts $table "Mismatch is the data delay less the clock insertion at the same flop."
if {$ideal} { puts $table "The clocks are ideal, so these figures judge nothing." }
puts $table [format "core_clk reaches its %d clock pins in %.1f ps to %.1f ps, a skew of %.1f ps." \
  [llength $core_sinks] $earliest $latest [expr {$latest - $earliest}]]
puts $table ""
set rule "====== ====================== ========= ========= ========"
puts $table $rule
puts $table [format "%-6s %-22s %9s %9s %8s" Lane Pin Clock Data Mismatch]
puts $table $rule
foreach lane {i q} {
  set clocks {}
  set worst 0.0
  set worst_port none
  foreach entry $captures($lane) {
    lassign $entry port data_pin clock_pin
    set insertion [insertion $clock_pin lclk_$lane]
    set delay [expr {[arrival $data_pin] - [arrival [sta::get_port_pin $port]]}]
    set mismatch [expr {$delay - $insertion}]
    lappend clocks $insertion
    if {abs($mismatch) > abs($worst)} { set worst $mismatch; set worst_port [get_full_name $port] }
    puts $table [format "%-6s %-22s %9.1f %9.1f %8.1f" lclk_$lane [get_full_name $port] $insertion $delay $mismatch]
  }
  set spread [expr {[tcl::mathfunc::max {*}$clocks] - [tcl::mathfunc::min {*}$clocks]}]
  puts "lclk_$lane at $corner, $lane_bits capture flops"
  check [expr {[tcl::mathfunc::max {*}$clocks] <= $lane_insertion_limit}] \
    [format "insertion %.1f ps (%.0f ps)" [tcl::mathfunc::max {*}$clocks] $lane_insertion_limit]
  check [expr {$spread <= $lane_spread_limit}] [format "spread %.1f ps (%.0f ps)" $spread $lane_spread_limit]
  check [expr {abs($worst) <= $lane_mismatch_limit}] \
    [format "data against clock %+.1f ps at %s (%.0f ps)" $worst $worst_port $lane_mismatch_limit]
  set summary($lane) [format "lclk_%s: insertion %.1f ps, spread %.1f ps, worst mismatch %+.1f ps" \
    $lane [tcl::mathfunc::max {*}$clocks] $spread $worst]
}
puts $table $rule
puts $table ""
foreach lane {i q} { puts $table $summary($lane) }
close $table
puts "clock_tree: wrote $::env(CHECK_TABLE)"

if {$ideal} { finish 0 "ideal clocks measured at $corner, not judged" }
if {$misses} { finish 0 "$misses misses at $corner" }
finish 1 "core_clk and both lane clocks within their limits at $corner"
