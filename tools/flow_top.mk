# ==========================================================================
# flow_top.mk : top-level synthesis, partition views and layout to placement
# ==========================================================================

# Synthesis is gatesyn with the partition as a black box from its views,
# layout is ORFS run on laypnr. One run at a time, on TOP_THREADS threads.

TOP_THREADS  ?= 4
MISS_ENTRIES ?= 24

TOP_BUILD    := $(BUILD)/ilex_l1d
TOP_CONFIG   := flow/ilex_l1d$(VARIANT_SUFFIX)/config.mk
TOP_SDC      := constraints/ilex_l1d$(SDC_SUFFIX)_flow.sdc
TOP_SDC_FILES := $(wildcard constraints/ilex_l1d$(SDC_SUFFIX)_*.sdc) \
                 $(if $(SDC_SUFFIX),constraints/ilex_l1d_common.sdc)
TOP_SIGNOFF  ?= signoff/ilex_l1d$(VARIANT_SUFFIX).toml
TOP_RESULTS  := $(TOP_BUILD)/results/asap7/ilex_l1d/base
TOP_LOGS     := $(TOP_BUILD)/logs/asap7/ilex_l1d/base
TOP_SYNTH    := $(TOP_BUILD)/synth/ilex_l1d.v
TOP_PLACED   := $(TOP_RESULTS)/3_place.def
OWN_VIEWS    := $(TOP_BUILD)/abstract

# The partition's own routed views once its flow has written them, else the
# views that pair-abstract writes here from its database
PAIR_FINAL_VIEWS ?= $(BUILD)/ilex_bank_pair_views
ifneq ($(wildcard $(PAIR_FINAL_VIEWS)/ilex_bank_pair.lef),)
  TOP_VIEWS  := $(PAIR_FINAL_VIEWS)
  ifeq ($(strip $(PAIR_GDS)),)
    PAIR_GDS := $(abspath $(PAIR_FINAL_VIEWS)/ilex_bank_pair.gds)
  endif
else
  TOP_VIEWS  := $(OWN_VIEWS)
endif
export PAIR_GDS

# The top's own RTL and the partition's, which stays a black box. Macro
# models are left out, so that their Liberty cells stand.
TOP_DESIGN   := designs/ilex_l1d.json
TOP_SOURCES   = $(shell python3 scripts/design_files.py $(TOP_DESIGN) files)
TOP_SYNTH_SOURCES = $(filter-out rtl/macros/%,$(TOP_SOURCES))

# Modules that synthesis keeps whole, where a variant asks for fixed nets at
# their ports, and the instances whose port nets are listed for the layout
TOP_KEEP_MODULES ?=
TOP_KEPT_PATHS   ?=

# ---------------------------------------------------------------- partition views

# Views of the placed partition, one laypnr session per corner, from its SDC
# without set_driving_cell: the model would count the driver into every arc.
PAIR_VIEW_DB  ?= $(PAIR_RESULTS)/3_place.odb
PAIR_VIEW_LEF := $(OWN_VIEWS)/ilex_bank_pair.lef
PAIR_VIEW_SDC := $(OWN_VIEWS)/sdc/ilex_bank_pair$(SDC_SUFFIX)_func.sdc
PAIR_VIEW_LIB := $(OWN_VIEWS)/ilex_bank_pair_slow.lib

ASAP7_LIBS   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
view_libs      = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                   $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2[12]*.lib*))) \
                 $(ASAP7_LIBS)/fakeram_256x64.lib $(ASAP7_LIBS)/fakeram7_64x28.lib
VIEW_CORNERS  := slow typical fast
VIEW_LIBS_slow     = $(strip $(call view_libs,SS))
VIEW_LIBS_typical  = $(strip $(call view_libs,TT))
VIEW_LIBS_fast     = $(strip $(call view_libs,FF))

.PHONY: pair-abstract top-synth top-cells top-cells-one top-floorplan top-place top-place-check \
        top-report top-clock-report top-route-trial top-cts top-route top-finish top-early top-clean-layout

pair-abstract: $(PAIR_VIEW_LIB)

