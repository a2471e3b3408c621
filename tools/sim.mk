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
.PHONY: sim-bench
sim-bench: $(SIM_BUILD)/files.f
	python3 scripts/run_bench.py --files $(SIM_BUILD)/files.f --out $(SIM_BUILD) \
	  --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  --command 'poppy sim -f {files} --top ilex_l1d_tb --seed {seed} --threads {threads} {plusargs}' \
	  designs/ilex_l1d.json
