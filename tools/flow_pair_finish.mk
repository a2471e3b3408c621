# ==========================================================================
# flow_pair_finish.mk : bank-pair clock tree, routing, GDS, views, sign-off
# ==========================================================================

# ORFS on laypnr, from a copy of the placed partition in a build folder of
# its own, so that placement runs and these never share a database. Every
# stage leaves its database; one flow run at a time on FLOW_THREADS threads.

FULL_BUILD   := $(BUILD)/ilex_bank_pair_full
FULL_CONFIG  := flow/ilex_bank_pair$(VARIANT_SUFFIX)/finish/config.mk
FULL_DIR     := flow/ilex_bank_pair/finish
FULL_RESULTS := $(FULL_BUILD)/results/asap7/ilex_bank_pair/full
FULL_LOGS    := $(FULL_BUILD)/logs/asap7/ilex_bank_pair/full
FULL_REPORTS := $(FULL_BUILD)/reports/asap7/ilex_bank_pair/full
FULL_VIEWS   ?= $(BUILD)/ilex_bank_pair_views
FULL_SDC     := constraints/ilex_bank_pair$(SDC_SUFFIX)_func.sdc

FULL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FULL_CONFIG) WORK_HOME=$(FULL_BUILD) FLOW_VARIANT=full \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(FULL_RESULTS)/1_2_yosys.v DONT_USE_CELLS='$(PAIR_DONT_USE)'

.PHONY: pair-full pair-full-start pair-full-cts pair-full-grt pair-full-route pair-full-finish \
        pair-full-gds pair-full-report pair-full-clock pair-full-views pair-full-image pair-full-signoff

pair-full: pair-full-gds pair-full-report pair-full-views

# ---------------------------------------------------------------- start
# The placed partition and the netlist it was built from. FULL_FROM names
# another placement's results, such as one placed in a build of its own.
FULL_FROM ?= $(PAIR_RESULTS)

pair-full-start: $(FULL_RESULTS)/3_place.odb

$(FULL_RESULTS)/3_place.odb: $(FULL_FROM)/3_place.def
	mkdir -p $(FULL_RESULTS) $(FULL_LOGS) $(FULL_REPORTS)
	cp $(FULL_FROM)/1_2_yosys.v $(FULL_FROM)/1_2_yosys.sdc $(FULL_FROM)/3_place.sdc $(FULL_RESULTS)/
	cp $(FULL_FROM)/3_place.odb $@

# ---------------------------------------------------------------- stages
# The do- targets run one stage on the database in place, without asking
# make to rebuild placement in this folder.
pair-full-cts: $(FULL_RESULTS)/4_cts.odb

$(FULL_RESULTS)/4_cts.odb: $(FULL_RESULTS)/3_place.odb $(FULL_CONFIG) $(FULL_DIR)/config.mk $(FULL_DIR)/pre_cts.tcl $(FULL_DIR)/post_cts.tcl
	$(FULL_ORFS) do-cts

pair-full-grt: $(FULL_RESULTS)/5_1_grt.odb

$(FULL_RESULTS)/5_1_grt.odb: $(FULL_RESULTS)/4_cts.odb $(FULL_DIR)/route_layers.tcl $(FULL_DIR)/post_global_route.tcl
	$(FULL_ORFS) do-5_1_grt
	@grep -E "GRT-0018|GRT-0116|^Total  " $(FULL_LOGS)/5_1_grt.log || true

pair-full-route: $(FULL_RESULTS)/5_route.odb

