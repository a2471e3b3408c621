# ==========================================================================
# Makefile : Ilex-L1D checks, flow and hand-off views
# ==========================================================================

# VARIANT names a build of its own, from its own settings and sign-off
# configurations: 950 is the 950 MHz speed grade, sp the spare-cell base
# with ECO 1 (Release 1.3) and ECO 2 (Release 1.4) on its top. GRADE=950
# still names the grade.
# Without either, the release.
GRADE   ?=
VARIANT ?= $(GRADE)
ifneq ($(VARIANT),)
  VARIANT_SUFFIX := -$(VARIANT)
  BUILD ?= build/$(VARIANT)
endif
# The grade has constraints of its own; the spare-cell base keeps the release's.
SDC_SUFFIX := $(if $(filter 950,$(VARIANT)),-950)
ifeq ($(VARIANT),950)
  PAIR_VIEW_BUDGET_DRIVER := BUFx2_ASAP7_75t_R
  HANDOFF_TOP_RUN  ?= top950_route_11@dc6b9db
  HANDOFF_PAIR_RUN ?= pair950_route_06@dc6b9db
  VARIANT_TITLE    := , 950 MHz Grade
endif
ifeq ($(VARIANT),sp)
  PAIR_VIEW_BUDGET_DRIVER := BUFx2_ASAP7_75t_R
  PAIR_SPARE_INPUTS := scripts/spare_cells.tcl,flow/ilex_bank_pair-sp/spares.tcl
  TOP_KEEP_MODULES  := ilex_top_registers ilex_ring_station
  TOP_KEPT_PATHS    := ilex_l1d:ilex_top_registers:u_top_registers \
                       ilex_l1d:ilex_top_registers:u_top_registers:ilex_ring_station:u_station
  # The hand-off is the block with its last ECO made, on the base's
  # partition: Release 1.4 (ECO 2) unless HANDOFF_ECO=eco1 names Release 1.3.
  HANDOFF_ECO      ?= eco2
  HANDOFF_TOP       = $(TOP_BUILD)/results/asap7/ilex_l1d/$(HANDOFF_ECO)
  HANDOFF_TIMING    = $(TOP_BUILD)/flat_$(HANDOFF_ECO)
  HANDOFF_RTL       = $(shell python3 scripts/design_files.py designs/ilex_l1d-$(HANDOFF_ECO).json files)
  HANDOFF_PIN_ORDER = flow/ilex_l1d-sp/pin_order.csv
  HANDOFF_PAIR_RUN ?= pair_sp_route_02@4e54855
  ifeq ($(HANDOFF_ECO),eco1)
    VARIANT_TITLE    := , Release 1.3
    HANDOFF_TOP_RUN  ?= eco1_route_04@4a97d25
  else
    VARIANT_TITLE    := , Release 1.4
    HANDOFF_MANIFEST ?= doc/handoff_manifest-sp-$(HANDOFF_ECO).rst
    HANDOFF_TOP_RUN  ?= eco2_route_02@cd00bea
  endif
endif
BUILD   ?= build
PAIR    := ilex_bank_pair
TOP     := ilex_l1d
PAIR_SIGNOFF := signoff/$(PAIR)$(VARIANT_SUFFIX).toml
TOP_SIGNOFF  := signoff/$(TOP)$(VARIANT_SUFFIX).toml
SIGNOFF ?= signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_CORES  ?= 4

.PHONY: all ci ci-function-pair ci-function-top ci-function-grade ci-function-sp ci-flow-all ci-top-early lock model signoff release
all: ci

include tools/sim.mk
include tools/flow.mk
include tools/flow_top.mk
-include tools/flow_pair_finish.mk
include tools/handoff.mk
include tools/flow_eco.mk

# ---------------------------------------------------------------- checks
lock:
	$(SIGNOFF) lock

