# Global routing hook

# Reserve more of the lower layers
# M2 and M3 carry the cells' pin access, so leaving them emptier at global
# route shortens detailed routing.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# Keep the scan inputs out of the flow's hold repair
# post_global_route.tcl repairs them at their own margin.
source $::env(CMSRX_FLOW)/scan_hold.tcl
hold_scan_inputs_off

# Route the clock nets on M4 to M7
# The trees are built and repaired with clock wires estimated on M5. Left to
# the signal layers, a leaf of 30 sinks was routed mostly on M3, at nearly
# twice M5's resistance per um, and its far sinks saw 90.7 ps of slew at TT.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
