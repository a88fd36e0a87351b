# ------------------------------------------------------------------------------
# prattle_sbd_func.sdc : functional mode constraints
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk_core -period  8.0 [get_ports clk_core]
create_clock -name clk_host -period 10.0 [get_ports clk_host]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.24 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_host]
set_clock_uncertainty -setup 1.20 [get_clocks clk_ring]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Inferred gating in a clock path gets the margins of the integrated gates
set_clock_gating_check -setup 0.10 -hold 0.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan shift is off, so every flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers drive the resets, not the pins
set_case_analysis 0 [get_ports test_mode]
# The chip holds the scan inputs low outside test
set_case_analysis 0 [get_ports {scan_in[*]}]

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
# Memory port, clk_core
# ------------------------------------------------------------------------------
set core_outside [at_mean_arrival clk_core]
set memory_inputs [get_ports {mem_rd_data[*] mem_rd_valid mem_req_ready}]
set memory_outputs [get_ports {mem_req_addr[*] mem_req_valid}]

set_input_delay  {*}$core_outside -max 3.6 $memory_inputs
set_input_delay  {*}$core_outside -min 0.5 $memory_inputs
set_output_delay {*}$core_outside -max 3.2 $memory_outputs
set_output_delay {*}$core_outside -min 0.0 $memory_outputs

# ------------------------------------------------------------------------------
# Results stream, clk_host
# ------------------------------------------------------------------------------
set host_outside [at_mean_arrival clk_host]
set results_inputs [get_ports res_ready]
set results_outputs [get_ports {res_data[*] res_valid res_last}]

set_input_delay  {*}$host_outside -max 4.0 $results_inputs
set_input_delay  {*}$host_outside -min 0.0 $results_inputs
set_output_delay {*}$host_outside -max 4.0 $results_outputs
set_output_delay {*}$host_outside -min 0.0 $results_outputs

# ------------------------------------------------------------------------------
# Register ring, clk_ring
# ------------------------------------------------------------------------------
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]

set_input_delay  {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay  {*}$ring_outside -min  0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min  0.0 $ring_outputs

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------
# Each scan_out is gated by scan_en, so it is a constant in this mode and
# needs no delay.

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Every reset pin asserts asynchronously and is released through a
# synchronizer, and each one also reaches clk_core registers. One clk_core
# period bounds the reset trees.
set reset_inputs [get_ports {rst_core_n rst_host_n rst_ring_n}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_inputs
# An asynchronous pin has no hold relation
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# The three clocks are asynchronous. Each crossing passes a synchronizer, or
# carries configuration and Gray pointers that stay stable for longer than
# its bound. The bound is one clk_core period or the destination period,
# whichever is smaller, which is 8 ns for every pair.

# Results FIFO write pointer and core-side reset release into clk_host
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]

# Results FIFO read pointer and host reset into clk_core
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]

# Static configuration, descriptor writes and start into clk_core
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Engine status into clk_ring
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
