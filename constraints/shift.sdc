# cmsrx scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Shift mode: every clock mux passes scan_clk, every clock gate is open and
# every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Scan ports, against the tester
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -max 3000 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -max 3000 [get_ports {scan_out[*]}]

# Functional ports
# The functional ports carry no test data in shift. They are bounded to one
# core period, so that no path from or to a pin is left untimed.
set functional_inputs [get_ports {lane_* dm_* ahb_* hresetn} -filter "direction == input"]
set functional_outputs [get_ports {dm_* ahb_*} -filter "direction == output"]
set_max_delay 941 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 941 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# Reset into the reset synchronizers
# rst_n is asynchronous to scan_clk, so it is bounded like a crossing.
set reset_stages [get_cells {u_core_reset.first_stage* u_lane_i_reset.first_stage* u_lane_q_reset.first_stage*}]
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n] -to $reset_stages
set_false_path -hold -from [get_ports rst_n] -to $reset_stages