$(FULL_RESULTS)/5_route.odb: $(FULL_RESULTS)/5_1_grt.odb
	$(FULL_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -E "DRT-0199|ANT-0002" $(FULL_LOGS)/5_2_route.log | tail -3

# The final database and DEF are written ahead of extraction, which drops
# the router's patches.
pair-full-finish: $(FULL_RESULTS)/6_final.def

$(FULL_RESULTS)/6_final.def: $(FULL_RESULTS)/5_route.odb $(FULL_DIR)/eco_clock_leaves.tcl
	$(FULL_ORFS) do-finish

# The kit's memories have no layout: they stay empty cells in the GDS.
pair-full-gds: $(FULL_RESULTS)/6_final.gds

$(FULL_RESULTS)/6_final.gds: $(FULL_RESULTS)/6_final.def
	$(FULL_ORFS) do-gds GDS_ALLOW_EMPTY='fakeram.*'

# ---------------------------------------------------------------- reports
# Slack at each corner with the extracted parasitics read for that corner
pair-full-report: $(FULL_RESULTS)/6_final.def
	rm -f $(FULL_LOGS)/6_timing.log
	$(FULL_ORFS) run RUN_SCRIPT=$(FULL_DIR)/final_timing.tcl RUN_LOG_NAME_STEM=6_timing \
	  REPORT_SDC=$(FULL_SDC) > /dev/null
	@grep "^FINAL" $(FULL_LOGS)/6_timing.log

# Insertion delay and skew at the port registers, and the Vt mix, one
# corner a laypnr session
define full_clock
	@CLOCK_DB=$(FULL_RESULTS)/6_final.odb CLOCK_SPEF=$(FULL_RESULTS)/6_final.spef CLOCK_SDC=$(FULL_SDC) \
	CLOCK_CORNER=$(1) CLOCK_LIBS="$(VIEW_LIBS_$(1))" \
	  $(LAYOUT_EXE) -threads $(FLOW_THREADS) -no_init -exit $(FULL_DIR)/clock_report.tcl \
	  > $(FULL_LOGS)/6_clock_$(1).log 2>&1 || { tail -30 $(FULL_LOGS)/6_clock_$(1).log; exit 1; }

endef

pair-full-clock: $(FULL_RESULTS)/6_final.def
	$(foreach corner,slow typical fast,$(call full_clock,$(corner)))
	grep -h "^CLOCK\|^VT" $(foreach corner,slow typical fast,$(FULL_LOGS)/6_clock_$(corner).log)

# ---------------------------------------------------------------- views
# LEF and one Liberty a corner, each corner in a laypnr session of its own,
# from constraints without set_driving_cell. The kit has one set of
# extraction rules, so the one SPEF serves every corner.
FULL_VIEW_SDC := $(FULL_VIEWS)/sdc/ilex_bank_pair$(SDC_SUFFIX)_func.sdc

# The driver behind which the input hold slacks are read, where a grade sets
# one; the release reads them at an ideal edge
PAIR_VIEW_BUDGET_DRIVER ?=

$(FULL_VIEW_SDC): $(PAIR_SDC_FILES)
	rm -rf $(FULL_VIEWS)/sdc
	mkdir -p $(FULL_VIEWS)/sdc
	for file in $(PAIR_SDC_FILES); do \
	  sed -e '/set_driving_cell/d' -e 's|constraints/|$(FULL_VIEWS)/sdc/|' $$file \
	    > $(FULL_VIEWS)/sdc/$$(basename $$file); \
	done
	! grep -l set_driving_cell $(FULL_VIEWS)/sdc/*.sdc

define full_view
	@VIEW_DB=$(FULL_RESULTS)/6_final.odb VIEW_SPEF=$(FULL_RESULTS)/6_final.spef \
	VIEW_SDC=$(FULL_VIEW_SDC) VIEW_CORNER=$(1) VIEW_DIR=$(FULL_VIEWS) VIEW_LIBS="$(VIEW_LIBS_$(1))" \
	VIEW_BUDGET_DRIVER=$(PAIR_VIEW_BUDGET_DRIVER) \
	  $(LAYOUT_EXE) -threads $(FLOW_THREADS) -no_init -exit $(FULL_DIR)/views.tcl \
	  > $(FULL_VIEWS)/views_$(1).log 2>&1 || { tail -30 $(FULL_VIEWS)/views_$(1).log; exit 1; }

endef

pair-full-views: $(FULL_RESULTS)/6_final.def $(FULL_VIEW_SDC)
	$(foreach corner,slow typical fast,$(call full_view,$(corner)))
	cp $(FULL_RESULTS)/6_final.gds $(FULL_VIEWS)/ilex_bank_pair.gds
	cp $(FULL_RESULTS)/6_final.v $(FULL_VIEWS)/ilex_bank_pair.v
	cp $(FULL_RESULTS)/6_final.spef $(FULL_VIEWS)/ilex_bank_pair.spef
	grep -h "^VIEW" $(FULL_VIEWS)/views_*.log

# ---------------------------------------------------------------- picture
# Spare clusters are marked where the layout has them
IMAGE_DIR ?= doc/figures
pair-full-image: $(FULL_RESULTS)/6_final.def
	mkdir -p $(IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FULL_RESULTS)/6_final.def \
	IMAGE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef" \
	IMAGE_PNG=$(IMAGE_DIR)/ilex_bank_pair$(VARIANT_SUFFIX)_layout.png \
	  openroad -no_init -no_splash -exit $(FULL_DIR)/layout_image.tcl > $(FULL_BUILD)/image.log 2>&1 \
	  || { tail -20 $(FULL_BUILD)/image.log; exit 1; }
	grep -h "^IMAGE_MARKS" $(FULL_BUILD)/image.log

# ---------------------------------------------------------------- sign-off
# One whole sign-off run at a time on the machine. SIGNOFF_FLAGS=--record
# writes its figures to the run table.
SIGNOFF_FLAGS ?=
pair-full-signoff: $(FULL_RESULTS)/6_final.gds
	$(SIGNOFF) run $(PAIR_SIGNOFF) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ilex_bank_pair_full