ci-function-pair:
	$(SIGNOFF) run signoff/$(PAIR).toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) \
	  --out $(BUILD)/ci/$(PAIR)

ci-function-top:
	$(SIGNOFF) run signoff/$(TOP).toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) \
	  --out $(BUILD)/ci/$(TOP)

# The 950 MHz grade's configurations, lock and bench at 1.053 ns
ci-function-grade:
	$(SIGNOFF) run signoff/$(PAIR)-950.toml --only lock,design,bench -j 2 --out $(BUILD)/ci/$(PAIR)-950
	$(SIGNOFF) run signoff/$(TOP)-950.toml --only lock,design,bench -j 2 --out $(BUILD)/ci/$(TOP)-950

# The spare-cell base's configurations and the ECOs', whose designs read the
# patched copies of the RTL and testbench
ci-function-sp: eco1-sources eco2-sources
	$(SIGNOFF) run signoff/$(PAIR)-sp.toml --only lock,design,bench -j 2 --out $(BUILD)/ci/$(PAIR)-sp
	$(SIGNOFF) run signoff/$(TOP)-sp.toml --only lock,design,bench -j 2 --out $(BUILD)/ci/$(TOP)-sp
	$(SIGNOFF) run signoff/$(TOP)-eco1.toml --only lock,design,bench -j 2 --out $(BUILD)/ci/$(TOP)-eco1
	$(SIGNOFF) run signoff/$(TOP)-eco2.toml --only lock,design,bench -j 2 --out $(BUILD)/ci/$(TOP)-eco2
	$(MAKE) --no-print-directory eco2-erratum

# The top is not placed in CI: its early run reads the synthesized netlist,
# with the partition's views taken from the placed partition.
ci-top-early: pair-abstract top-synth
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_SYNTH) --out $(BUILD)/ci/$(TOP).early

# The flow's stages run one after another: its own make is not run in parallel.
ci-flow-all:
	$(MAKE) --no-print-directory -j1 assert-cases drc-window-case
	$(MAKE) --no-print-directory -j1 ci-flow
	$(MAKE) --no-print-directory -j1 ci-top-early

model:
	$(MAKE) -C model

# ---------------------------------------------------------------- CI
# The function checks of both levels run beside the partition flow.
ci:
	$(MAKE) --no-print-directory -j 5 --output-sync=target ci-function-pair ci-function-top ci-function-grade ci-function-sp ci-flow-all

# ---------------------------------------------------------------- sign-off
# Both levels from a clean checkout to GDS, each level's whole sign-off run
# with its figures recorded, flat timing and the project's own scripts.
# Outside CI: it takes hours. A release run (--release) compares with the
# recorded figures, so it is a run of its own: make release.
RELEASE_FLAGS ?= --record
signoff:
	rm -f $(BUILD)/signoff_failed
	$(MAKE) --no-print-directory -j1 pair-synth pair-place pair-check
	$(MAKE) --no-print-directory -j1 pair-full pair-full-clock pair-full-image
	$(MAKE) --no-print-directory -j1 pair-full-signoff SIGNOFF_FLAGS="$(RELEASE_FLAGS)" || echo $(PAIR) >> $(BUILD)/signoff_failed
	$(MAKE) --no-print-directory -j1 top-synth top-place top-place-check top-cts top-route top-finish
	$(MAKE) --no-print-directory -j1 top-flat top-image top-vt
	$(SIGNOFF) run $(TOP_SIGNOFF) -j 8 $(RELEASE_FLAGS) --out $(BUILD)/signoff/$(TOP) || echo $(TOP) >> $(BUILD)/signoff_failed
	$(MAKE) --no-print-directory -j1 scan-shift sim-reset assert-cases
	$(if $(filter sp,$(VARIANT)),$(MAKE) --no-print-directory -j1 signoff-eco1)
	$(if $(filter sp,$(VARIANT)),$(MAKE) --no-print-directory -j1 signoff-eco2)
	@if [ -f $(BUILD)/signoff_failed ]; then echo "not signed off: $$(cat $(BUILD)/signoff_failed)"; exit 1; fi