$(PAIR_VIEW_SDC): $(PAIR_SDC_FILES)
	rm -rf $(OWN_VIEWS)/sdc
	mkdir -p $(OWN_VIEWS)/sdc
	for file in $(PAIR_SDC_FILES); do \
	  sed -e '/set_driving_cell/d' -e 's|constraints/|$(OWN_VIEWS)/sdc/|' $$file \
	    > $(OWN_VIEWS)/sdc/$$(basename $$file); \
	done
	! grep -l set_driving_cell $(OWN_VIEWS)/sdc/*.sdc

# pair_view CORNER: one laypnr session with that corner's libraries alone
define pair_view
	@echo "pair view $(1)"
	@VIEW_DB=$(PAIR_VIEW_DB) VIEW_SDC=$(PAIR_VIEW_SDC) VIEW_CORNER=$(1) VIEW_DIR=$(OWN_VIEWS) \
	VIEW_CLOCKS=$(if $(findstring 3_place,$(PAIR_VIEW_DB)),ideal,propagated) \
	VIEW_SPEF=$(if $(findstring 6_final,$(PAIR_VIEW_DB)),$(PAIR_VIEW_DB:.odb=.spef)) \
	VIEW_LIBS="$(VIEW_LIBS_$(1))" \
	  $(LAYOUT_EXE) -threads $(TOP_THREADS) -no_init -exit flow/ilex_l1d/pair_views.tcl \
	  > $(OWN_VIEWS)/pair_views_$(1).log 2>&1 \
	  || { tail -30 $(OWN_VIEWS)/pair_views_$(1).log; exit 1; }

endef

$(PAIR_VIEW_LIB): $(PAIR_VIEW_DB) $(PAIR_VIEW_SDC) flow/ilex_l1d/pair_views.tcl
	mkdir -p $(OWN_VIEWS)
	$(foreach corner,$(VIEW_CORNERS),$(call pair_view,$(corner)))
	grep -h "FLW-09\|^worst slack" $(OWN_VIEWS)/pair_views_*.log

# ---------------------------------------------------------------- synthesis

# Registers stay by name, so that the netlist compares with the RTL. The
# partition is a black box timed by its slow view where that exists, else by
# the tool's default budget (cell counts only).
define TOP_SYNTH_SCRIPT
set platform $$::env(FLOW_HOME)/platforms/asap7
set lib_dir  $$platform/lib/NLDM
set_thread_count $$::env(TOP_THREADS)
foreach flavour {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach lib [glob $$lib_dir/asap7sc7p5t_$${group}_$${flavour}_SS_nldm_*.lib*] {
      read_liberty $$lib
    }
  }
}
read_liberty $$lib_dir/fakeregfile_128x64.lib
if {$$::env(TOP_PAIR_LIB) ne ""} {
  read_liberty $$::env(TOP_PAIR_LIB)
  read_lef $$::env(TOP_PAIR_LEF)
}
read_lef $$platform/lef/asap7_tech_1x_201209.lef
read_lef $$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $$platform/lef/fakeregfile_128x64.lef
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
flow_source $$platform/setRC.tcl
set_register_policy keep
set_keep_registers
read_rtl -top ilex_l1d -blackbox ilex_bank_pair -parameter MISS_ENTRIES=$$::env(MISS_ENTRIES) {*}$$::env(TOP_RTL)
if {$$::env(TOP_KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$$::env(TOP_KEEP_MODULES)
}
link_design ilex_l1d
read_sdc -read_dir /opt/signoff $$::env(TOP_SDC)
synthesize -stages $$::env(TOP_OUT)/stages
report_results
report_cell_usage
report_checks -path_count 10 -group_path_count 10 -format end
write_netlist -flat $$::env(TOP_OUT)/ilex_l1d.v
if {$$::env(TOP_KEEP_MODULES) ne ""} {
  write_netlist $$::env(TOP_OUT)/ilex_l1d_hier.v
}
endef
export TOP_SYNTH_SCRIPT

# synth_top DIR: the top at MISS_ENTRIES into DIR, with its cell count
define synth_top
	rm -rf $(1)
	mkdir -p $(1)
	TOP_OUT=$(1) TOP_THREADS=$(TOP_THREADS) MISS_ENTRIES=$(MISS_ENTRIES) TOP_SDC=$(TOP_SDC) TOP_KEEP_MODULES="$(TOP_KEEP_MODULES)" \
	TOP_PAIR_LIB=$(wildcard $(TOP_VIEWS)/ilex_bank_pair_slow.lib) TOP_PAIR_LEF=$(TOP_VIEWS)/ilex_bank_pair.lef TOP_RTL="$(TOP_SYNTH_SOURCES)" \
	  gatesyn -e "$$TOP_SYNTH_SCRIPT" > $(1)/synth.log 2>&1 || (tail -40 $(1)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(1)/synth.log || true
	$(if $(TOP_KEEP_MODULES),python3 scripts/kept_ports.py $(1)/ilex_l1d_hier.v $(TOP_KEPT_PATHS) > $(1)/kept_ports.tsv)
	sed -n 's/.*FLOW-040\] \([0-9]*\) cells, \([0-9]*\) of them registers.*/MISS_ENTRIES $(MISS_ENTRIES): \1 cells, \2 registers/p' \
	  $(1)/synth.log
