# Floorplan hook

# Stop if the scan swap did not run on this netlist
set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} {
  error "post_floorplan: $plain flops are not scan flops; run the scan swap on 1_synth.odb first"
}
