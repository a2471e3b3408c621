# ==========================================================================
# flow.mk : bank-pair synthesis, layout to placement and its checks
# ==========================================================================

# Synthesis is gatesyn, layout is ORFS run on laypnr, equivalence is
# eqcheck. One flow run at a time, on FLOW_THREADS threads.

FLOW_THREADS ?= 8
LAYOUT_EXE   ?= /usr/local/bin/laypnr
BUILD        ?= build
SIGNOFF      ?= signoff

PAIR_BUILD   := $(BUILD)/ilex_bank_pair
PAIR_DESIGN  := designs/ilex_bank_pair.json
PAIR_CONFIG  := flow/ilex_bank_pair$(VARIANT_SUFFIX)/config.mk
PAIR_SOURCES  = $(shell python3 scripts/design_files.py $(PAIR_DESIGN) files)
PAIR_SDC     := constraints/ilex_bank_pair$(SDC_SUFFIX)_flow.sdc
# A grade's constraints source the release's common file
PAIR_SDC_FILES := $(wildcard constraints/ilex_bank_pair$(SDC_SUFFIX)_*.sdc) \
                  $(if $(SDC_SUFFIX),constraints/ilex_bank_pair_common.sdc)
PAIR_SIGNOFF ?= signoff/ilex_bank_pair$(VARIANT_SUFFIX).toml
FLOW_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) VARIANT=$(VARIANT)
,            := ,
PAIR_SYNTH   := $(PAIR_BUILD)/synth/ilex_bank_pair.v
PAIR_RESULTS := $(PAIR_BUILD)/results/asap7/ilex_bank_pair/base
PAIR_LOGS    := $(PAIR_BUILD)/logs/asap7/ilex_bank_pair/base
PAIR_PLACED  := $(PAIR_RESULTS)/3_place.def

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
PAIR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# The netlist comes from gatesyn; -o keeps ORFS from synthesizing again.
PAIR_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PAIR_CONFIG) WORK_HOME=$(PAIR_BUILD) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(PAIR_SYNTH) DONT_USE_CELLS='$(PAIR_DONT_USE)' \
  -o $(PAIR_RESULTS)/1_2_yosys.v -o $(PAIR_RESULTS)/1_2_yosys.sdc

.PHONY: pair-synth pair-restart pair-floorplan pair-place pair-place-check pair-report pair-cts pair-eqcheck \
        pair-early pair-check pair-check-cases pair-clean-layout ci-flow

# ---------------------------------------------------------------- synthesis
pair-synth: $(PAIR_SYNTH)

