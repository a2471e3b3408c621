# ==========================================================================
# handoff.mk : hand-off views of the block for chip integration
# ==========================================================================

# Everything is built from the last routed top and the partition views that
# its layout was made from, into one folder. Layout sessions are laypnr,
# one corner each, on HANDOFF_THREADS threads; equivalence is eqcheck.

HANDOFF          := $(BUILD)/handoff
HANDOFF_THREADS  ?= 2
HANDOFF_TOP      ?= $(TOP_RESULTS)
HANDOFF_PAIR     ?= $(TOP_VIEWS)
HANDOFF_TIMING   ?= $(FLAT_DIR)
# The RTL that the flat netlist is proved against, and a committed pin
# order that the pin files must equal, where a variant keeps one
HANDOFF_RTL      ?= $(TOP_SOURCES)
HANDOFF_PIN_ORDER ?=

# Run and commit of each source layout, as runs/runs.csv and the README
# record them. Files that this target writes itself carry HEAD.
ifeq ($(VARIANT),)
  HANDOFF_TOP_RUN  ?= top_route_18@35ccef1
  HANDOFF_PAIR_RUN ?= pair_route_11@35ccef1
endif

# The partition's port budgets, as their own make variable names them
PAIR_BUDGETS     ?= $(wildcard constraints/ilex_bank_pair$(SDC_SUFFIX)_budgets.*)
HANDOFF_MANIFEST ?= doc/handoff_manifest$(VARIANT_SUFFIX).rst
HANDOFF_TITLE    ?= Ilex-L1D Hand-off Manifest$(VARIANT_TITLE)

HANDOFF_WORK     := $(HANDOFF)/work
HANDOFF_LEFS     := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(foreach macro,fakeram_256x64 fakeram7_64x28 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
HANDOFF_LIBS_slow    = $(VIEW_LIBS_slow) $(ASAP7_LIBS)/fakeregfile_128x64.lib
HANDOFF_LIBS_typical = $(VIEW_LIBS_typical) $(ASAP7_LIBS)/fakeregfile_128x64.lib
HANDOFF_LIBS_fast    = $(VIEW_LIBS_fast) $(ASAP7_LIBS)/fakeregfile_128x64.lib

.PHONY: handoff handoff-clean handoff-gds handoff-netlists handoff-views handoff-pair-views \
        handoff-parasitics handoff-sdc handoff-pins handoff-pin-cases handoff-budgets handoff-timing \
        handoff-equivalence handoff-manifest

# The whole set, then the manifest. An equivalence run that did not pass
# leaves the set and its manifest in place and fails the target.
handoff:
	@start=$$(date +%s); \
	$(FLOW_MAKE) handoff-clean handoff-gds handoff-netlists handoff-views handoff-pair-views \
	  handoff-parasitics handoff-sdc handoff-pins handoff-pin-cases handoff-budgets handoff-timing || exit 1; \
	$(FLOW_MAKE) handoff-equivalence; equivalence=$$?; \
	$(FLOW_MAKE) handoff-manifest || exit 1; \
	echo "HANDOFF $$(( $$(date +%s) - start )) s, equivalence $$(cat $(HANDOFF)/equivalence/verdict.txt)"; \
	[ $$equivalence -eq 0 ] || { echo "HANDOFF OPEN: the flat netlist is not proven equal to the RTL"; exit 1; }

handoff-clean:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)

# ---------------------------------------------------------------- GDS
# The top's final GDS already holds the partitions and the memory cells,
# which the kit leaves empty. It is the file that sign-off reads.
handoff-gds:
	mkdir -p $(HANDOFF)/gds
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/gds/ilex_l1d.gds
	python3 scripts/check_block_gds.py $(HANDOFF)/gds/ilex_l1d.gds $(HANDOFF_PAIR)/ilex_bank_pair.gds

