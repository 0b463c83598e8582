BUILD := build
SYNTH_DIR := $(BUILD)/synth
SIGNOFF_CONFIG := signoff/toroa_dtl.toml
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODES := perf low scan_shift

# The hand-off views come from the last ECO stage. The hand-off scripts read
# the final database by the release 1.1 stage name, so the stage is copied to
# a folder of its own under that name.
ECO1_STAGE := 8_eco1
ECO2_STAGE := 9_eco2
HANDOFF_STAGE := $(ECO2_STAGE)
HANDOFF_LAYOUT := $(BUILD)/eco2/final

.PHONY: all cases lint bench synth-netlist unit-tests clkgen-test elab-check synth equiv early ci-faults bumps signoff release release-1-2-sums pin-order FORCE
all: synth

include tools/tools.mk
include tools/layout.mk
-include scripts/signoff.mk
include scripts/eco.mk
include tools/eco.mk
include scripts/handoff.mk
include scripts/hold_buffers.mk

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

# Whole sign-off of the three configurations: the release 1.1 layout as
# toroa_dtl, ECO 1's as toroa_dtl_eco1 and ECO 2's as toroa_dtl_eco2. Two run
# at a time, which the machine's memory holds (two peaked at 35 GB): the
# first beside the hand-off views from the ECO 2 database and then the
# second, and the third once the first has ended. A run that records
# (SIGNOFF_ARGS=--record) runs them one after another, since each writes
# runs/signoff.csv. Then every own check on the ECO 2 layout.
SIGNOFF_THREADS ?= 4
HANDOFF_JOBS ?= 2

define signoff_all
	@mkdir -p $(BUILD)/signoff
	@status=0; record=0; \
	case " $(SIGNOFF_ARGS) " in *" --record "*) record=1 ;; esac; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(1) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/toroa_dtl \
	  > $(BUILD)/signoff/toroa_dtl.log 2>&1 & base=$$!; \
	if [ $$record = 1 ]; then wait $$base || status=1; fi; \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff || status=1; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_THREADS) $(1) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/toroa_dtl_eco1 \
	  > $(BUILD)/signoff/toroa_dtl_eco1.log 2>&1 & eco1=$$!; \
	if [ $$record = 1 ]; then wait $$eco1 || status=1; fi; \
	wait $$base || status=1; \
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_THREADS) $(1) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/toroa_dtl_eco2 || status=1; \
	wait $$eco1 || status=1; \
	for name in toroa_dtl toroa_dtl_eco1; do \
	  echo "== $$name ($(BUILD)/signoff/$$name.log)"; grep -v "^    " $(BUILD)/signoff/$$name.log; \
	  grep -q "^SIGNOFF PASS" $(BUILD)/signoff/$$name.log || status=1; \
	done; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	$(MAKE) --no-print-directory eco2-shift-hold || status=1; \
	exit $$status
endef

signoff: final eco1-final eco1-synth eco2-final
	$(call signoff_all,)

# SHA-256 of the release 1.2 layouts (release 1.1's DEF and synthesized
# netlist, ECO 1's DEF and netlist), as its release run rebuilt them (run
# record Release 1.2). A build from the committed files must give them again.
RELEASE_1_2_SUMS := \
  cb860d3a56bc7e76dc4e37c956cc80ad460f7d36e27a8c8b2d413dcf65cf7501:$(LAYOUT_DIR)/7_eco.def \
  22359695c4f9d08eeb719e71fcf5036d0591d035223766b5b1a180fab14c9d14:$(SYNTH_DIR)/toroa_dtl.v \
  edd7c15841a6b334b5b5eff48b7cce71999d116cdda29ddd93aa7b7a0fcecf0d:$(LAYOUT_DIR)/8_eco1.def \
  63372a4e826da718bbd6f49d8b7b8dbdbb16bca9f2b9fb9b2b5604f6f9a7b597:$(LAYOUT_DIR)/8_eco1.v

release-1-2-sums: final eco1-final
	@for entry in $(RELEASE_1_2_SUMS); do echo "$${entry%%:*}  $${entry#*:}"; done | sha256sum -c -

# release: the release 1.2 layouts rebuilt with their checksums, then the
# hand-off views (the sign-off's rebuilt check compares them with views/,
# so they come first), then the sign-off of the hand-off layout (ECO 2,
# toroa_dtl_eco2) with the release bars beside every own check on it, then
# the shift hold between branches from the sign-off's timing. The two
# earlier configurations, whose layouts the checksums show unchanged, are
# signed off by make signoff and were signed off by release 1.2's run. A
# release compares its figures with runs/signoff.csv, which a run of its own
# records (SIGNOFF_ARGS=--record on make signoff).
release: final eco1-final eco1-synth eco2-final
	$(MAKE) --no-print-directory release-1-2-sums
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_THREADS) --release --out $(BUILD)/signoff/toroa_dtl_eco2 \
	  > $(BUILD)/signoff/toroa_dtl_eco2.log 2>&1 & eco2=$$!; \
	$(MAKE) --no-print-directory eco2-checks > $(BUILD)/signoff/eco2_checks.log 2>&1 || status=1; \
	wait $$eco2 || status=1; \
	grep -v "^    " $(BUILD)/signoff/toroa_dtl_eco2.log; \
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff/toroa_dtl_eco2.log || status=1; \
	grep -h "^check_clocks\|^check_cells\|^SCAN\|^XPROP\|Verdict" $(BUILD)/signoff/eco2_checks.log; \
	[ $$status = 0 ] || tail -20 $(BUILD)/signoff/eco2_checks.log; \
	$(MAKE) --no-print-directory eco2-shift-hold || status=1; \
	exit $$status

# pin order for the integration notes, from the final layout
pin-order: $(LAYOUT_DIR)/7_eco.odb scripts/pin_order.py
	python3 scripts/pin_order.py $(LAYOUT_DIR)/7_eco.def -o doc/pin_order.rst --csv doc/pin_order.csv
