# ===========================================================================
# ppe_top.func.sdc   Top constraints, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set core_period 976.5625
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

# Functional operation holds both test controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Port electrical
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# West: FFT bus and ranging return
# ---------------------------------------------------------------------------

# The demodulator's own flops drive and capture these wires, so the budget
# counts from the clock pin and the insertion delay comes out of it.
set west_outside 635
set west_inputs [get_ports {fft_valid fft_data[*]}]
set west_outputs [get_ports {rng_valid rng_data[*]}]
set_input_delay -clock core_clk -max $west_outside $west_inputs
set_input_delay -clock core_clk -min 0 $west_inputs
set_output_delay -clock core_clk -max $west_outside $west_outputs
set_output_delay -clock core_clk -min 0 $west_outputs

# ---------------------------------------------------------------------------
# East: AXI4-Stream results
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set east_outside 440
set core_reference [at_mean_arrival core_clk]
set east_inputs [get_ports m_axis_tready]
set east_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tid[*]}]
set_input_delay {*}$core_reference -max $east_outside $east_inputs
set_input_delay {*}$core_reference -min 0 $east_inputs
set_output_delay {*}$core_reference -max $east_outside $east_outputs
set_output_delay {*}$core_reference -min 0 $east_outputs

# ---------------------------------------------------------------------------
# South: register ring
# ---------------------------------------------------------------------------

set ring_outside 4500
set ring_reference [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_reference -max $ring_outside $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max $ring_outside $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# ---------------------------------------------------------------------------
# Scan chain ends
# ---------------------------------------------------------------------------

# The chain ends carry no data while scan_en is low. They keep a nominal
# fifth of their clock's period each way, so that no endpoint goes untimed,
# and the route from the south pins to the first and last tile fits in it.
set core_scan_outside [expr {$core_period / 5}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[8]}]
set_input_delay {*}$core_reference -max $core_scan_outside $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max $core_scan_outside $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs

set ring_scan_outside [expr {$ring_period / 5}]
set ring_scan_inputs [get_ports {scan_in[7] scan_in[9]}]
set ring_scan_outputs [get_ports {scan_out[7] scan_out[9]}]
set_input_delay {*}$ring_reference -max $ring_scan_outside $ring_scan_inputs
set_input_delay {*}$ring_reference -min 0 $ring_scan_inputs
set_output_delay {*}$ring_reference -max $ring_scan_outside $ring_scan_outputs
set_output_delay {*}$ring_reference -min 0 $ring_scan_outputs

# ---------------------------------------------------------------------------
# Asynchronous inputs and clock crossings
# ---------------------------------------------------------------------------

# The resets are asynchronous at the pins and enter through the reset
# synchronizers of the top and of each tile. Their wires are held to one
# core period so that a reset reaches every synchronizer within a cycle;
# hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Words between the clocks pass through synchronized handshakes, which take
# two cycles of the receiving clock. Each data path is held to one core
# period so that it settles before its handshake; hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
