# -----------------------------------------------------------------------------
# config.mk : bank-pair settings from clock tree to GDS, spare-cell base
# -----------------------------------------------------------------------------

include flow/ilex_bank_pair/finish/config.mk

# =============================================================================
# Repair
# =============================================================================

# As at placement: repair keeps the port buffers (pair_sp_route_01).
export SKIP_BUFFER_REMOVAL = 1