# ---------------------------------------------------------------- netlists
# The flat netlist is written by openroad: laypnr's write_verilog keeps the
# partition modules whatever the link.
handoff-netlists:
	mkdir -p $(HANDOFF)/netlist
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/netlist/ilex_l1d.v
	cp $(HANDOFF_PAIR)/ilex_bank_pair.v $(HANDOFF)/netlist/ilex_bank_pair.v
	FLAT_LEFS="$(HANDOFF_LEFS)" FLAT_LIBS="$(HANDOFF_LIBS_slow)" \
	FLAT_TOP_NETLIST=$(HANDOFF)/netlist/ilex_l1d.v FLAT_PAIR_NETLIST=$(HANDOFF)/netlist/ilex_bank_pair.v \
	FLAT_NETLIST=$(HANDOFF)/netlist/ilex_l1d_flat.v \
	  openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit scripts/flatten_netlist.tcl \
	  > $(HANDOFF_WORK)/flatten.log 2>&1 || { tail -20 $(HANDOFF_WORK)/flatten.log; exit 1; }
	grep "^FLAT" $(HANDOFF_WORK)/flatten.log

# ---------------------------------------------------------------- views
# LEF and one Liberty a corner, each corner in a laypnr session of its own,
# from the constraints without set_driving_cell: the model would otherwise
# count a driver into every arc, the clock's included.
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/sdc/ilex_l1d$(SDC_SUFFIX)_func.sdc

define handoff_view
	@VIEW_DB=$(HANDOFF_TOP)/6_final.odb VIEW_SPEF=$(HANDOFF_TOP)/6_final.spef \
	VIEW_SDC=$(HANDOFF_VIEW_SDC) VIEW_CORNER=$(1) VIEW_DIR=$(HANDOFF_WORK)/views VIEW_LIBS="$(HANDOFF_LIBS_$(1)) $(HANDOFF_PAIR)/ilex_bank_pair_$(1).lib" \
	  $(LAYOUT_EXE) -threads $(HANDOFF_THREADS) -no_init -exit flow/ilex_l1d/block_views.tcl \
	  > $(HANDOFF_WORK)/views_$(1).log 2>&1 || { tail -30 $(HANDOFF_WORK)/views_$(1).log; exit 1; }

endef

