# ==========================================================================
# flow_eco.mk : ECO 1 on the spare-cell base's routed top
# ==========================================================================

# The ECO's netlist edit and incremental routing run in one laypnr session
# on a copy of the base's final database; the flow's own report and GDS
# stages then run on its result as the flow variant eco1. Synthesis of the
# patched RTL (gatesyn) gives the netlist that equivalence compares with.

ECO1_CONFIG   := flow/ilex_l1d-eco1/config.mk
ECO1_RESULTS  := $(TOP_BUILD)/results/asap7/ilex_l1d/eco1
ECO1_LOGS     := $(TOP_BUILD)/logs/asap7/ilex_l1d/eco1
ECO1_SYNTH    := $(BUILD)/eco1/synth
ECO1_SIGNOFF  := signoff/ilex_l1d-eco1.toml
ECO1_SOURCES   = $(filter-out $(ECO1_SRC)/rtl/macros/%, \
                   $(shell python3 scripts/design_files.py designs/ilex_l1d-eco1.json files))

ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ECO1_CONFIG) WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=eco1 PAIR_VIEWS=$(abspath $(TOP_VIEWS)) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOP_THREADS) LAYOUT_SETTINGS=$(abspath tools/layout_settings.tcl) \
  ILEX_KEPT_PORTS=$(abspath $(TOP_BUILD)/synth/kept_ports.tsv) \
  SYNTH_NETLIST_FILES=$(TOP_SYNTH) DONT_USE_CELLS='$(PAIR_DONT_USE)'

.PHONY: eco1-synth eco1-layout eco1-finish eco1-flat eco1-image eco1-scan eco1-reset eco1-hold eco1-signoff

# ---------------------------------------------------------------- synthesis
# The patched RTL with the base's settings, for equivalence only
eco1-synth: eco1-sources
	$(MAKE) --no-print-directory top-synth-into SYNTH_INTO=$(ECO1_SYNTH) TOP_SYNTH_SOURCES="$(ECO1_SOURCES)"

# ---------------------------------------------------------------- layout
# The edit on the base's final database, written as the ECO variant's clock
# tree stage with its signal wires removed; the flow's routing stages, with
# every repair and antenna diode left out, then route it, and its final
# report and GDS stages follow. ECO1_ROUTE=touched routes the changed nets
# alone, in the edit's own session.
ECO1_ROUTE ?= signal
ECO1_SKIPS  = SKIP_INCREMENTAL_REPAIR=1 SKIP_ANTENNA_REPAIR=1 SKIP_ANTENNA_REPAIR_POST_DRT=1

eco1-layout: $(TOP_RESULTS)/6_final.odb
	rm -rf $(ECO1_RESULTS) $(ECO1_LOGS)
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(ECO1_RESULTS)/
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/4_cts.sdc
	ECO_BASE_ODB=$(TOP_RESULTS)/6_final.odb ECO_ODB=$(ECO1_RESULTS)/$(if $(filter touched,$(ECO1_ROUTE)),6_1_fill,4_cts).odb \
	ECO_ROUTE=$(ECO1_ROUTE) ILEX_KEPT_PORTS=$(TOP_BUILD)/synth/kept_ports.tsv TOP_FLOW_DIR=$(abspath flow/ilex_l1d) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(LAYOUT_EXE) -threads $(TOP_THREADS) -no_init -exit flow/ilex_l1d-eco1/eco.tcl \
	  > $(ECO1_LOGS)/4_9_eco.log 2>&1 || { tail -30 $(ECO1_LOGS)/4_9_eco.log; exit 1; }
	grep -E "^ECO_|\[ERROR" $(ECO1_LOGS)/4_9_eco.log
ifeq ($(ECO1_ROUTE),touched)
	cp $(ECO1_RESULTS)/4_cts.sdc $(ECO1_RESULTS)/6_1_fill.sdc
else
	$(ECO1_ORFS) $(ECO1_SKIPS) -o $(ECO1_RESULTS)/4_cts.odb -o $(ECO1_RESULTS)/4_cts.sdc \
	  do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc
	@grep -E "GRT-0018|Number of violations" $(ECO1_LOGS)/5_1_grt.log $(ECO1_LOGS)/5_2_route.log | tail -3
endif
	$(MAKE) --no-print-directory eco1-finish

# The flow's final report (parasitics, the database, DEF and netlist) and
# the GDS; no repair runs in the ECO variant
eco1-finish:
	$(ECO1_ORFS) -o $(ECO1_RESULTS)/6_1_fill.odb -o $(ECO1_RESULTS)/6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO1_ORFS) -o $(ECO1_RESULTS)/6_1_fill.odb do-gds

