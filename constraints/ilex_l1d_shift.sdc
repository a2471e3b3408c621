# -----------------------------------------------------------------------------
# ilex_l1d_shift.sdc : top-level constraints, scan shift mode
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

source constraints/ilex_l1d_common.sdc

# =============================================================================
# Ports
# =============================================================================

set core_clock [at_mean_arrival clk]

set core_inputs [get_ports {ls_ld0_valid ls_ld0_addr* ls_ld0_id* ls_ld1_valid ls_ld1_addr* ls_ld1_id* ls_st_valid ls_st_addr* ls_st_be* ls_st_data* ls_st_id* l2_req_ready l2_req_idle l2_fill_valid l2_fill_tag* l2_fill_data* l2_fill_error l2_wb_ready scan_en scan_in*}]
set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0    $core_inputs

set core_outputs [get_ports {ls_ld0_ready ls_ld1_ready ls_st_ready ls_rsp0_* ls_rsp1_* l2_req_valid l2_req_addr* l2_req_tag* l2_fill_ready l2_wb_valid l2_wb_addr* l2_wb_data* l2_wb_mask* scan_out*}]
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

set ring_clock [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_frame* ring_out_ready}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0    $ring_inputs

set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_frame*}]
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

source constraints/ilex_l1d_crossings.sdc
