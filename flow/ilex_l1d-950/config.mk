# -----------------------------------------------------------------------------
# config.mk : layout settings of the ilex_l1d top level, 950 MHz grade
# -----------------------------------------------------------------------------

include flow/ilex_l1d/config.mk

# ---- Design ------------------------------------------------------------------

export SDC_FILE     = $(PROJECT_ROOT)/constraints/ilex_l1d-950_flow.sdc
export TOP_FLOW_SDC = $(PROJECT_ROOT)/constraints/ilex_l1d-950_flow.sdc

# ---- Clock tree --------------------------------------------------------------

# The top's own chains are stitched again by clock leaf once the tree
# stands, since hops between clock-gate subtrees took most of the scan
# shift hold buffers (top950_route_01).
export ILEX_SCAN_LEAVES = 1

# The partitions' outputs are held to their min budgets too, from the
# output hold slacks that the grade's view sessions write
export ILEX_PAIR_OUTPUT_HOLD = $(PAIR_VIEWS)/ilex_bank_pair_fast_output_hold.csv
# Gaps between the flow's view and the flat report, from top950_route_04 at
# FF: inputs came out up to 20 ps short of the flow's 15 ps margin, and
# outputs at least 22 ps past it
export ILEX_HOLD_GAP_PS        = 20
export ILEX_OUTPUT_HOLD_GAP_PS = -20
