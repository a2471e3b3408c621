# -----------------------------------------------------------------------------
# config.mk : bank-pair flow settings of the 950 MHz grade
# -----------------------------------------------------------------------------

include flow/ilex_bank_pair/config.mk

# =============================================================================
# Sources
# =============================================================================

export SDC_FILE      = constraints/ilex_bank_pair-950_flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# =============================================================================
# Repair
# =============================================================================

# Repair aims 20 ps past zero. A new layout moves the partition's own share
# of an input bus by up to 27 ps, and a closure on the budgets derived after
# the first closure met setup by 0.3 ps on miss_take (pair950_route_04).
export SETUP_SLACK_MARGIN = 20

# Repair keeps the port buffers: aiming past zero, it took the input buffer
# off fill_set[0], which sign-off's electrical check fails (pair950_route_05).
export SKIP_BUFFER_REMOVAL = 1
