# -----------------------------------------------------------------------------
# ilex_l1d-950_flow.sdc : top-level functional timing with scan free
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk      -period 1053  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

source constraints/ilex_l1d_common.sdc

# =============================================================================
# Load-store ports (south)
# =============================================================================

set core_clock [at_mean_arrival clk]

set load_store_inputs [get_ports {ls_ld0_valid ls_ld0_addr* ls_ld0_id* ls_ld1_valid ls_ld1_addr* ls_ld1_id* ls_st_valid ls_st_addr* ls_st_be* ls_st_data* ls_st_id*}]
set_input_delay {*}$core_clock -max 420 $load_store_inputs
set_input_delay {*}$core_clock -min 0   $load_store_inputs

set load_store_outputs [get_ports {ls_ld0_ready ls_ld1_ready ls_st_ready ls_rsp0_* ls_rsp1_*}]
set_output_delay {*}$core_clock -max 420 $load_store_outputs
set_output_delay {*}$core_clock -min 0   $load_store_outputs

# =============================================================================
# L2 ports (north)
# =============================================================================

set l2_inputs [get_ports {l2_req_ready l2_req_idle l2_fill_valid l2_fill_tag* l2_fill_data* l2_fill_error l2_wb_ready}]
set_input_delay {*}$core_clock -max 640 $l2_inputs
set_input_delay {*}$core_clock -min 0   $l2_inputs

set l2_outputs [get_ports {l2_req_valid l2_req_addr* l2_req_tag* l2_fill_ready l2_wb_valid l2_wb_addr* l2_wb_data* l2_wb_mask*}]
set_output_delay {*}$core_clock -max 640 $l2_outputs
set_output_delay {*}$core_clock -min 0   $l2_outputs

# =============================================================================
# Ring (west)
# =============================================================================

set ring_clock [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_frame* ring_out_ready}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0    $ring_inputs

set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_frame*}]
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# =============================================================================
# Scan
# =============================================================================

# Ring clock chains: bit 11 of each partition's twelve, and the top's last
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31] scan_in[32] scan_in[33] scan_in[34] scan_in[36] scan_in[37] scan_in[38] scan_in[39] scan_in[40] scan_in[41] scan_in[42] scan_in[43] scan_in[44] scan_in[45] scan_in[46] scan_in[48] scan_in[49] scan_in[50] scan_in[51] scan_in[52] scan_in[53] scan_in[54] scan_in[55] scan_in[56] scan_in[57] scan_in[58]}]
set_input_delay {*}$core_clock -max 420 $scan_inputs
set_input_delay {*}$core_clock -min 0   $scan_inputs

set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31] scan_out[32] scan_out[33] scan_out[34] scan_out[36] scan_out[37] scan_out[38] scan_out[39] scan_out[40] scan_out[41] scan_out[42] scan_out[43] scan_out[44] scan_out[45] scan_out[46] scan_out[48] scan_out[49] scan_out[50] scan_out[51] scan_out[52] scan_out[53] scan_out[54] scan_out[55] scan_out[56] scan_out[57] scan_out[58]}]
set_output_delay {*}$core_clock -max 420 $scan_outputs
set_output_delay {*}$core_clock -min 0   $scan_outputs

set ring_scan_inputs [get_ports {scan_in[11] scan_in[23] scan_in[35] scan_in[47] scan_in[59]}]
set_input_delay {*}$ring_clock -max 420 $ring_scan_inputs
set_input_delay {*}$ring_clock -min 0   $ring_scan_inputs

set ring_scan_outputs [get_ports {scan_out[11] scan_out[23] scan_out[35] scan_out[47] scan_out[59]}]
set_output_delay {*}$ring_clock -max 420 $ring_scan_outputs
set_output_delay {*}$ring_clock -min 0   $ring_scan_outputs

# =============================================================================
# Resets
# =============================================================================

set_input_delay {*}$core_clock -max 420 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0   [get_ports rst_n]
set_input_delay {*}$ring_clock -max 420 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0   [get_ports ring_rst_n]

source constraints/ilex_l1d-950_crossings.sdc
