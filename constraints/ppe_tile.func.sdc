# ===========================================================================
# ppe_tile.func.sdc   Tile constraints, functional mode
# ===========================================================================

# Port budgets of the tile
#
#   core_clk ports are registered at the top, a few tens of um from the pins,
#   and count from the mean clock arrival of the tile's registers. The top
#   keeps half the period for clock-to-output, wire and setup:
#
#     outside   976.6 / 2             = 488.3 ps   input and output delay
#     inside    976.6 - 488.3 - 30    = 458.3 ps   pin to register, before derate
#
#   ring_clk ports pass from tile to tile. Each tile keeps 4 ns of the 10 ns
#   period, which leaves 2 ns for the wire and buffers of each hop:
#
#     outside   6000 ps                            input and output delay
#     inside    10000 - 6000 - 30     = 3970 ps
#
#   Minimum delays are 0, and hold across the tile's edge is judged flat.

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

# The banks' Liberty is characterised at the typical corner only, so their
# arcs carry 10% each way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ---------------------------------------------------------------------------
# Test ports
# ---------------------------------------------------------------------------

# Functional operation holds both test controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Port electrical
# ---------------------------------------------------------------------------

# Timing views for the level above leave the drivers out, since a view
# would count them into every arc.
if {![info exists ::timing_model] || !$::timing_model} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# core_clk interfaces
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [expr {$core_period / 2}]
set core_reference [at_mean_arrival core_clk]

# Subcarriers in
set subcarrier_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_reference -max $core_outside $subcarrier_inputs
set_input_delay {*}$core_reference -min 0 $subcarrier_inputs

# Results out
set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*] res_last}]
set_input_delay {*}$core_reference -max $core_outside $result_inputs
set_input_delay {*}$core_reference -min 0 $result_inputs
set_output_delay {*}$core_reference -max $core_outside $result_outputs
set_output_delay {*}$core_reference -min 0 $result_outputs

# Ranging out
set ranging_inputs [get_ports rgr_ready]
set ranging_outputs [get_ports {rgr_valid rgr_data[*]}]
set_input_delay {*}$core_reference -max $core_outside $ranging_inputs
set_input_delay {*}$core_reference -min 0 $ranging_inputs
set_output_delay {*}$core_reference -max $core_outside $ranging_outputs
set_output_delay {*}$core_reference -min 0 $ranging_outputs

# Chains 0 to 6 hold core_clk registers. Their ends carry no data while
# scan_en is low, but keep the budget of the other ports.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max $core_outside $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max $core_outside $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs

# ---------------------------------------------------------------------------
# ring_clk interfaces
# ---------------------------------------------------------------------------

set ring_outside 6000
set ring_reference [at_mean_arrival ring_clk]

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_reference -max $ring_outside $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max $ring_outside $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# Chain 7 holds the ring_clk registers
set ring_scan_inputs [get_ports {scan_in[7]}]
set ring_scan_outputs [get_ports {scan_out[7]}]
set_input_delay {*}$ring_reference -max $ring_outside $ring_scan_inputs
set_input_delay {*}$ring_reference -min 0 $ring_scan_inputs
set_output_delay {*}$ring_reference -max $ring_outside $ring_scan_outputs
set_output_delay {*}$ring_reference -min 0 $ring_scan_outputs

# ---------------------------------------------------------------------------
# Asynchronous inputs and clock crossings
# ---------------------------------------------------------------------------

# The resets are asynchronous at the pins and enter through the reset
# synchronizers. Their wires are held to one core period so that a reset
# reaches every synchronizer within a cycle; hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Words between the clocks pass through synchronized handshakes, which take
# two cycles of the receiving clock. Each data path is held to one core
# period so that it settles before its handshake; hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