# ---------------------------------------------------------------- checks
eco1-flat:
	$(MAKE) --no-print-directory top-flat FLAT_DIR=$(TOP_BUILD)/flat_eco1 \
	  FLAT_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v FLAT_TOP_SPEF=$(ECO1_RESULTS)/6_final.spef

eco1-image:
	$(MAKE) --no-print-directory top-image TOP_RESULTS=$(ECO1_RESULTS) TOP_IMAGE_NAME=ilex_l1d-eco1 IMAGE_ECO=eco1

eco1-hold:
	$(MAKE) --no-print-directory top-hold TOP_RESULTS=$(ECO1_RESULTS) HOLD_DIR=$(TOP_BUILD)/hold_eco1

# Every chain of the ECO's top shifts, and exactly the two chains that took
# the new flip-flops are one longer than the base's; the base against
# itself must fail that comparison.
eco1-scan:
	mkdir -p $(BUILD)/verif
	$(MAKE) --no-print-directory scan-shift-top SCAN_BUILD=$(BUILD)/verif/scan_base > $(BUILD)/verif/scan_base.txt
	$(MAKE) --no-print-directory scan-shift-top TOP_RESULTS=$(ECO1_RESULTS) SCAN_BUILD=$(BUILD)/verif/scan_eco1 \
	  > $(BUILD)/verif/scan_eco1.txt
	grep -h "SCAN PASS\|self test" $(BUILD)/verif/scan_eco1.txt
	python3 scripts/compare_chains.py $(BUILD)/verif/scan_base.txt $(BUILD)/verif/scan_eco1.txt --longer 2
	! python3 scripts/compare_chains.py $(BUILD)/verif/scan_base.txt $(BUILD)/verif/scan_base.txt --longer 2 > /dev/null

eco1-reset:
	$(MAKE) --no-print-directory sim-reset RESET_DESIGN=designs/ilex_l1d-eco1.json RESET_BUILD=$(BUILD)/verif/reset_eco1

eco1-signoff:
	$(SIGNOFF) run $(ECO1_SIGNOFF) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ilex_l1d-eco1

# ==========================================================================
# ECO 2 on ECO 1's routed top
# ==========================================================================

# The same form as ECO 1: the edit runs in one laypnr session on a copy of
# ECO 1's final database (with the slow Liberty read, since the edit tells
# the send term from its complement by constant propagation), and the flow's
# routing, report and GDS stages follow as the flow variant eco2.
ECO2_CONFIG   := flow/ilex_l1d-eco2/config.mk
ECO2_RESULTS  := $(TOP_BUILD)/results/asap7/ilex_l1d/eco2
ECO2_LOGS     := $(TOP_BUILD)/logs/asap7/ilex_l1d/eco2
ECO2_SYNTH    := $(BUILD)/eco2/synth
ECO2_SIGNOFF  := signoff/ilex_l1d-eco2.toml
ECO2_SOURCES   = $(filter-out $(ECO2_SRC)/rtl/macros/%, \
                   $(shell python3 scripts/design_files.py designs/ilex_l1d-eco2.json files))

ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ECO2_CONFIG) WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=eco2 PAIR_VIEWS=$(abspath $(TOP_VIEWS)) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOP_THREADS) LAYOUT_SETTINGS=$(abspath tools/layout_settings.tcl) \
  ILEX_KEPT_PORTS=$(abspath $(TOP_BUILD)/synth/kept_ports.tsv) \
  SYNTH_NETLIST_FILES=$(TOP_SYNTH) DONT_USE_CELLS='$(PAIR_DONT_USE)'

.PHONY: eco2-synth eco2-layout eco2-finish eco2-flat eco2-image eco2-scan eco2-reset eco2-hold eco2-signoff eco2-frozen-eco1

# ---------------------------------------------------------------- synthesis
eco2-synth: eco2-sources
	$(MAKE) --no-print-directory top-synth-into SYNTH_INTO=$(ECO2_SYNTH) TOP_SYNTH_SOURCES="$(ECO2_SOURCES)"

# ---------------------------------------------------------------- layout
# The edit is written as the ECO variant's clock tree stage, and the flow's
# routing stages, with repair and antenna diodes left out, route it.
# ECO2_ROUTE=touched (the default) takes the wire off the changed nets
# alone; signal off every signal net, as ECO 1 does.
ECO2_ROUTE ?= touched
ECO2_SKIPS  = SKIP_INCREMENTAL_REPAIR=1 SKIP_ANTENNA_REPAIR=1 SKIP_ANTENNA_REPAIR_POST_DRT=1

