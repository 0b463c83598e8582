BUILD := build
SYNTH_DIR := $(BUILD)/synth
# set here as well as in tools/layout.mk, since tools/tools.mk names it in prerequisites
LAYOUT_DIR ?= $(BUILD)/layout
SIGNOFF_CONFIG := signoff/toroa_dtl.toml
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODES := perf low scan_shift

# hand-off views come from the final layout
HANDOFF_STAGE := 7_eco
HANDOFF_LAYOUT = $(LAYOUT_DIR)

.PHONY: all cases lint bench synth-netlist unit-tests clkgen-test elab-check synth equiv early ci-faults bumps signoff release layout-checks shift-hold pin-order FORCE
all: synth

include tools/tools.mk
include tools/layout.mk
include tools/grade.mk
include tools/grade_bench.mk
-include scripts/signoff.mk
include scripts/checks.mk
include scripts/mux_phase.mk
include scripts/handoff.mk
include scripts/hold_buffers.mk
include scripts/hold_estimates.mk
include scripts/revision_table.mk

# test cases from the reference model
cases:
	python3 model/gen_cases.py

lint: lint-tool

# testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/bench

# unit benches, each unit alone
unit-tests:
	tools/unit/core.sh
	tools/unit/ctrl.sh
	$(MAKE) --no-print-directory -C tests/unit/decode
	$(MAKE) --no-print-directory -C tests/unit/fifo
	$(MAKE) --no-print-directory -C tests/unit/fetch

# synthesis, cell report and timing per mode
$(SYNTH_DIR)/inputs.sha: FORCE
	@python3 scripts/stamp.py $@ design.json $(RTL) tools/synth.tcl tools/tools.mk $(wildcard constraints/*.sdc) \
	  --text "$(TOOL_VERSIONS)"

$(SYNTH_DIR)/cells.txt: $(SYNTH_DIR)/toroa_dtl.v scripts/cell_report.py
	python3 scripts/cell_report.py $(SYNTH_DIR)/cells.rpt > $@.tmp
	mv $@.tmp $@
	cat $@

$(SYNTH_DIR)/timing/%.summary: $(SYNTH_DIR)/toroa_dtl.v scripts/timing_summary.tcl
	@mkdir -p $(@D)
	NETLIST=$(SYNTH_DIR)/toroa_dtl.v SDC=constraints/$*.sdc REPORT_DIR=$(@D) \
	  timeout 1200 sta -no_init -exit scripts/timing_summary.tcl > $(@D)/$*.log 2>&1 || { tail $(@D)/$*.log; exit 1; }
	@echo "== $*"; cat $@

synth-netlist: $(SYNTH_DIR)/toroa_dtl.v

synth: $(SYNTH_DIR)/cells.txt $(foreach mode,$(MODES) flow,$(SYNTH_DIR)/timing/$(mode).summary)

equiv: $(EQ_DIR)/passed

# constraints and taps before routing, on the placed design or a netlist
EARLY_INPUT ?= $(LAYOUT_DIR)/3_place.def
early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/ci/early -j 4

# planted faults that CI through placement must stop, on the placed design
ci-faults: $(LAYOUT_DIR)/3_place.odb
	LAYOUT_COMMAND="$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS)" tests/ci_faults/run.sh

# bump feed points from the floorplan's power grid
bumps: $(LAYOUT_DIR)/2_pdn.odb
	python3 scripts/bumps.py --def $(LAYOUT_DIR)/2_pdn.def -o signoff/toroa_dtl.bumps.toml

# Sign-off of the final layout, after the hand-off views (its rebuilt check
# compares them with views/ when it starts), with every own check beside
# it, then the shift hold between branches from its timing. A release run
# (make release) adds the release bars; its figures are compared with
# runs/signoff.csv, which a run of its own records (SIGNOFF_ARGS=--record).
SIGNOFF_THREADS ?= 8
HANDOFF_JOBS ?= 2

define signoff_run
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(1) --out $(BUILD)/signoff/toroa_dtl \
	  > $(BUILD)/signoff/toroa_dtl.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory layout-checks > $(BUILD)/signoff/layout_checks.log 2>&1 || status=1; \
	wait $$run || status=1; \
	grep -v "^    " $(BUILD)/signoff/toroa_dtl.log; \
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff/toroa_dtl.log || status=1; \
	grep -h "^check_\|^SCAN\|^XPROP\|^CHAINS\|^HOLD\|^ABSTRACT\|Verdict" $(BUILD)/signoff/layout_checks.log; \
	[ $$status = 0 ] || tail -20 $(BUILD)/signoff/layout_checks.log; \
	$(MAKE) --no-print-directory shift-hold || status=1; \
	exit $$status
endef

signoff: final
	$(call signoff_run,$(SIGNOFF_ARGS))

release: final
	$(call signoff_run,--release)

# every own check on the final layout
layout-checks: final
	@status=0; \
	$(MAKE) --no-print-directory own-checks CLOCK_SCAN_SKEW_TARGET=60 || status=1; \
	for check in check-chains hold-count final-equiv abstract-compat; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Shift-mode hold at FF between scan_clk branches and through the lockup
# latches, from sign-off's endpoint list and the clock check's branches;
# every path must keep the hold goal of 8 ps.
shift-hold: scripts/cross_branch_hold.py
	python3 scripts/cross_branch_hold.py --tsv $(BUILD)/signoff/toroa_dtl/timing/scan_shift/FF/sta.tsv \
	  --sinks $(CHECKS_DIR)/clocks/scan_shift-fast.sinks.tsv --limit 8 -o $(CHECKS_DIR)/shift_hold.txt

$(HANDOFF_DIR)/toroa_dtl.gds: $(LAYOUT_DIR)/7_eco.gds

# pin order for the integration notes, from the final layout
pin-order: $(LAYOUT_DIR)/7_eco.odb scripts/pin_order.py
	python3 scripts/pin_order.py $(LAYOUT_DIR)/7_eco.def -o doc/pin_order.rst --csv doc/pin_order.csv
