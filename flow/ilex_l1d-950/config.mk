# -----------------------------------------------------------------------------
# config.mk : layout settings of the ilex_l1d top level, 950 MHz grade
# -----------------------------------------------------------------------------

include flow/ilex_l1d/config.mk

# ---- Design ------------------------------------------------------------------

export SDC_FILE     = $(PROJECT_ROOT)/constraints/ilex_l1d-950_flow.sdc
export TOP_FLOW_SDC = $(PROJECT_ROOT)/constraints/ilex_l1d-950_flow.sdc
