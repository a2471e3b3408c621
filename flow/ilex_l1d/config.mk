# -----------------------------------------------------------------------------
# config.mk : layout settings of the ilex_l1d top level
# -----------------------------------------------------------------------------

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME     = ilex_l1d
export DESIGN_NICKNAME = ilex_l1d
export PLATFORM        = asap7

# ---- Design ------------------------------------------------------------------

# The netlist comes from synthesis, outside this file.
export VERILOG_FILES   = $(PROJECT_ROOT)/rtl/ilex_l1d.sv
export SDC_FILE       ?= $(PROJECT_ROOT)/constraints/ilex_l1d_flow.sdc

# Repair may take SLVT cells on the miss channel, the top's tightest paths.
# Synthesis maps to RVT and LVT alone.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast

# Partition views, written from the placed partition by the pair-abstract step
PAIR_VIEWS            ?= $(PROJECT_ROOT)/build/ilex_l1d/abstract
PAIR_LEF               = $(PAIR_VIEWS)/ilex_bank_pair.lef

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PAIR_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PAIR_VIEWS)/ilex_bank_pair_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PAIR_VIEWS)/ilex_bank_pair_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PAIR_VIEWS)/ilex_bank_pair_fast.lib

# ---- Floorplan ---------------------------------------------------------------

# The die is two partition columns either side of the spine, two partition
# rows with one channel between them, and a margin to the core all round.
# Its height follows the 1.6:1 outline unless the partitions need more.
PAIR_SIZE             := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(PAIR_LEF) 2>/dev/null)
ifeq ($(PAIR_SIZE),)
  $(error no partition outline in $(PAIR_LEF): write the partition views first)
endif
PAIR_WIDTH            := $(word 1,$(PAIR_SIZE))
PAIR_HEIGHT           := $(word 2,$(PAIR_SIZE))

# The spine carries nearly all of the top's vertical wiring. At 45 um a global
# route of the placed top overflowed on 7,509 edges, nearly all vertical in the
# spine's southern half; at 52 um on 61, at 56 um on 4. With partitions of
# 120 x 88 um, 56 um also gives the 1.6:1 outline.
export ILEX_SPINE_WIDTH   = 56.0
export ILEX_CHANNEL_WIDTH = 8.0
export ILEX_CORE_MARGIN   = 1.08
ILEX_ASPECT_RATIO        = 1.6

DIE_WIDTH             := $(shell awk 'BEGIN { printf "%.3f", 2 * $(ILEX_CORE_MARGIN) + 2 * $(PAIR_WIDTH) + $(ILEX_SPINE_WIDTH) }')
DIE_HEIGHT            := $(shell awk 'BEGIN { stack = 2 * $(ILEX_CORE_MARGIN) + 2 * $(PAIR_HEIGHT) + $(ILEX_CHANNEL_WIDTH); \
                                         outline = $(DIE_WIDTH) / $(ILEX_ASPECT_RATIO); \
                                         height = (outline > stack) ? outline : stack; \
                                         printf "%.3f", int(height / 0.27 + 0.999) * 0.27 }')

export DIE_AREA        = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA       = $(ILEX_CORE_MARGIN) $(ILEX_CORE_MARGIN) \
                         $(shell awk 'BEGIN { printf "%.3f %.3f", $(DIE_WIDTH) - $(ILEX_CORE_MARGIN), $(DIE_HEIGHT) - $(ILEX_CORE_MARGIN) }')

export POST_FLOORPLAN_TCL    = $(TOP_FLOW_DIR)/floorplan.tcl
export ILEX_SCAN_SWAP        = $(PROJECT_ROOT)/flow/ilex_bank_pair/scan_swap.tcl
export IO_CONSTRAINTS        = $(TOP_FLOW_DIR)/pins.tcl
export PDN_TCL               = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL          = $(TOP_FLOW_DIR)/reserved_tracks.tcl

export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2

# Pin edges in the spine hold about 450 pins in 45 um, so pins may sit on
# neighbouring tracks.
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export PLACE_PINS_ARGS       = -min_distance 1 -min_distance_in_tracks

# ---- Placement ---------------------------------------------------------------

export PLACE_DENSITY         = 0.55
export TNS_END_PERCENT       = 100
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

# ---- Clock tree --------------------------------------------------------------

# The write-back macros leave the clock net for the tree and join a register
# leaf behind it. Repair waits for the constraints to be read again against
# the built tree. The skew bound keeps the port registers inside the sign-off
# window of 30 ps about the mean.
export TOP_FLOW_DIR
export TOP_FLOW_SDC           = $(PROJECT_ROOT)/constraints/ilex_l1d_flow.sdc
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 40
# Repair aims 60 ps past zero. The partition's views show its outputs up to
# 35 ps ahead of its budget, and the partition keeps 25 ps of each bus, so a
# top closed at zero took up to 59 ps more than its budget on the miss
# channel (top_route_15).
export SETUP_SLACK_MARGIN     = 60
export HOLD_SLACK_MARGIN      = 15
# Each partition input's own hold slack at FF, which the top adds to its hold
# requirement at the pin, so that its repair meets the min budgets
export ILEX_PAIR_HOLD         = $(PAIR_VIEWS)/ilex_bank_pair_fast_hold.csv

# ---- Routing -----------------------------------------------------------------

export FASTROUTE_TCL         = $(TOP_FLOW_DIR)/route_layers.tcl
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/check_m7.tcl

# ---- Finish ------------------------------------------------------------------

# The routed database takes its timing ECO before the final report, which
# also gives M8 and M9 the resistance that the platform leaves out.
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW_DIR)/eco_timing.tcl
export SKIP_REPORT_METRICS   = 1

# The partitions' layout comes from their own GDS. The memories have none.
PAIR_GDS                    ?= $(PROJECT_ROOT)/build/ilex_bank_pair_views/ilex_bank_pair.gds
export ADDITIONAL_GDS        = $(PAIR_GDS)
export GDS_ALLOW_EMPTY       = fake.*