endef

top-synth: $(TOP_SYNTH)

$(TOP_SYNTH): $(TOP_SYNTH_SOURCES) $(TOP_SDC_FILES) $(TOP_VIEWS)/ilex_bank_pair_slow.lib tools/flow_top.mk
	$(call synth_top,$(TOP_BUILD)/synth)

# Cell counts over the miss tracker's range, for sizing the top
top-cells:
	for entries in 12 16 24; do \
	  $(FLOW_MAKE) top-cells-one MISS_ENTRIES=$$entries || exit 1; \
	done

top-cells-one:
	$(call synth_top,$(TOP_BUILD)/synth_miss$(MISS_ENTRIES))

# The top's synthesis into a folder of its own, from the sources given
.PHONY: top-synth-into
top-synth-into:
	$(call synth_top,$(SYNTH_INTO))

# ---------------------------------------------------------------- layout

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) PAIR_VIEWS=$(abspath $(TOP_VIEWS)) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOP_THREADS) LAYOUT_SETTINGS=$(abspath tools/layout_settings.tcl) \
  ILEX_KEPT_PORTS=$(abspath $(TOP_BUILD)/synth/kept_ports.tsv) \
  SYNTH_NETLIST_FILES=$(TOP_SYNTH) DONT_USE_CELLS='$(PAIR_DONT_USE)' \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# A new netlist restarts the layout from the floorplan
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_SYNTH)
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-6]_*
	cp $(TOP_SYNTH) $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) floorplan

top-place: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) place
	$(TOP_ORFS) 3_place.odb.def
	mv $(TOP_RESULTS)/3_place.odb.def $(TOP_PLACED)

# The partition's placement check, on the top's database and constraints
top-place-check:
	rm -f $(TOP_LOGS)/3_7_check.log
	$(TOP_ORFS) run RUN_SCRIPT=flow/ilex_bank_pair/check_place.tcl \
	  RUN_LOG_NAME_STEM=3_7_check CHECK_SDC=$(TOP_SDC)
	@! grep -E "STA-[0-9]+.*not found|unconstrained endpoint" $(TOP_LOGS)/3_7_check.log \
	  || (echo "FLOW FAIL: constraints do not cover the placed top"; exit 1)
	@! grep -E "^CHECK FAIL" $(TOP_LOGS)/3_7_check.log

# Slack of the placed top at each corner, and its worst paths
REPORT_STAGE ?= 3_place
top-report:
	rm -f $(TOP_LOGS)/$(REPORT_STAGE)_report.log
	$(TOP_ORFS) run RUN_SCRIPT=flow/ilex_l1d/report_place.tcl \
	  RUN_LOG_NAME_STEM=$(REPORT_STAGE)_report REPORT_SDC=$(TOP_SDC) REPORT_STAGE=$(REPORT_STAGE)
	grep "^STAGE" $(TOP_LOGS)/$(REPORT_STAGE)_report.log

# Global route of the placed top, to judge the floorplan by its overflow
top-route-trial:
	rm -f $(TOP_LOGS)/3_9_route_trial.log
	$(TOP_ORFS) run RUN_SCRIPT=flow/ilex_l1d/route_trial.tcl RUN_LOG_NAME_STEM=3_9_route_trial
	grep -E "GRT-0018|^Total  " $(TOP_LOGS)/3_9_route_trial.log

# Clock tree, routing and the GDS, each stage saved as a database and the
# last as the DEF that sign-off reads
top-cts: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) cts

