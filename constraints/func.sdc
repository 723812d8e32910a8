# cmsrx functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Look up the registers at one end of a crossing, and stop if none matches
proc crossing_registers {patterns} {
  set cells [get_cells -quiet $patterns]
  if {[llength $cells] == 0} {
    error "no register matches $patterns"
  }
  return $cells
}

# Clocks
create_clock -name core_clk -period 941.1 [get_ports core_clk]
create_clock -name lclk_i -period 1157.4 [get_ports lclk_i]
create_clock -name lclk_q -period 1157.4 [get_ports lclk_q]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Functional mode: the clock muxes pass the functional clocks and the scan
# flops take their data inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# ADC lane I, data valid 250 ps either side of the rising edge at the pins
set lane_i_inputs [get_ports {lane_i_data[*] lane_i_valid}]
set_input_delay -clock lclk_i -min 250 $lane_i_inputs
set_input_delay -clock lclk_i -max 907.4 $lane_i_inputs

# ADC lane Q
set lane_q_inputs [get_ports {lane_q_data[*] lane_q_valid}]
set_input_delay -clock lclk_q -min 250 $lane_q_inputs
set_input_delay -clock lclk_q -max 907.4 $lane_q_inputs

# Demodulator streams on core_clk
set core_outside [at_mean_arrival core_clk]
set dm_inputs [get_ports {dm_chip_ready dm_est_ready dm_hdr_ready}]
set dm_outputs [get_ports {dm_chip_* dm_est_* dm_hdr_*} -filter "direction == output"]
set_input_delay {*}$core_outside -min 0 $dm_inputs
set_input_delay {*}$core_outside -max 420 $dm_inputs
set_output_delay {*}$core_outside -min 0 $dm_outputs
set_output_delay {*}$core_outside -max 380 $dm_outputs

# AHB-Lite on hclk
set bus_outside [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_*} -filter "direction == input"]
set bus_outputs [get_ports {ahb_*} -filter "direction == output"]
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_input_delay {*}$bus_outside -max 1800 $bus_inputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs
set_output_delay {*}$bus_outside -max 1800 $bus_outputs

# Bus reset
# hresetn is released on an hclk edge and used directly as the hclk domain's
# synchronous reset, so it is timed like the other AHB-Lite inputs.
set_input_delay {*}$bus_outside -min 0 [get_ports hresetn]
set_input_delay {*}$bus_outside -max 1800 [get_ports hresetn]

# Scan ports
# The scan ports carry no data in functional mode, where scan_en holds every
# scan flop on its data input. They are bounded to one core period, so that
# no path from or to a pin is left untimed.
set_max_delay 941 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 941 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Crossings
# Each crossing is bounded to one core period from launch to capture, clock
# latency aside, and has no hold check, because the clocks are asynchronous.

# Reset into the reset synchronizers
set reset_stages [crossing_registers {u_core_reset.first_stage* u_lane_i_reset.first_stage* u_lane_q_reset.first_stage*}]
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n] -to $reset_stages
set_false_path -hold -from [get_ports rst_n] -to $reset_stages

# Lane I FIFO, with the Gray write pointer and overflow toggle into the core, Gray
# read pointer back, and the held words that the core reads once the
# synchronized pointer shows them written
set lane_i_to_core [crossing_registers {u_lane_i.u_fifo.u_write_gray_sync.first_stage* u_lane_i.u_fifo.u_overflow_sync.first_stage*}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks lclk_i] -to $lane_i_to_core
set_false_path -hold -from [get_clocks lclk_i] -to $lane_i_to_core
set lane_i_from_core [crossing_registers {u_lane_i.u_fifo.u_read_gray_sync.first_stage*}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_i_from_core
set_false_path -hold -from [get_clocks core_clk] -to $lane_i_from_core
set lane_i_words [crossing_registers {u_lane_i.u_fifo.g_word*word_register*}]
set_max_delay 941 -ignore_clock_latency -from $lane_i_words -to [get_clocks core_clk]
set_false_path -hold -from $lane_i_words -to [get_clocks core_clk]

# Lane Q FIFO, with the same three crossings as lane I
set lane_q_to_core [crossing_registers {u_lane_q.u_fifo.u_write_gray_sync.first_stage* u_lane_q.u_fifo.u_overflow_sync.first_stage*}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks lclk_q] -to $lane_q_to_core
set_false_path -hold -from [get_clocks lclk_q] -to $lane_q_to_core
set lane_q_from_core [crossing_registers {u_lane_q.u_fifo.u_read_gray_sync.first_stage*}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_q_from_core
set_false_path -hold -from [get_clocks core_clk] -to $lane_q_from_core
set lane_q_words [crossing_registers {u_lane_q.u_fifo.g_word*word_register*}]
set_max_delay 941 -ignore_clock_latency -from $lane_q_words -to [get_clocks core_clk]
set_false_path -hold -from $lane_q_words -to [get_clocks core_clk]

# Configuration bundle: send toggle into the core, acknowledge and request
# toggles back, and the held bundle that the core loads on the send toggle
set config_to_core [crossing_registers {u_config_sync.u_to_core.first_stage*}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to $config_to_core
set_false_path -hold -from [get_clocks hclk] -to $config_to_core
set config_to_bus [crossing_registers {u_config_sync.u_to_hclk.first_stage*}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to $config_to_bus
set_false_path -hold -from [get_clocks core_clk] -to $config_to_bus
set config_held [crossing_registers {u_config_sync.held_*}]
set_max_delay 941 -ignore_clock_latency -from $config_held -to [get_clocks core_clk]
set_false_path -hold -from $config_held -to [get_clocks core_clk]

# Status bundle: send toggle to hclk, acknowledge back, and the snapshot
# that hclk loads on the send toggle
set status_to_bus [crossing_registers {u_status_sync.u_send_sync.first_stage*}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to $status_to_bus
set_false_path -hold -from [get_clocks core_clk] -to $status_to_bus
set status_to_core [crossing_registers {u_status_sync.u_ack_sync.first_stage*}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to $status_to_core
set_false_path -hold -from [get_clocks hclk] -to $status_to_core
set status_held [crossing_registers {u_status_sync.snapshot*}]
set_max_delay 941 -ignore_clock_latency -from $status_held -to [get_clocks hclk]
set_false_path -hold -from $status_held -to [get_clocks hclk]
