# -----------------------------------------------------------------------------
# config.mk : layout settings of the ilex_l1d top, spare-cell base
# -----------------------------------------------------------------------------

include flow/ilex_l1d/config.mk

export PROJECT_ROOT
SPARE_FLOW_DIR := $(PROJECT_ROOT)/flow/ilex_l1d-sp

# ---- Floorplan ---------------------------------------------------------------

# Every pin stands where Release 1.1 put it, from the committed order file,
# so that the neighbours' pin orders and the block's abstract stay the same.
export IO_CONSTRAINTS = $(SPARE_FLOW_DIR)/pins.tcl

# ---- Placement ---------------------------------------------------------------

# Spare clusters are placed and fixed ahead of placement. The same hook keeps
# the nets that ECOs cut at the ring station's ports out of repair.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SPARE_FLOW_DIR)/spares.tcl
export ILEX_KEPT_PORTS             ?= $(PROJECT_ROOT)/build/sp/ilex_l1d/synth/kept_ports.tsv

# ---- Clock tree --------------------------------------------------------------

# The 950 MHz grade's flow improvements, each with its run there: chains
# taken clock leaf by clock leaf after the tree (top950_route_02), the
# partitions' outputs held to their min budgets, the measured view-to-flat
# gap added to the inputs' hold targets (top950_route_10) and the max budgets
# held by the top's repair (top950_route_06). With the max budgets held, the
# repair needs less margin of its own than the release's 60 ps.
export ILEX_SCAN_LEAVES        = 1
export ILEX_PAIR_OUTPUT_HOLD   = $(PAIR_VIEWS)/ilex_bank_pair_fast_output_hold.csv
export ILEX_HOLD_GAP_PS        = 30
export ILEX_OUTPUT_HOLD_GAP_PS = 0
export ILEX_PAIR_SETUP         = $(PAIR_VIEWS)/ilex_bank_pair_slow_setup.csv
export SETUP_SLACK_MARGIN      = 30
