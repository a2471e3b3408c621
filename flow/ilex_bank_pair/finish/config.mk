# -----------------------------------------------------------------------------
# config.mk : bank-pair settings from clock tree to GDS
# -----------------------------------------------------------------------------

include flow/ilex_bank_pair/config.mk

FINISH_DIR := flow/ilex_bank_pair/finish

# The hooks read the constraints again once the tree stands, and the flow has
# dropped SDC_FILE by then.
export PAIR_FINISH_SDC = constraints/ilex_bank_pair_flow.sdc

# =============================================================================
# Clock tree
# =============================================================================

# The memories' clock pins leave the net for the tree build and join a
# register leaf net after it, so the tree does not clock them apart.
export PRE_CTS_TCL  = $(FINISH_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FINISH_DIR)/post_cts.tcl

# Port registers must sit within 30 ps of the mean arrival. Leaf clusters of
# at most 30 um keep the leaf nets short: with the default clusters a port
# register sat 33.4 ps late behind a long leaf net even after the leaf ECO
# (pair_route_03), and 22.3 ps with these (pair_route_04).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 15 -sink_clustering_max_diameter 30

export SKIP_CTS_REPAIR_TIMING = 1

# =============================================================================
# Routing
# =============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(FINISH_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FINISH_DIR)/post_global_route.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

export SKIP_REPORT_METRICS = 1

# =============================================================================
# Finish
# =============================================================================

# Late leaf buffers of the core clock take their SLVT twin on the routed
# database, so the port registers stay within 30 ps of the mean arrival.
export PRE_FINAL_REPORT_TCL = $(FINISH_DIR)/eco_clock_leaves.tcl
