# -----------------------------------------------------------------------------
# config.mk : bank-pair flow settings of the spare-cell base
# -----------------------------------------------------------------------------

include flow/ilex_bank_pair/config.mk

# =============================================================================
# Placement
# =============================================================================

# Spare clusters are placed and fixed ahead of the first global placement,
# so that the design's cells are placed around them.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/ilex_bank_pair-sp/spares.tcl
