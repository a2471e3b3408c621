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

# =============================================================================
# Repair
# =============================================================================

# Repair keeps the port buffers: with the spares in place it took the input
# buffers off fill_last[0] and four fill_set bits, which sign-off's
# electrical check fails (pair_sp_route_01), as it once did in the 950 MHz
# grade (pair950_route_05).
export SKIP_BUFFER_REMOVAL = 1
