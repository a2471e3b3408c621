# -----------------------------------------------------------------------------
# config.mk : bank-pair settings from clock tree to GDS, spare-cell base
# -----------------------------------------------------------------------------

include flow/ilex_bank_pair/finish/config.mk
