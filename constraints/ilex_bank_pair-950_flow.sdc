# -----------------------------------------------------------------------------
# ilex_bank_pair-950_flow.sdc : bank-pair functional timing with scan free
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk      -period 1053  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

source constraints/ilex_bank_pair_common.sdc

# =============================================================================
# Core interfaces
# =============================================================================

set core_clock [at_mean_arrival clk]

# Per-bus budgets from the budget table
source constraints/ilex_bank_pair-950_budgets.sdc

# =============================================================================
# Ring
# =============================================================================

set ring_clock [at_mean_arrival ring_clk]

# Ring from the neighbouring station's registers
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_frame*}]
set_input_delay {*}$ring_clock -max 3000 $ring_inputs
set_input_delay {*}$ring_clock -min 0    $ring_inputs

set ring_outputs [get_ports ring_in_ready]
set_output_delay {*}$ring_clock -max 3000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# The last pair's ring exit runs to the die's west pins, so it takes the
# top's 5 ns ring budget and the wire across the die, 370 ps in flat timing
# of top_route_07, with 230 ps of margin
set ring_exit_inputs [get_ports ring_out_ready]
set_input_delay {*}$ring_clock -max 5600 $ring_exit_inputs
set_input_delay {*}$ring_clock -min 0    $ring_exit_inputs

set ring_exit_outputs [get_ports {ring_out_valid ring_out_frame*}]
set_output_delay {*}$ring_clock -max 5600 $ring_exit_outputs
set_output_delay {*}$ring_clock -min 0    $ring_exit_outputs

# =============================================================================
# Scan
# =============================================================================

# The last chain holds the ring clock's flip-flops, the others the core's
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core_clock -max 500 $scan_inputs
set_input_delay {*}$core_clock -min 0   $scan_inputs

set ring_scan_input [get_ports {scan_in[11]}]
set_input_delay {*}$ring_clock -max 500 $ring_scan_input
set_input_delay {*}$ring_clock -min 0   $ring_scan_input

# Chains leave through a lockup latch that opens on the falling edge
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$core_clock -max 300 $scan_outputs
set_output_delay {*}$core_clock -min 0   $scan_outputs

set ring_scan_output [get_ports {scan_out[11]}]
set_output_delay {*}$ring_clock -max 300 $ring_scan_output
set_output_delay {*}$ring_clock -min 0   $ring_scan_output

source constraints/ilex_bank_pair-950_crossings.sdc
