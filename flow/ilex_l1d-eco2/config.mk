# -----------------------------------------------------------------------------
# config.mk : final stages of ECO 2 on ECO 1's top
# -----------------------------------------------------------------------------

include flow/ilex_l1d-sp/config.mk

# ---- Finish ------------------------------------------------------------------

# The final report gives M8 and M9 their resistance and repairs nothing, so
# no cell changes after the edit.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl
