BUILD := build
# Every step that times a grade is given its core_a period on its own command
# line, so that a value in the caller's environment never reaches synthesis
# or the layout.
unexport CORE_A_PERIOD
SYNTH_DIR := $(BUILD)/synth
# set here as well as in tools/layout.mk, since tools/tools.mk names it in prerequisites
LAYOUT_DIR ?= $(BUILD)/layout
SIGNOFF_CONFIG := signoff/toroa_dtl.toml
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODES := perf low scan_shift

# hand-off views come from the final layout
HANDOFF_STAGE ?= 7_eco
HANDOFF_LAYOUT = $(LAYOUT_DIR)

.PHONY: all cases lint bench synth-netlist unit-tests clkgen-test elab-check synth equiv early early-grade ci-faults bumps signoff release layout-checks shift-hold pin-order FORCE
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
include scripts/grade_table.mk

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

# The grade's sign-off runs the testbench derived for 1,200 MHz, since its
# power check needs the workload's activity at the grade's period; the
# locked bench in tb/ stays as it is.
GRADE_DESIGN := $(BUILD)/grade_bench/design.json
$(GRADE_DESIGN): design.json $(GRADE_BENCH) scripts/grade_design.py
	python3 scripts/grade_design.py design.json --bench tb/toroa_dtl_tb.sv=$(GRADE_BENCH) --clock core_a_clk=0.8333 -o $@

# the 1,200 MHz grade's constraints on the same placed design
early-grade: $(EARLY_INPUT) $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/ci/early_1200 -j 4

# planted faults that CI through placement must stop, on the placed design
ci-faults: $(LAYOUT_DIR)/3_place.odb
	LAYOUT_COMMAND="$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS)" tests/ci_faults/run.sh

# bump feed points from the floorplan's power grid
bumps: $(LAYOUT_DIR)/2_pdn.odb
	python3 scripts/bumps.py --def $(LAYOUT_DIR)/2_pdn.def -o signoff/toroa_dtl.bumps.toml

# Sign-off of each grade's layout, after its hand-off views (the rebuilt
# check compares them with the committed views when it starts), with every
# own check beside it, then the checks that read the run's timing: the shift
# hold between branches and the phases at the core mux output. A release run
# (make release) adds the release bars; its figures are compared with
# runs/signoff.csv, which a run of its own records (SIGNOFF_ARGS=--record for
# the base grade, GRADE_SIGNOFF_ARGS=--record for the 1,200 MHz grade).
# make signoff and make release sign off both grades side by side.
SIGNOFF_THREADS ?= 8
PAIR_THREADS ?= 6
HANDOFF_JOBS ?= 2
GRADE_CONFIG := signoff/toroa_dtl_1200.toml
GRADE_SIGNOFF_ARGS ?=

# the grade's hand-off set and the variables of its own checks
GRADE_HANDOFF_VARS := HANDOFF_STAGE=$(GRADE_STAGE) HANDOFF_CORE_A_PERIOD=$(GRADE_PERIOD) HANDOFF_DIR=$(BUILD)/handoff_1200 \
  HANDOFF_CHECK_DIR=$(BUILD)/handoff_check_1200 VIEWS_DIR=views_1200
GRADE_CHECK_VARS := FINAL_DEF=$(LAYOUT_DIR)/$(GRADE_STAGE).def FINAL_NETLIST=$(LAYOUT_DIR)/$(GRADE_STAGE).v \
  CHECKS_DIR=$(BUILD)/checks_1200 CHAINS_DEF=$(LAYOUT_DIR)/$(GRADE_STAGE).def HANDOFF_DIR=$(BUILD)/handoff_1200 \
  ABSTRACT_REFERENCE=views/toroa_dtl.lef FINAL_EQ_STAGE=$(GRADE_STAGE) FINAL_EQ_DIR=$(BUILD)/eqfinal_1200 \
  HOLD_COUNT_STAGES="4_1_cts 4_cts 5_1_grt 6_final 7_1_shift 7_eco $(GRADE_STAGE)" \
  CHECK_CORE_A_PERIOD=$(GRADE_PERIOD) MUX_PHASE_CONFIG=toroa_dtl_1200 MUX_PHASE_DEF=$(LAYOUT_DIR)/$(GRADE_STAGE).def MUX_PHASE_PERIOD=$(GRADE_PERIOD) \
  SHIFT_HOLD_RUN=$(BUILD)/signoff/toroa_dtl_1200 $(GRADE_HANDOFF_VARS)

# one configuration: name, file, sign-off options, own checks, checks after the run
define signoff_config
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	signoff run $(2) -j $(SIGNOFF_THREADS) $(3) --out $(BUILD)/signoff/$(1) > $(BUILD)/signoff/$(1).log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory $(4) > $(BUILD)/signoff/$(1)_checks.log 2>&1 || status=1; \
	wait $$run || status=1; \
	grep -v "^    " $(BUILD)/signoff/$(1).log; \
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff/$(1).log || status=1; \
	grep -h "^check_\|^SCAN\|^XPROP\|^CHAINS\|^HOLD\|^ABSTRACT\|^BENCH\|^selftest\|Verdict" $(BUILD)/signoff/$(1)_checks.log; \
	[ $$status = 0 ] || tail -20 $(BUILD)/signoff/$(1)_checks.log; \
	$(MAKE) --no-print-directory $(5) || status=1; \
	exit $$status
endef

.PHONY: signoff-base signoff-grade grade-layout-checks base-run-checks grade-run-checks
signoff-base: final
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff
	$(call signoff_config,toroa_dtl,$(SIGNOFF_CONFIG),$(SIGNOFF_ARGS),layout-checks,base-run-checks)

signoff-grade: grade-final $(GRADE_DESIGN)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff $(GRADE_HANDOFF_VARS)
	$(call signoff_config,toroa_dtl_1200,$(GRADE_CONFIG),$(GRADE_SIGNOFF_ARGS),grade-layout-checks,grade-run-checks)

signoff: final grade-final equiv
	$(MAKE) --no-print-directory -j 2 signoff-base signoff-grade SIGNOFF_THREADS=$(PAIR_THREADS)

release: final grade-final equiv
	$(MAKE) --no-print-directory -j 2 signoff-base signoff-grade SIGNOFF_THREADS=$(PAIR_THREADS) \
	  SIGNOFF_ARGS=--release GRADE_SIGNOFF_ARGS=--release

# every own check on the final layout
layout-checks: final
	@status=0; \
	$(MAKE) --no-print-directory own-checks CLOCK_SCAN_SKEW_TARGET=60 || status=1; \
	for check in check-chains hold-count final-equiv abstract-compat handoff-check; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Every own check on the grade's layout, its testbench runs at 1,200 MHz
# included; the clock check reads the grade's period. The grade's clocks are
# held to the specification's limits only: the rebuilt mux gate delays the
# core branch of scan_clk, which revision 2.0 held to a 60 ps key.
grade-layout-checks: grade-final
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(GRADE_CHECK_VARS) || status=1; \
	for check in check-chains hold-count final-equiv abstract-compat handoff-check grade-bench; do \
	  $(MAKE) --no-print-directory $$check $(GRADE_CHECK_VARS) || status=1; \
	done; \
	exit $$status

base-run-checks:
	@status=0; for check in shift-hold mux-phase; do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

grade-run-checks:
	@status=0; for check in shift-hold mux-phase; do $(MAKE) --no-print-directory $$check $(GRADE_CHECK_VARS) || status=1; done; \
	exit $$status

# Shift-mode hold at FF between scan_clk branches and through the lockup
# latches, from sign-off's endpoint list and the clock check's branches;
# every path must keep the hold goal of 8 ps.
SHIFT_HOLD_RUN ?= $(BUILD)/signoff/toroa_dtl
shift-hold: scripts/cross_branch_hold.py
	python3 scripts/cross_branch_hold.py --tsv $(SHIFT_HOLD_RUN)/timing/scan_shift/FF/sta.tsv \
	  --sinks $(CHECKS_DIR)/clocks/scan_shift-fast.sinks.tsv --limit 8 -o $(CHECKS_DIR)/shift_hold.txt


# pin order for the integration notes, from the final layout
pin-order: $(LAYOUT_DIR)/7_eco.odb scripts/pin_order.py
	python3 scripts/pin_order.py $(LAYOUT_DIR)/7_eco.def -o doc/pin_order.rst --csv doc/pin_order.csv
