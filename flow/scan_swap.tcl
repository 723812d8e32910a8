# Scan flop swap

# The kit's scan flop SDFH has the pins of DFFHQN plus SE and SI, and the
# same output polarity, so each DFFHQN is replaced by the SDFH of its drive.
# The flow's scan_replace crashes on this kit, so the swap is done in the
# database. It runs on the synthesized database before the floorplan, in a
# session without constraints, because an exception that names a flop loses
# it when the flop is re-created in a session that has read them.

set database $::env(FLOW_RESULTS)/1_synth.odb
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap each flop
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} continue
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    lappend kept "[$inst getName] ($master_name)"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]"
  }

  # Keep the connections, then replace the instance under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops"
if {[llength $kept]} {
  error "scan_swap: flops without a scan twin: [lrange $kept 0 19]"
}

# Write the database back only if it changed, so that make sees it as new
if {$swapped} {
  write_db $database
  puts "scan_swap: wrote $database"
}