eco2-layout: $(ECO1_RESULTS)/6_final.odb
	rm -rf $(ECO2_RESULTS) $(ECO2_LOGS)
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS)
	cp $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.sdc $(ECO2_RESULTS)/
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/4_cts.sdc
	ECO_BASE_ODB=$(ECO1_RESULTS)/6_final.odb ECO_ODB=$(ECO2_RESULTS)/4_cts.odb \
	ECO_NETLIST=$(ECO2_RESULTS)/4_9_eco.v ECO_LIBS="$(VIEW_LIBS_slow)" \
	ECO_ROUTE=$(ECO2_ROUTE) ILEX_KEPT_PORTS=$(TOP_BUILD)/synth/kept_ports.tsv TOP_FLOW_DIR=$(abspath flow/ilex_l1d) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(LAYOUT_EXE) -threads $(TOP_THREADS) -no_init -exit flow/ilex_l1d-eco2/eco.tcl \
	  > $(ECO2_LOGS)/4_9_eco.log 2>&1 || { tail -30 $(ECO2_LOGS)/4_9_eco.log; exit 1; }
	grep -E "^ECO_|\[ERROR" $(ECO2_LOGS)/4_9_eco.log | grep -v "^ECO_NET"
	$(ECO2_ORFS) $(ECO2_SKIPS) -o $(ECO2_RESULTS)/4_cts.odb -o $(ECO2_RESULTS)/4_cts.sdc \
	  do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc
	@grep -E "GRT-0018|Number of violations" $(ECO2_LOGS)/5_1_grt.log $(ECO2_LOGS)/5_2_route.log | tail -3
	$(MAKE) --no-print-directory eco2-finish

eco2-finish:
	$(ECO2_ORFS) -o $(ECO2_RESULTS)/6_1_fill.odb -o $(ECO2_RESULTS)/6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO2_ORFS) -o $(ECO2_RESULTS)/6_1_fill.odb do-gds

# ---------------------------------------------------------------- checks
eco2-flat:
	$(MAKE) --no-print-directory top-flat FLAT_DIR=$(TOP_BUILD)/flat_eco2 \
	  FLAT_TOP_NETLIST=$(ECO2_RESULTS)/6_final.v FLAT_TOP_SPEF=$(ECO2_RESULTS)/6_final.spef

eco2-image:
	$(MAKE) --no-print-directory top-image TOP_RESULTS=$(ECO2_RESULTS) TOP_IMAGE_NAME=ilex_l1d-eco2 IMAGE_ECO=eco2 IMAGE_EARLIER_ECOS=eco1

eco2-hold:
	$(MAKE) --no-print-directory top-hold TOP_RESULTS=$(ECO2_RESULTS) HOLD_DIR=$(TOP_BUILD)/hold_eco2

# ECO 2 adds no flip-flop: every chain shifts and has ECO 1's length.
eco2-scan:
	mkdir -p $(BUILD)/verif
	test -f $(BUILD)/verif/scan_eco1.txt || $(MAKE) --no-print-directory scan-shift-top TOP_RESULTS=$(ECO1_RESULTS) \
	  SCAN_BUILD=$(BUILD)/verif/scan_eco1 > $(BUILD)/verif/scan_eco1.txt
	$(MAKE) --no-print-directory scan-shift-top TOP_RESULTS=$(ECO2_RESULTS) SCAN_BUILD=$(BUILD)/verif/scan_eco2 \
	  > $(BUILD)/verif/scan_eco2.txt
	grep -h "SCAN PASS\|self test" $(BUILD)/verif/scan_eco2.txt
	python3 scripts/compare_chains.py $(BUILD)/verif/scan_eco1.txt $(BUILD)/verif/scan_eco2.txt --longer 0
	! python3 scripts/compare_chains.py $(BUILD)/verif/scan_eco1.txt $(BUILD)/verif/scan_eco2.txt --longer 1 > /dev/null

eco2-reset:
	$(MAKE) --no-print-directory sim-reset RESET_DESIGN=designs/ilex_l1d-eco2.json RESET_BUILD=$(BUILD)/verif/reset_eco2

eco2-signoff:
	$(SIGNOFF) run $(ECO2_SIGNOFF) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ilex_l1d-eco2

# The same frozen check against ECO 1's routed top counts ECO 2's own
# changes: no cell added, removed or moved, and the nets it rerouted.
eco2-frozen-eco1:
	$(SIGNOFF) run $(ECO2_SIGNOFF) --only frozen -v -D frozen_start=$(ECO1_RESULTS)/6_final.def \
	  --out $(BUILD)/signoff/ilex_l1d-eco2_against_eco1