# ECO 1 on the spare-cell base's routed top, as a stage of its own, with the
# same checks as a level
.PHONY: signoff-eco1
signoff-eco1:
	$(MAKE) --no-print-directory -j1 eco1-synth eco1-layout eco1-flat eco1-image
	$(MAKE) --no-print-directory -j1 eco1-signoff SIGNOFF_FLAGS="$(RELEASE_FLAGS)" || echo $(TOP)-eco1 >> $(BUILD)/signoff_failed
	$(MAKE) --no-print-directory -j1 eco1-scan eco1-reset assert-cases

# ECO 2 on ECO 1's routed top, the same way
.PHONY: signoff-eco2
signoff-eco2:
	$(MAKE) --no-print-directory -j1 eco2-synth eco2-layout eco2-flat eco2-image
	$(MAKE) --no-print-directory -j1 eco2-signoff SIGNOFF_FLAGS="$(RELEASE_FLAGS)" || echo $(TOP)-eco2 >> $(BUILD)/signoff_failed
	$(MAKE) --no-print-directory -j1 eco2-frozen-eco1 eco2-scan eco2-reset

# ---------------------------------------------------------------- ECO sources
# An ECO's RTL and testbench are patches on copies of rtl/ and tb/, which
# stay as they are. ECO 2's copy takes ECO 1's patches first. Each copy
# sits where its ECO's design description names it.
ECO1_SRC      := build/eco1/src
ECO2_SRC      := build/eco2/src
ECO_CHAIN_1   := eco1
ECO_CHAIN_2   := eco1 eco2