# Insertion delay and skew at the port registers of a saved stage
top-clock-report:
	rm -f $(TOP_LOGS)/$(REPORT_STAGE)_clock.log
	$(TOP_ORFS) run RUN_SCRIPT=flow/ilex_l1d/report_stage_clock.tcl \
	  RUN_LOG_NAME_STEM=$(REPORT_STAGE)_clock REPORT_SDC=$(TOP_SDC) REPORT_STAGE=$(REPORT_STAGE)
	grep -A1 "^CLOCK\|^PORTS" $(TOP_LOGS)/$(REPORT_STAGE)_clock.log

top-route: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) route

top-finish: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) finish

top-clean-layout:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects

# ---------------------------------------------------------------- picture
# Spare clusters are marked where the layout has them. IMAGE_ECO names the
# prefix of an ECO's nets, whose cells and nets are then drawn, and
# IMAGE_EARLIER_ECOS the prefixes of the ECOs before it.
.PHONY: top-image
TOP_IMAGE_NAME     ?= ilex_l1d$(VARIANT_SUFFIX)
IMAGE_DIR          ?= doc/figures
IMAGE_ECO          ?=
IMAGE_EARLIER_ECOS ?=
top-image: $(TOP_RESULTS)/6_final.def
	mkdir -p $(IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE_PAIR_LEF=$(TOP_VIEWS)/ilex_bank_pair.lef IMAGE_DEF=$(TOP_RESULTS)/6_final.def \
	IMAGE_PNG=$(IMAGE_DIR)/$(TOP_IMAGE_NAME)_layout.png IMAGE_ECO=$(IMAGE_ECO) IMAGE_EARLIER_ECOS="$(IMAGE_EARLIER_ECOS)" \
	  openroad -no_init -no_splash -exit flow/ilex_l1d/layout_image.tcl > $(TOP_BUILD)/$(TOP_IMAGE_NAME)_image.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/$(TOP_IMAGE_NAME)_image.log; exit 1; }
	grep -h "^IMAGE_MARKS" $(TOP_BUILD)/$(TOP_IMAGE_NAME)_image.log

# ---------------------------------------------------------------- flat timing

# Both levels' final netlists and extracted parasitics, one laypnr session a
# corner. The kit has one set of extraction rules, so one SPEF a level serves
# both corners.
FLAT_DIR          ?= $(TOP_BUILD)/flat
FLAT_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF     ?= $(TOP_RESULTS)/6_final.spef
FLAT_PAIR_NETLIST ?= $(PAIR_FINAL_VIEWS)/ilex_bank_pair.v
FLAT_PAIR_SPEF    ?= $(PAIR_FINAL_VIEWS)/ilex_bank_pair.spef
FLAT_LIBS_slow     = $(VIEW_LIBS_slow) $(ASAP7_LIBS)/fakeregfile_128x64.lib
FLAT_LIBS_fast     = $(VIEW_LIBS_fast) $(ASAP7_LIBS)/fakeregfile_128x64.lib

.PHONY: top-flat
top-flat: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PAIR_NETLIST) $(FLAT_PAIR_SPEF)
	mkdir -p $(FLAT_DIR)
	for corner in slow fast; do \
	  libs="$(FLAT_LIBS_slow)"; [ $$corner = fast ] && libs="$(FLAT_LIBS_fast)"; \
	  FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=constraints/ilex_l1d$(SDC_SUFFIX)_func.sdc \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_PAIR_NETLIST=$(FLAT_PAIR_NETLIST) FLAT_PAIR_SPEF=$(FLAT_PAIR_SPEF) \
	  FLAT_BUDGETS=$(PAIR_SIGNOFF) FLAT_REPORT=$(FLAT_DIR)/boundary_$$corner.txt \
	    $(LAYOUT_EXE) -threads $(TOP_THREADS) -no_init -exit scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/flat_$$corner.log 2>&1 || { tail -20 $(FLAT_DIR)/flat_$$corner.log; exit 1; }; \
	  grep "^FLAT" $(FLAT_DIR)/flat_$$corner.log; \
	done

# ---------------------------------------------------------------- checks

top-early: $(TOP_PLACED)
	$(SIGNOFF) run $(TOP_SIGNOFF) --early $(TOP_PLACED)

