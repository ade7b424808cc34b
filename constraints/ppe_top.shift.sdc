# ===========================================================================
# ppe_top.shift.sdc   Top constraints, scan shift mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set core_period 10000.0
set ring_period 10000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Test ports
# ---------------------------------------------------------------------------

# Shift mode holds both test controls high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Port electrical
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# core_clk ports
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set outside 4500
set core_reference [at_mean_arrival core_clk]

# East
set east_inputs [get_ports m_axis_tready]
set east_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tid[*]}]
set_input_delay {*}$core_reference -max $outside $east_inputs
set_input_delay {*}$core_reference -min 0 $east_inputs
set_output_delay {*}$core_reference -max $outside $east_outputs
set_output_delay {*}$core_reference -min 0 $east_outputs

# West: the demodulator's own flops drive and capture these wires in shift
# as in func, on the edge at the pin, and their port registers hang on the
# short west branch. Both directions keep pin timing at the shift budget.
set west_inputs [get_ports {fft_valid fft_data[*]}]
set_input_delay -clock core_clk -max $outside $west_inputs
set_input_delay -clock core_clk -min 0 $west_inputs
set west_outputs [get_ports {rng_valid rng_data[*]}]
set_output_delay -clock core_clk -max $outside $west_outputs
set_output_delay -clock core_clk -min 0 $west_outputs

# Chains 0 to 6 and 8 each run through one tile's core_clk chains and then
# through a strip of the top's own core_clk registers.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[8]}]
set_input_delay {*}$core_reference -max $outside $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max $outside $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs

# ---------------------------------------------------------------------------
# ring_clk ports
# ---------------------------------------------------------------------------

set ring_reference [at_mean_arrival ring_clk]

# South: register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_reference -max $outside $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max $outside $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# Chain 7 runs through the tiles' ring_clk chains, chain 9 through the
# top's own ring_clk registers.
set ring_scan_inputs [get_ports {scan_in[7] scan_in[9]}]
set ring_scan_outputs [get_ports {scan_out[7] scan_out[9]}]
set_input_delay {*}$ring_reference -max $outside $ring_scan_inputs
set_input_delay {*}$ring_reference -min 0 $ring_scan_inputs
set_output_delay {*}$ring_reference -max $outside $ring_scan_outputs
set_output_delay {*}$ring_reference -min 0 $ring_scan_outputs

# ---------------------------------------------------------------------------
# Asynchronous inputs and clock crossings
# ---------------------------------------------------------------------------

set reset_bound 976.5625
set crossing_bound 976.5625

# The resets are asynchronous at the pins and enter through the reset
# synchronizers of the top and of each tile. Their wires are held to one
# functional core period, as in functional mode; hold does not apply.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Asynchronous resets have no hold check
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Words between the clocks pass through synchronized handshakes. The data
# paths keep their functional bound of one core period; hold does not apply.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Handshake data into core_clk has no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Handshake data into ring_clk within one core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Handshake data into ring_clk has no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
