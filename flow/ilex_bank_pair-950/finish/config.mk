# -----------------------------------------------------------------------------
# config.mk : bank-pair settings from clock tree to GDS, 950 MHz grade
# -----------------------------------------------------------------------------

include flow/ilex_bank_pair/finish/config.mk

# =============================================================================
# Sources
# =============================================================================

export SDC_FILE        = constraints/ilex_bank_pair-950_flow.sdc
export FLOW_SDC_FILE   = $(SDC_FILE)
export PAIR_FINISH_SDC = constraints/ilex_bank_pair-950_flow.sdc

# =============================================================================
# Repair
# =============================================================================

# As at placement: repair aims 20 ps past zero (pair950_route_04).
export SETUP_SLACK_MARGIN = 20

# Repair keeps the port buffers: aiming past zero, it took the input buffer
# off fill_set[0], which sign-off's electrical check fails (pair950_route_05).
export SKIP_BUFFER_REMOVAL = 1
