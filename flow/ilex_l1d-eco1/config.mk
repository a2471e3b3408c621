# -----------------------------------------------------------------------------
# config.mk : final stages of ECO 1 on the spare-cell base's top
# -----------------------------------------------------------------------------

include flow/ilex_l1d-sp/config.mk

# ---- Finish ------------------------------------------------------------------

# The ECO's database is the edited base: the final report gives M8 and M9
# their resistance and repairs nothing, so no cell changes after the edit.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl
