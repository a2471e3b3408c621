# ==========================================================================
# sim.mk : simulator targets (bench, reset and scan simulations)
# ==========================================================================

SIM_BUILD    ?= $(BUILD)/sim
SIM_THREADS  ?= 2
KIT_SEQ_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The bench's file list and runs come from the design description, so
# the simulator sees exactly what sign-off sees.
SIM_FILES = $(shell python3 scripts/design_files.py designs/ilex_l1d.json files bench)
SIM_RUNS  = $(shell python3 scripts/design_files.py designs/ilex_l1d.json runs)
SIM_SEED ?= 1

$(SIM_BUILD)/files.f: designs/ilex_l1d.json $(SIM_FILES)
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_FILES) $(KIT_SEQ_MODEL) > $@

# Every bench run with the simulator; each run's log lands in SIM_BUILD
.PHONY: sim-bench sim-reset sim-reset-rtl sim-reset-pair scan-shift scan-shift-pair scan-shift-top
sim-bench: $(SIM_BUILD)/files.f
	python3 scripts/run_bench.py --files $(SIM_BUILD)/files.f --out $(SIM_BUILD) \
	  --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  --command 'poppy sim -f {files} --top ilex_l1d_tb --seed {seed} --threads {threads} {plusargs}' \
	  designs/ilex_l1d.json

# ---------------------------------------------------------------- four-state reset

# From all X, both resets for their stated cycles, then idle and light
# traffic with every control output known: the top's RTL, and the
# partition's synthesized netlist. Each bench is run once more checked from
# time zero, where it must fail, so an X start is known to be seen.
RESET_BUILD  ?= $(BUILD)/verif/reset
RESET_SIM     = poppy sim --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS)
KIT_CELL_DIR  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS     = $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*.v) $(KIT_CELL_DIR)/empty.v
MACRO_MODELS  = rtl/macros/fakeram_256x64.sv rtl/macros/ilex_macro_upset_pkg.sv rtl/macros/fakeram7_64x28.sv \
                rtl/macros/fakeregfile_128x64.sv

# reset_run NAME TOP: the run must pass, its self test must fail
define reset_run
	$(RESET_SIM) --top $(2) -f $(RESET_BUILD)/$(1).f > $(RESET_BUILD)/$(1).log 2>&1; \
	  status=$$?; grep -E "^RESET" $(RESET_BUILD)/$(1).log; \
	  [ $$status -eq 0 ] && grep -q "^RESET PASS" $(RESET_BUILD)/$(1).log && ! grep -q "^RESET FAIL" $(RESET_BUILD)/$(1).log
	! $(RESET_SIM) --top $(2) -f $(RESET_BUILD)/$(1).f +check_from_start > $(RESET_BUILD)/$(1)_self.log 2>&1
	grep -q "^RESET FAIL" $(RESET_BUILD)/$(1)_self.log
	@echo "$(1): unknown outputs are seen from time zero, as expected"
endef

sim-reset: sim-reset-rtl sim-reset-pair

RESET_DESIGN ?= designs/ilex_l1d.json
sim-reset-rtl:
	mkdir -p $(RESET_BUILD)
	printf '%s\n' $(shell python3 scripts/design_files.py $(RESET_DESIGN) files) $(KIT_SEQ_MODEL) \
	  tests/reset/ilex_reset_check_tb.sv > $(RESET_BUILD)/rtl.f
	$(call reset_run,rtl,ilex_reset_check_tb)

sim-reset-pair:
	@[ -f $(PAIR_SYNTH) ] || { echo "RESET FAIL: no partition netlist $(PAIR_SYNTH)"; exit 1; }
	mkdir -p $(RESET_BUILD)
	python3 scripts/kit_models.py $(RESET_BUILD)/cells $(KIT_CELLS) > $(RESET_BUILD)/cells.f
	cat $(RESET_BUILD)/cells.f > $(RESET_BUILD)/pair.f
	printf '%s\n' rtl/ilex_pkg.sv rtl/macros/fakeram_256x64.sv rtl/macros/ilex_macro_upset_pkg.sv rtl/macros/fakeram7_64x28.sv $(PAIR_SYNTH) \
	  tests/reset/ilex_reset_pair_tb.sv >> $(RESET_BUILD)/pair.f
	$(call reset_run,pair,ilex_reset_pair_tb)

# ---------------------------------------------------------------- assertion bad cases

# Each case in tests/cases/assertions starts its reset as a synchronizer can
# from a random start (high, low at one edge, high again) with a bad start
# state, then resets the block and drives one bad input. A case passes only
# when the run fails, its first failed assertion is the one the case is named
# after, and that failure comes after the reset was released.
ASSERT_BUILD ?= $(BUILD)/verif/assertions
ASSERT_CASES  = $(basename $(notdir $(wildcard tests/cases/assertions/*.f)))
ASSERT_SIM    = poppy sim --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS)

.PHONY: assert-cases
assert-cases:
	mkdir -p $(ASSERT_BUILD)
	@failed=0; \
	for name in $(ASSERT_CASES); do \
	  log=$(ASSERT_BUILD)/$$name.log; \
	  $(ASSERT_SIM) -f tests/cases/assertions/$$name.f $(KIT_SEQ_MODEL) --top $${name}_tb > $$log 2>&1; \
	  status=$$?; \
	  first=$$(grep -m1 -A1 "ProcAssertFail" $$log | sed -n 's/.*Scope: *//p'); \
	  released=$$(grep -n -m1 "^CASE reset released" $$log | cut -d: -f1); \
	  fired=$$(grep -n -m1 "ProcAssertFail" $$log | cut -d: -f1); \
	  if [ $$status -ne 0 ] && [ "$${first##*.}" = "$$name" ] && [ -n "$$released" ] && [ -n "$$fired" ] \
	     && [ $$released -lt $$fired ]; then \
	    echo "ASSERT PASS $$name: fires after reset on its bad case"; \
	  else \
	    echo "ASSERT FAIL $$name: exit $$status, first failed assertion '$$first', see $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	total=$$(echo $(ASSERT_CASES) | wc -w); \
	echo "$$((total - failed)) passed, $$failed failed"; \
	[ $$total -gt 0 ] && [ $$failed -eq 0 ]

# ---------------------------------------------------------------- scan shift

# The netlist of the latest stage that holds the stitched chains, written
# from its database where the flow wrote none: newest_netlist RESULTS NAME
SCAN_BUILD ?= $(BUILD)/verif/scan
define newest_netlist
$$(for stage in 6_final 5_route 4_cts 3_place; do \
  if [ -f $(1)/$$stage.odb ]; then \
    if [ -f $(1)/$$stage.v ] && [ $(1)/$$stage.v -nt $(1)/$$stage.odb ]; then \
      echo $(1)/$$stage.v; \
    else \
      mkdir -p $(SCAN_BUILD); \
      ODB_FILE=$(1)/$$stage.odb VERILOG_FILE=$(abspath $(SCAN_BUILD))/$(2)_$$stage.v \
        $(LAYOUT_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_verilog.tcl > $(SCAN_BUILD)/$(2)_write.log 2>&1 \
        && echo $(SCAN_BUILD)/$(2)_$$stage.v; \
    fi; \
    break; \
  fi; \
done)
endef

SCAN_SIM  = poppy sim -f {files} --top {top} -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS)
SCAN_CUT_PAIR ?= auto
SCAN_CUT_TOP  ?= auto

scan-shift: scan-shift-pair scan-shift-top

# Each level shifts through its chains, then through a copy with one chain
# opened, which must fail on that chain alone
# The routed partition, whose chains were taken leaf by leaf after the tree,
# where it exists, else the placed one
scan-shift-pair:
	pair=$(call newest_netlist,$(FULL_RESULTS),ilex_bank_pair); \
	[ -n "$$pair" ] || pair=$(call newest_netlist,$(PAIR_RESULTS),ilex_bank_pair); \
	[ -n "$$pair" ] || { echo "SCAN FAIL: no stitched partition database in $(PAIR_RESULTS)"; exit 1; }; \
	python3 scripts/scan_shift.py --top ilex_bank_pair --netlist $$pair \
	  --cells $(KIT_CELLS) --macros $(MACRO_MODELS) --out $(SCAN_BUILD)/pair \
	  --cut $(SCAN_CUT_PAIR) --command '$(SCAN_SIM)'

scan-shift-top:
	pair=$(call newest_netlist,$(FULL_RESULTS),ilex_bank_pair); \
	[ -n "$$pair" ] || pair=$(call newest_netlist,$(PAIR_RESULTS),ilex_bank_pair); \
	top=$(call newest_netlist,$(TOP_RESULTS),ilex_l1d); \
	[ -n "$$pair" ] || { echo "SCAN FAIL: no stitched partition database in $(PAIR_RESULTS)"; exit 1; }; \
	[ -n "$$top" ] || { echo "SCAN FAIL: no stitched top database in $(TOP_RESULTS)"; exit 1; }; \
	python3 scripts/scan_shift.py --top ilex_l1d --netlist $$top $$pair \
	  --cells $(KIT_CELLS) --macros $(MACRO_MODELS) --out $(SCAN_BUILD)/top \
	  --cut $(SCAN_CUT_TOP) --command '$(SCAN_SIM)'
