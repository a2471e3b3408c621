# -----------------------------------------------------------------------------
# ilex_l1d_flow.sdc : top-level functional timing with scan free
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk      -period 1176  [get_ports clk]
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

set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_clock -max 420 $scan_inputs
set_input_delay {*}$core_clock -min 0   $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core_clock -max 420 $scan_outputs
set_output_delay {*}$core_clock -min 0   $scan_outputs

source constraints/ilex_l1d_crossings.sdc
