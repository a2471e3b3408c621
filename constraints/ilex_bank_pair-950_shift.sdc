# -----------------------------------------------------------------------------
# ilex_bank_pair-950_shift.sdc : bank-pair constraints, scan shift mode
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Shift mode holds the scan enable high, so only chain paths reach the
# flip-flops and every clock gate passes its clock.
set_case_analysis 1 [get_ports scan_en]

source constraints/ilex_bank_pair_common.sdc

# =============================================================================
# Ports
# =============================================================================

set core_clock [at_mean_arrival clk]

# The core buses keep their functional min budgets, since the same top
# registers launch them in shift, and take half the shift period as max.
source constraints/ilex_bank_pair-950_budgets.sdc

set core_inputs [get_ports {rst_n req_* rsp_take* miss_take* grant_accept* grant_lock* evict_take* fill_valid* fill_set* fill_word* fill_data* fill_error* fill_last*}]
set_input_delay {*}$core_clock -max 5000 $core_inputs

set_input_delay {*}$core_clock -max 5000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0    [get_ports scan_en]

# Chains start at the top's scan pins, behind the wire to the partition
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core_clock -max 5300 $scan_inputs
set_input_delay {*}$core_clock -min 0    $scan_inputs

set core_outputs [get_ports {credit* fill_credit* rsp_valid* rsp_data* rsp_id* miss_valid* miss_kind* miss_replace* miss_tag* miss_set* miss_word* miss_id* miss_victim_valid* miss_victim_tag* evict_valid* evict_word* evict_data* evict_last* evict_none*}]
set_output_delay {*}$core_clock -max 5000 $core_outputs

# Chains leave through a lockup latch that opens half a cycle late. The
# last chain holds the ring clock's flip-flops, the others the core's.
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$core_clock -max 4500 $scan_outputs
set_output_delay {*}$core_clock -min 0    $scan_outputs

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

set ring_scan_input [get_ports {scan_in[11]}]
set_input_delay {*}$ring_clock -max 5300 $ring_scan_input
set_input_delay {*}$ring_clock -min 0    $ring_scan_input

set ring_scan_output [get_ports {scan_out[11]}]
set_output_delay {*}$ring_clock -max 4500 $ring_scan_output
set_output_delay {*}$ring_clock -min 0    $ring_scan_output

source constraints/ilex_bank_pair-950_crossings.sdc