handoff-views:
	rm -rf $(HANDOFF_WORK)/sdc $(HANDOFF_WORK)/views
	mkdir -p $(HANDOFF_WORK)/sdc $(HANDOFF_WORK)/views $(HANDOFF)/lef $(HANDOFF)/lib
	for file in $(TOP_SDC_FILES); do \
	  sed -e '/set_driving_cell/d' -e 's|constraints/|$(HANDOFF_WORK)/sdc/|' $$file \
	    > $(HANDOFF_WORK)/sdc/$$(basename $$file); \
	done
	! grep -l set_driving_cell $(HANDOFF_WORK)/sdc/*.sdc
	$(foreach corner,slow typical fast,$(call handoff_view,$(corner)))
	grep -h "^VIEW" $(HANDOFF_WORK)/views_*.log
	cp $(HANDOFF_WORK)/views/ilex_l1d.lef $(HANDOFF)/lef/
	cp $(foreach corner,slow typical fast,$(HANDOFF_WORK)/views/ilex_l1d_$(corner).lib) $(HANDOFF)/lib/

# The partition's views as the top's layout used them
handoff-pair-views:
	mkdir -p $(HANDOFF)/lef $(HANDOFF)/lib
	cp $(HANDOFF_PAIR)/ilex_bank_pair.lef $(HANDOFF)/lef/
	cp $(foreach corner,slow typical fast,$(HANDOFF_PAIR)/ilex_bank_pair_$(corner).lib) $(HANDOFF)/lib/

# The kit has one set of extraction rules, so each level's one SPEF is
# handed off under every corner's name.
handoff-parasitics:
	mkdir -p $(HANDOFF)/spef
	for corner in slow typical fast; do \
	  cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF)/spef/ilex_l1d_$$corner.spef || exit 1; \
	  cp $(HANDOFF_PAIR)/ilex_bank_pair.spef $(HANDOFF)/spef/ilex_bank_pair_$$corner.spef || exit 1; \
	done

# Each mode's constraints of both levels as the layouts were closed, with
# the files they source found beside them
handoff-sdc:
	mkdir -p $(HANDOFF)/sdc
	for file in $(TOP_SDC_FILES) $(PAIR_SDC_FILES); do \
	  sed -e 's|^source constraints/\(.*\)$$|source [file join [file dirname [info script]] \1]|' $$file \
	    > $(HANDOFF)/sdc/$$(basename $$file); \
	done
	! grep -l "^source constraints/" $(HANDOFF)/sdc/*.sdc

# ---------------------------------------------------------------- pins
handoff-pins: handoff-views
	mkdir -p $(HANDOFF)/pins
	PIN_DB=$(HANDOFF_TOP)/6_final.odb PIN_DIR=$(HANDOFF)/pins \
	  $(LAYOUT_EXE) -threads $(HANDOFF_THREADS) -no_init -exit scripts/pin_order.tcl \
	  > $(HANDOFF_WORK)/pins.log 2>&1 || { tail -20 $(HANDOFF_WORK)/pins.log; exit 1; }
	grep "^PINS" $(HANDOFF_WORK)/pins.log
	python3 scripts/check_pin_order.py $(HANDOFF)/lef/ilex_l1d.lef \
	  $(foreach edge,south north west,$(HANDOFF)/pins/ilex_l1d_pins_$(edge).csv)
	$(if $(HANDOFF_PIN_ORDER),python3 scripts/compare_pin_order.py --order $(HANDOFF_PIN_ORDER) $(HANDOFF)/pins)
	$(if $(HANDOFF_PIN_ORDER),! python3 scripts/compare_pin_order.py --order tests/cases/pin_order_file/swapped.csv \
	  $(HANDOFF)/pins > $(HANDOFF_WORK)/pin_order_case.log)
	$(if $(HANDOFF_PIN_ORDER),grep -qF "$$(sed -n 's/^# expect: //p' tests/cases/pin_order_file/swapped.csv)" \
	  $(HANDOFF_WORK)/pin_order_case.log && echo "pin order case swapped: fails as expected")

# Each bad case must fail the pin check, on the fault that it carries
handoff-pin-cases:
	mkdir -p $(HANDOFF_WORK)/cases
	for case in tests/cases/pin_order/*.py; do \
	  name=$$(basename $$case .py); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  python3 $$case $(HANDOFF)/lef/ilex_l1d.lef $(HANDOFF_WORK)/cases/$$name.lef || exit 1; \
	  if python3 scripts/check_pin_order.py $(HANDOFF_WORK)/cases/$$name.lef \
	     $(foreach edge,south north west,$(HANDOFF)/pins/ilex_l1d_pins_$(edge).csv) \
	     > $(HANDOFF_WORK)/cases/$$name.log 2>&1; then \
	    echo "$$name: passed, but must fail"; exit 1; \
	  fi; \
	  grep -qF "$$expect" $(HANDOFF_WORK)/cases/$$name.log || { echo "$$name: failed without '$$expect'"; exit 1; }; \
	  echo "$$name: fails as expected"; \
	done

# ---------------------------------------------------------------- budgets and timing
handoff-budgets:
	@[ -n "$(strip $(PAIR_BUDGETS))" ] || { echo "HANDOFF FAIL: PAIR_BUDGETS names no partition budget file"; exit 1; }
	@for file in $(PAIR_BUDGETS); do \
	  [ -f $$file ] || { echo "HANDOFF FAIL: partition budget file $$file is missing"; exit 1; }; \
	done
	mkdir -p $(HANDOFF)/budgets
	cp $(PAIR_BUDGETS) $(HANDOFF)/budgets/

# Flat timing of the same layouts: a report older than either netlist is
# stale and stops the target.
handoff-timing:
	mkdir -p $(HANDOFF)/timing
	for corner in slow fast; do \
	  report=$(HANDOFF_TIMING)/boundary_$$corner.txt; \
	  [ -f $$report ] || { echo "HANDOFF FAIL: $$report is missing, run top-flat"; exit 1; }; \
	  for netlist in $(HANDOFF_TOP)/6_final.v $(HANDOFF_PAIR)/ilex_bank_pair.v; do \
	    [ $$report -nt $$netlist ] || { echo "HANDOFF FAIL: $$report is older than $$netlist, run top-flat"; exit 1; }; \
	  done; \
	  cp $$report $(HANDOFF)/timing/; \
	  head -1 $$report; \
	done

# ---------------------------------------------------------------- equivalence
# The flat netlist against the RTL with scan_en held at 0 and the scan
# outputs, which only the layout drives, taken off both. eqcheck refuses
# paths through links and inputs in its own folder, so it runs in the
# resolved folder with its inputs one below. Exit 0 is PASS, 1 FAIL, 2 (no
# answer) OPEN, and any other ERROR. Only PASS lets the target succeed.
# Both resets are held for four ticks, and a register that no reset sets
# may hold, after the reset, whatever value the proof picks
# (unset_registers: chosen_after_reset), as the data registers of the RTL
# have no reset. Without the two keys the flat netlist of top_route_16
# stayed undecided after 472 s, and with the resets alone after 2,771 s;
# with both it was proved in 250 s.
HANDOFF_EQ_LIBS = $(VIEW_LIBS_slow) $(ASAP7_LIBS)/fakeregfile_128x64.lib
HANDOFF_EQ_WALL ?= 3600
comma := ,
HANDOFF_EQ_LIST = $(subst ' ','$(comma) ',$(foreach lib,$(HANDOFF_EQ_LIBS),'$(lib)'))

# ECO 1 built CONTROL[1] and its synchronizer from spare flip-flops, which
# keep their spare names in the layout. eqcheck pairs registers by name
# first, and by behaviour the golden error_log_q looked like a copy of
# control_q, so no relation was found in 2,816 s. The compared copy gives
# the three flops the names that synthesis of the patched RTL gives their
# registers. The suffix counts: with $_DFF_P_ on the synchronizer stages
# the top alone stayed undecided. ECO 2 takes no flip-flop.
ifeq ($(VARIANT),sp)
  HANDOFF_EQ_NAMES ?= spare_c00_dff0=u_top_registers.error_log_q$$_SDFFE_PP1P_ \
                      spare_c03_dff0=u_top_registers.u_error_sync.stage1_q$$_SDFF_PP1_ \
                      spare_c03_dff1=u_top_registers.u_error_sync.stage2_q$$_SDFF_PP1_
endif

# The bad case, run after a PASS: the same job on the flat netlist with one
# buffer made an inverter, in front of a register that drives an output
# port, which must end in FAIL. HANDOFF_EQ_CASE_PREFIX limits the choice to
# instances under a prefix. A fault deep in a partition (a fill data
# register) was found too, but only after 2,850 s, so it is not the default.
HANDOFF_EQ_CASE_PREFIX ?=

define HANDOFF_EQ_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ilex_l1d'
verilog_design2_top: 'ilex_l1d'
liberty_files: [$(HANDOFF_EQ_LIST)]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
threads: $(HANDOFF_THREADS)
budget_wall_s: $(HANDOFF_EQ_WALL)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export HANDOFF_EQ_JOB

# One run in folder $(1) on netlist $(2), its verdict in $(1)/verdict.txt
define handoff_eq_run
	work=$$(realpath -m $(1)); \
	rm -rf $$work; mkdir -p $$work/in; \
	gatesyn ref --top ilex_l1d $(foreach lib,$(HANDOFF_EQ_LIBS),--lib $(lib)) \
	  --blackbox fakeram_256x64 --blackbox fakeram7_64x28 --blackbox fakeregfile_128x64 --remove-port scan_out --findings $$work/in/ref.found \
	  -o $$work/in/ref.v $(HANDOFF_RTL) > $$work/ref.log 2>&1 || { tail -30 $$work/ref.log; exit 1; }; \
	python3 scripts/strip_scan_out.py $(2) $$work/in/net.v || exit 1; \
	$(if $(HANDOFF_EQ_NAMES),python3 scripts/rename_registers.py $$work/in/net.v $$work/in/net.v \
	  $(foreach name,$(HANDOFF_EQ_NAMES),'$(name)') > $$work/names.log || exit 1; cat $$work/names.log;) \
	echo "$$HANDOFF_EQ_JOB" > $$work/job.yaml; \
	start=$$(date +%s); \
	( cd $$work && eqcheck --config job.yaml > run.log 2>&1 ); status=$$?; \
	case $$status in \
	  0) verdict=PASS ;; \
	  1) verdict=FAIL ;; \
	  2) verdict=OPEN ;; \
	  *) verdict=ERROR; tail -20 $$work/run.log ;; \
	esac; \
	echo $$verdict > $$work/verdict.txt; \
	tail -3 $$work/run.log; \
	echo "EQUIV $$verdict: $(3), scan_en at 0, exit $$status, $$(( $$(date +%s) - start )) s"
endef

.PHONY: handoff-equivalence-case

handoff-equivalence:
	@$(call handoff_eq_run,$(HANDOFF)/equivalence,$(HANDOFF)/netlist/ilex_l1d_flat.v,flat netlist against the RTL); \
	[ $$verdict = PASS ]
	@$(FLOW_MAKE) handoff-equivalence-case

handoff-equivalence-case:
	@mkdir -p $(HANDOFF_WORK); \
	python3 scripts/invert_buffer.py $(HANDOFF)/netlist/ilex_l1d_flat.v $(HANDOFF_WORK)/flat_inverted.v \
	  $(HANDOFF_EQ_CASE_PREFIX) || exit 1; \
	$(call handoff_eq_run,$(HANDOFF_WORK)/equivalence_case,$(HANDOFF_WORK)/flat_inverted.v,flat netlist with one inverted buffer); \
	[ $$verdict = FAIL ] && echo "equivalence case inverted buffer: fails as expected" || \
	  { echo "equivalence case inverted buffer: $$verdict, must be FAIL"; exit 1; }

# ---------------------------------------------------------------- manifest
# The manifest is generated into doc/ and committed; the work folder and
# the tools' logs stay out of it.
handoff-manifest:
	python3 scripts/manifest.py $(HANDOFF) $(HANDOFF_MANIFEST) --title "$(HANDOFF_TITLE)" \
	  --skip 'work/*' --skip 'equivalence/in/*' --skip 'equivalence/eqcheck.work*' --skip '*.log' \
	  --origin 'gds/*=$(HANDOFF_TOP_RUN)' \
	  --origin 'netlist/ilex_l1d.v=$(HANDOFF_TOP_RUN)' \
	  --origin 'netlist/ilex_bank_pair.v=$(HANDOFF_PAIR_RUN)' \
	  --origin 'netlist/ilex_l1d_flat.v=$(firstword $(subst @, ,$(HANDOFF_TOP_RUN)))@HEAD' \
	  --origin 'lef/ilex_bank_pair.lef=$(HANDOFF_PAIR_RUN)' \
	  --origin 'lib/ilex_bank_pair_*=$(HANDOFF_PAIR_RUN)' \
	  --origin 'spef/ilex_bank_pair_*=$(HANDOFF_PAIR_RUN)' \
	  --origin 'spef/ilex_l1d_*=$(HANDOFF_TOP_RUN)' \
	  --origin 'lef/*=$(firstword $(subst @, ,$(HANDOFF_TOP_RUN)))@HEAD' \
	  --origin 'lib/*=$(firstword $(subst @, ,$(HANDOFF_TOP_RUN)))@HEAD' \
	  --origin 'pins/*=$(firstword $(subst @, ,$(HANDOFF_TOP_RUN)))@HEAD' \
	  --origin 'timing/*=$(HANDOFF_TOP_RUN)' \
	  --origin 'equivalence/*=$(firstword $(subst @, ,$(HANDOFF_TOP_RUN)))@HEAD' \
	  --origin 'sdc/*=checkout@HEAD' \
	  --origin 'budgets/*=checkout@HEAD'