# ---------------------------------------------------------------- Vt mix
# SLVT share of the top alone and of the whole block (the top and four
# partitions), one laypnr session a layout
VT_PAIR_DB ?= $(BUILD)/ilex_bank_pair_full/results/asap7/ilex_bank_pair/full/6_final.odb
VT_TOP_DB  ?= $(TOP_RESULTS)/6_final.odb

.PHONY: top-vt
top-vt: $(VT_PAIR_DB) $(VT_TOP_DB)
	mkdir -p $(TOP_BUILD)/vt
	VT_DB=$(VT_PAIR_DB) VT_NAME=ilex_bank_pair $(LAYOUT_EXE) -no_init -exit scripts/vt_mix.tcl \
	  > $(TOP_BUILD)/vt/pair.log 2>&1 || { tail -5 $(TOP_BUILD)/vt/pair.log; exit 1; }
	VT_DB=$(VT_TOP_DB) VT_NAME=ilex_l1d $(LAYOUT_EXE) -no_init -exit scripts/vt_mix.tcl \
	  > $(TOP_BUILD)/vt/top.log 2>&1 || { tail -5 $(TOP_BUILD)/vt/top.log; exit 1; }
	grep -h "^VT" $(TOP_BUILD)/vt/pair.log $(TOP_BUILD)/vt/top.log | awk ' \
	  { print; n[$$2] = $$4; s[$$2] = $$10 } \
	  END { if (!("ilex_bank_pair" in n) || !("ilex_l1d" in n)) { print "VT counts missing"; exit 1 } \
	        whole = n["ilex_l1d"] + 4 * n["ilex_bank_pair"]; slvt = s["ilex_l1d"] + 4 * s["ilex_bank_pair"]; \
	        printf "VT share  top %.1f%%  partition %.1f%%  whole block %.1f%% of %d cells (limit 35%%) %s\n", \
	          100 * s["ilex_l1d"] / n["ilex_l1d"], 100 * s["ilex_bank_pair"] / n["ilex_bank_pair"], \
	          100 * slvt / whole, whole, (100 * slvt / whole <= 35) ? "PASS" : "FAIL" }'

# ---------------------------------------------------------------- full DRC
# The flow's own DRC deck over the whole top GDS, partitions included, in
# one klayout run, and its rules against those that the top's sign-off run
# takes as a stock block's. Sign-off's deck samples windows of the die; this
# one reads all of it, and takes hours.
TOP_SIGNOFF_DIR ?= $(BUILD)/signoff/ilex_l1d
TOP_DRC_REPORT  := $(TOP_BUILD)/reports/asap7/ilex_l1d/base/6_drc.lyrdb

.PHONY: top-drc top-drc-cases
top-drc: $(TOP_RESULTS)/6_final.gds
	$(TOP_ORFS) -o $(TOP_RESULTS)/6_final.gds drc
	python3 scripts/drc_classes.py $(TOP_DRC_REPORT) $(TOP_SIGNOFF_DIR)

# A report with a V7 enclosure marker must fail the rule comparison, also
# beside the deck's joined and blank rule names, which must read as their rules.
top-drc-cases:
	! python3 scripts/drc_classes.py tests/cases/drc/v7_enclosure.lyrdb $(TOP_SIGNOFF_DIR)
	mkdir -p $(TOP_BUILD)
	! python3 scripts/drc_classes.py tests/cases/drc/deck_names.lyrdb $(TOP_SIGNOFF_DIR) \
	  > $(TOP_BUILD)/drc_names.txt
	grep -Eq '^DRC LIG.LISD.S.7 +1  stock$$' $(TOP_BUILD)/drc_names.txt
	grep -Eq '^DRC M1.S.2 +1  stock$$' $(TOP_BUILD)/drc_names.txt

# ---------------------------------------------------------------- hold buffers
# The routed top's hold buffers by class, one laypnr session
HOLD_LIBS ?= $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

.PHONY: top-hold
HOLD_DIR ?= $(TOP_BUILD)/hold
top-hold: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(HOLD_DIR)
	HOLD_ODB=$(TOP_RESULTS)/6_final.odb HOLD_LIBS="$(HOLD_LIBS)" HOLD_LEVEL=top \
	  $(LAYOUT_EXE) -no_init -exit scripts/hold_buffers.tcl > $(HOLD_DIR)/top.log 2>&1 \
	  || { tail -5 $(HOLD_DIR)/top.log; exit 1; }
	grep -v "^\[" $(HOLD_DIR)/top.log