.PHONY: eco1-sources eco2-sources
eco1-sources eco2-sources: eco%-sources:
	rm -rf build/eco$*/src
	mkdir -p build/eco$*/src
	cp -r rtl tb build/eco$*/src/
	for stage in $(ECO_CHAIN_$*); do \
	  patches=$$(ls eco/$$stage/*.patch 2>/dev/null | sort); \
	  test -n "$$patches" || { echo "no patches in eco/$$stage"; exit 1; }; \
	  for patch in $$patches; do \
	    patch -d build/eco$*/src -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	  done; \
	done

# ECO 2's bench on ECO 1's RTL is the evidence of the erratum of Releases
# 1.1 to 1.3: the run fails, and so does each crossing case named here.
ECO2_ERRATUM       := $(BUILD)/erratum
ECO2_ERRATUM_CASES := "ring reset after an odd number of batches" "ring reset across the crossing" \
                      "back-to-back ring resets" "core reset across the crossing"

.PHONY: eco2-erratum
eco2-erratum: eco1-sources eco2-sources
	rm -rf $(ECO2_ERRATUM)
	mkdir -p $(ECO2_ERRATUM)
	sed 's#build/eco2/src/rtl/#build/eco1/src/rtl/#' designs/ilex_l1d-eco2.json > $(ECO2_ERRATUM)/ilex_l1d-eco2-on-eco1.json
	sed -e 's#^name .*#name    = "ilex_l1d-eco2-on-eco1"#' \
	  -e 's#designs/ilex_l1d-eco2.json#$(ECO2_ERRATUM)/ilex_l1d-eco2-on-eco1.json#' \
	  signoff/ilex_l1d-eco2.toml > $(ECO2_ERRATUM)/ilex_l1d-eco2-on-eco1.toml
	! $(SIGNOFF) run $(ECO2_ERRATUM)/ilex_l1d-eco2-on-eco1.toml --only bench -j 2 --out $(ECO2_ERRATUM)/run \
	  > $(ECO2_ERRATUM)/run.txt 2>&1
	for case in $(ECO2_ERRATUM_CASES); do \
	  grep -h "^ERROR .*\[ECO2 $$case\]" $(ECO2_ERRATUM)/run/bench/*.log | grep -v "ring_out frame\|top INFO" | head -2; \
	  grep -hq "^CASE ECO2 $$case .*FAIL" $(ECO2_ERRATUM)/run/bench/*.log \
	    || { echo "ERRATUM FAIL: ECO2 $$case passes on ECO 1's RTL"; exit 1; }; \
	done
	@echo "ERRATUM PASS: every crossing case named fails on ECO 1's RTL"

# ---------------------------------------------------------------- whole-die DRC
# The flow's own DRC deck over every window of the top's GDS, partitions and
# macros included, several windows at a time. One klayout run over the whole
# die had read a third of the deck after 2 h 55 min in 22 GB.
DRC_DECK     ?= $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_COLUMNS  ?= 10
DRC_ROWS     ?= 8
DRC_HALO     ?= 2.0
DRC_JOBS     ?= 7
DRC_WINDOWS  := $(BUILD)/drc_windows

.PHONY: top-drc-windows drc-window-case
top-drc-windows: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(DRC_WINDOWS)
	python3 scripts/drc_windows.py $< $(DRC_DECK) $(DRC_WINDOWS) --columns $(DRC_COLUMNS) \
	  --rows $(DRC_ROWS) --halo $(DRC_HALO) --jobs $(DRC_JOBS) > $(DRC_WINDOWS)/run.log \
	  || { cat $(DRC_WINDOWS)/run.log; exit 1; }
	cat $(DRC_WINDOWS)/run.log
	python3 scripts/drc_classes.py $(DRC_WINDOWS)/drc_windows.lyrdb $(TOP_SIGNOFF_DIR)

# ECO 2's die, whose every metal mask has changed since Release 1.1, against
# the stock rules of ECO 2's own sign-off run
.PHONY: eco2-drc-windows
eco2-drc-windows:
	$(MAKE) --no-print-directory top-drc-windows TOP_RESULTS=$(ECO2_RESULTS) DRC_WINDOWS=$(BUILD)/drc_windows_eco2 \
	  TOP_SIGNOFF_DIR=$(BUILD)/signoff/ilex_l1d-eco2

# A V7 enclosure fault on a window boundary counts once, and a cut sliver in
# a halo not at all.
drc-window-case:
	mkdir -p $(BUILD)/drc_cases
	python3 tests/cases/drc/window_case.py $(BUILD)/drc_cases/window_case.gds
	python3 scripts/drc_windows.py $(BUILD)/drc_cases/window_case.gds $(DRC_DECK) $(BUILD)/drc_cases/windows \
	  --columns 2 --rows 1 --halo 2.0 --jobs 2 > $(BUILD)/drc_cases/windows.log \
	  || { cat $(BUILD)/drc_cases/windows.log; exit 1; }
	cat $(BUILD)/drc_cases/windows.log
	grep -Eq '^RULE V7.M7.EN.1 +1 +1$$' $(BUILD)/drc_cases/windows.log
	! grep -q '^RULE M2' $(BUILD)/drc_cases/windows.log

# ---------------------------------------------------------------- release
# Both levels with the release bars, on the layouts and records that make
# signoff left
release:
	$(SIGNOFF) run $(PAIR_SIGNOFF) -j 8 --release --out $(BUILD)/signoff/$(PAIR)_release
	$(SIGNOFF) run $(TOP_SIGNOFF) -j 8 --release --out $(BUILD)/signoff/$(TOP)_release
	$(if $(filter sp,$(VARIANT)),$(SIGNOFF) run $(ECO1_SIGNOFF) -j 8 --release --out $(BUILD)/signoff/$(TOP)-eco1_release)
	$(if $(filter sp,$(VARIANT)),$(SIGNOFF) run $(ECO2_SIGNOFF) -j 8 --release --out $(BUILD)/signoff/$(TOP)-eco2_release)
