# -----------------------------------------------------------------------------
# config.mk : bank-pair partition flow settings
# -----------------------------------------------------------------------------

export DESIGN_NAME     = ilex_bank_pair
export DESIGN_NICKNAME = ilex_bank_pair
export PLATFORM        = asap7

FLOW_DIR := flow/ilex_bank_pair

# =============================================================================
# Sources
# =============================================================================

export VERILOG_FILES = $(shell python3 scripts/design_files.py designs/ilex_bank_pair.json files)
export SDC_FILE      = constraints/ilex_bank_pair_flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
MACRO_LIBS             = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# =============================================================================
# Libraries and corners
# =============================================================================

# Flip-flops and clock buffers take the first flavour.
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# DFFHQx4 has no scan twin, and the scan flops come in by swap after the
# floorplan. Set again on make's command line, because the platform
# overwrites this list.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# =============================================================================
# Floorplan
# =============================================================================

export DIE_AREA  = 0 0 120.042 88.02
export CORE_AREA = 1.08 1.08 118.962 86.94

export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl

export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# =============================================================================
# Placement
# =============================================================================

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export IO_PLACER_H     = M4 M6
export IO_PLACER_V     = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# =============================================================================
# Clock tree and repair
# =============================================================================

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

export SETUP_SLACK_MARGIN  = 0
export HOLD_SLACK_MARGIN   = 15
export SKIP_REPORT_METRICS = 0
