# ------------------------------------------------------------------------------
# prattle_sbd_shift.sdc : scan shift mode constraints
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_host -period 40.0 [get_ports clk_host]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 1.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Inferred gating in a clock path gets the margins of the integrated gates
set_clock_gating_check -setup 0.10 -hold 0.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# The reset pins drive the resets directly, bypassing the synchronizers
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk_core: memory port and chains 0 to 5
# ------------------------------------------------------------------------------
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {mem_rd_data[*] mem_rd_valid mem_req_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {mem_req_addr[*] mem_req_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$core_outside -max 20.0 $core_inputs
set_input_delay  {*}$core_outside -min  0.0 $core_inputs
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min  0.0 $core_outputs

# ------------------------------------------------------------------------------
# clk_host: results stream and chain 6
# ------------------------------------------------------------------------------
set host_outside [at_mean_arrival clk_host]
set host_inputs [get_ports {res_ready scan_in[6]}]
set host_outputs [get_ports {res_data[*] res_valid res_last scan_out[6]}]

set_input_delay  {*}$host_outside -max 20.0 $host_inputs
set_input_delay  {*}$host_outside -min  0.0 $host_inputs
set_output_delay {*}$host_outside -max 20.0 $host_outputs
set_output_delay {*}$host_outside -min  0.0 $host_outputs

# ------------------------------------------------------------------------------
# clk_ring: register ring and chain 7
# ------------------------------------------------------------------------------
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame scan_in[7]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame scan_out[7]}]

set_input_delay  {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay  {*}$ring_outside -min  0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min  0.0 $ring_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# The tester holds the reset pins steady while it shifts. They get the
# budget of every other pin, half the shift period.
set reset_inputs [get_ports {rst_core_n rst_host_n rst_ring_n}]
set_max_delay 20.0 -ignore_clock_latency -from $reset_inputs
# An asynchronous pin has no hold relation
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# The shift clocks stay asynchronous to each other, and no chain crosses
# between them. Functional crossings keep the bound of one shift period.

# Results FIFO write pointer and core-side reset release into clk_host
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]

# Results FIFO read pointer and host reset into clk_core
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]

# Static configuration, descriptor writes and start into clk_core
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Engine status into clk_ring
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
