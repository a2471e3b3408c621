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
# output hold slacks that the grade's view sessions write at FF. The larger
# of the SS and FF slacks asked for 11,787 hold buffers (top950_route_08).
export ILEX_PAIR_OUTPUT_HOLD = $(PAIR_VIEWS)/ilex_bank_pair_fast_output_hold.csv
# Gap between the flow's view and the flat report at the inputs: at FF the
# inputs came out up to 20 ps short of the flow's 15 ps margin with no gap
# (top950_route_04), and 1.5 ps short with 20 ps added, on a new partition
# layout (req_ld_addr into u_pair3, top950_route_10). The outputs came out
# 22 ps or more past it, and with
# 20 ps taken off their target one output kept 2.2 ps at SS
# (top950_route_07); with the max budgets held, their hold buffers can no
# longer push a bus past its budget, so they take no gap.
export ILEX_HOLD_GAP_PS        = 30
export ILEX_OUTPUT_HOLD_GAP_PS = 0

# The max budgets are held too, from the setup slacks of the partition's
# slow view session. With them the repair needs less margin of its own than
# the release's 60 ps, which stood in for the partitions' unused slack.
export ILEX_PAIR_SETUP    = $(PAIR_VIEWS)/ilex_bank_pair_slow_setup.csv
export SETUP_SLACK_MARGIN = 30