$(PAIR_SYNTH): $(PAIR_DESIGN) $(PAIR_SOURCES) $(PAIR_SDC_FILES) tools/synth_pair.tcl
	rm -rf $(PAIR_BUILD)/synth
	mkdir -p $(PAIR_BUILD)/synth
	NUM_CORES=$(FLOW_THREADS) PAIR_SDC=$(PAIR_SDC) gatesyn tools/synth_pair.tcl $(PAIR_BUILD)/synth $(PAIR_SOURCES) \
	  > $(PAIR_BUILD)/synth/synth.log 2>&1 || (tail -40 $(PAIR_BUILD)/synth/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(PAIR_BUILD)/synth/synth.log || true

# A new netlist restarts the layout from the floorplan
$(PAIR_RESULTS)/1_2_yosys.v: $(PAIR_SYNTH)
	mkdir -p $(PAIR_RESULTS)
	rm -f $(PAIR_RESULTS)/1_synth.* $(PAIR_RESULTS)/2_* $(PAIR_RESULTS)/3_*
	cp $(PAIR_SYNTH) $@
	cp $(PAIR_SDC) $(PAIR_RESULTS)/1_2_yosys.sdc

# ---------------------------------------------------------------- layout
# Each stage's database goes when the content of a script that it reads has
# changed since the stage last ran, so the flow restarts from that stage.
# Dates do not count: a fresh checkout dates every file alike.
PAIR_FLOW_DIR := flow/ilex_bank_pair
PAIR_STAGE_INPUTS := \
  2_1_floorplan:$(PAIR_CONFIG),$(if $(VARIANT_SUFFIX),$(PAIR_FLOW_DIR)/config.mk$(,))$(PAIR_FLOW_DIR)/pins.tcl,$(PAIR_FLOW_DIR)/scan_swap.tcl \
  2_2_floorplan_macro:$(PAIR_FLOW_DIR)/macros.tcl \
  2_4_floorplan_pdn:$(PAIR_FLOW_DIR)/pdn.tcl \
  3_1_place_gp_skip_io:$(PAIR_FLOW_DIR)/scan_stitch.tcl$(if $(PAIR_SPARE_INPUTS),$(,)$(PAIR_SPARE_INPUTS)) \
  4_1_cts:$(PAIR_FLOW_DIR)/post_cts.tcl

pair-restart:
	@mkdir -p $(PAIR_RESULTS)
	@for entry in $(PAIR_STAGE_INPUTS); do \
	  stage=$${entry%%:*}; inputs=$$(echo $${entry#*:} | tr , ' '); \
	  odb=$(PAIR_RESULTS)/$$stage.odb; stamp=$(PAIR_RESULTS)/$$stage.inputs; \
	  sum=$$(cat $$inputs | sha256sum | cut -d' ' -f1); \
	  if [ -f $$odb ] && [ "$$(cat $$stamp 2>/dev/null)" != "$$sum" ]; then \
	    echo "restart from $$stage"; rm -f $$odb; \
	  fi; \
	  echo $$sum > $$stamp; \
	done

pair-floorplan: $(PAIR_RESULTS)/1_2_yosys.v pair-restart
	$(PAIR_ORFS) floorplan

pair-place: $(PAIR_RESULTS)/1_2_yosys.v pair-restart
	$(PAIR_ORFS) place
	$(FLOW_MAKE) pair-place-check

# Unconstrained endpoints, SDC names that match nothing, illegal macros and
# open supply pins stop the flow here.
pair-place-check:
	$(PAIR_ORFS) run RUN_SCRIPT=flow/ilex_bank_pair/check_place.tcl \
	  RUN_LOG_NAME_STEM=3_7_check CHECK_SDC=$(PAIR_SDC)
	@! grep -E "STA-[0-9]+.*not found|unconstrained endpoint" $(PAIR_LOGS)/3_7_check.log \
	  || (echo "FLOW FAIL: constraints do not cover the placed design"; exit 1)
	@! grep -E "^CHECK FAIL" $(PAIR_LOGS)/3_7_check.log

# Timing of a saved stage by corner, and the worst paths of each group
REPORT_STAGE ?= 3_place
pair-report:
	$(PAIR_ORFS) run RUN_SCRIPT=flow/ilex_bank_pair/report_timing.tcl \
	  RUN_LOG_NAME_STEM=$(REPORT_STAGE)_report REPORT_STAGE=$(REPORT_STAGE) CHECK_SDC=$(PAIR_SDC) > /dev/null
	grep -E "^SUMMARY|^tns|^Design area" $(PAIR_LOGS)/$(REPORT_STAGE)_report.log

# The clock tree, beyond CI
pair-cts: $(PAIR_RESULTS)/1_2_yosys.v pair-restart
	$(PAIR_ORFS) cts

pair-clean-layout:
	rm -rf $(PAIR_BUILD)/results $(PAIR_BUILD)/logs $(PAIR_BUILD)/reports $(PAIR_BUILD)/objects

# ---------------------------------------------------------------- equivalence
pair-eqcheck: $(PAIR_RESULTS)/3_place.v
	FLOW_THREADS=$(FLOW_THREADS) tools/eqcheck_pair.sh $(PAIR_BUILD) $(PAIR_RESULTS)/3_place.v $(PAIR_SOURCES)

# ---------------------------------------------------------------- checks
$(PAIR_PLACED) $(PAIR_RESULTS)/3_place.v:
	$(FLOW_MAKE) pair-place

pair-early: $(PAIR_PLACED)
	$(SIGNOFF) run $(PAIR_SIGNOFF) --early $(PAIR_PLACED)

pair-check: $(PAIR_PLACED)
	CHECK_DEF=$(PAIR_PLACED) CHECK_CONFIG=$(PAIR_CONFIG) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Each bad case must fail, on the fault that it carries
pair-check-cases: $(PAIR_PLACED)
	mkdir -p $(PAIR_BUILD)/cases
	for case in tests/cases/ilex_bank_pair_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  CASE_IN=$(PAIR_PLACED) CASE_OUT=$(PAIR_BUILD)/cases/$$name.def \
	    openroad -no_init -no_splash -exit $$case > $(PAIR_BUILD)/cases/$$name.make.log 2>&1 || exit 1; \
	  if CHECK_DEF=$(PAIR_BUILD)/cases/$$name.def CHECK_CONFIG=$(PAIR_CONFIG) \
	     openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(PAIR_BUILD)/cases/$$name.log 2>&1; then \
	    echo "$$name: passed, but must fail"; exit 1; \
	  fi; \
	  grep -q "$$expect" $(PAIR_BUILD)/cases/$$name.log || { echo "$$name: failed without '$$expect'"; exit 1; }; \
	  echo "$$name: fails as expected"; \
	done

# ---------------------------------------------------------------- CI
ci-flow:
	@start=$$(date +%s); $(FLOW_MAKE) pair-synth && \
	  echo "TIME pair-synth $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); $(FLOW_MAKE) pair-place && \
	  echo "TIME pair-place $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); $(FLOW_MAKE) pair-eqcheck && \
	  echo "TIME pair-eqcheck $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); $(FLOW_MAKE) pair-early && \
	  echo "TIME pair-early $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); $(FLOW_MAKE) pair-check-cases && \
	  echo "TIME pair-check-cases $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); $(FLOW_MAKE) pair-check && \
	  echo "TIME pair-check $$(( $$(date +%s) - start )) s"
