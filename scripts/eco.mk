# Functional ECO 1 on the release 1.1 layout: FETCH.OUTSTANDING resets to 48.
# The RTL, model and bench changes are patches under eco/eco1, applied to a
# copy of the sources, so the release 1.1 layout still builds from rtl/.
ECO1_DIR := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1_DIR)/source
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED := design.json $(shell git ls-files rtl tb model tests 2>/dev/null)
ECO1_RTL := $(addprefix $(ECO1_SOURCE)/,$(RTL))
ECO1_CONFIG := signoff/toroa_dtl_eco1.toml

$(ECO1_DIR)/source.sha: FORCE
	@python3 scripts/stamp.py $@ $(ECO1_COPIED) $(ECO1_PATCHES) scripts/eco_design.py

$(ECO1_DIR)/design.json: $(ECO1_DIR)/source.sha
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	tar cf - $(ECO1_COPIED) | tar xf - -C $(ECO1_SOURCE)
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s -d $(ECO1_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO1_SOURCE) && python3 model/gen_cases.py > /dev/null
	python3 scripts/eco_design.py design.json --source $(ECO1_SOURCE) -o $@

.PHONY: eco1-source eco1-synth eco1 eco1-final eco1-equiv eco1-diff eco1-bench
eco1-source: $(ECO1_DIR)/design.json

# the patched RTL through the release's synthesis script, for equivalence
eco1-synth: $(ECO1_DIR)/design.json
	$(MAKE) --no-print-directory synth-netlist SYNTH_DIR=$(ECO1_DIR)/synth RTL="$(ECO1_RTL)"

eco1: $(LAYOUT_DIR)/$(ECO1_STAGE).odb
eco1-final: $(LAYOUT_DIR)/$(ECO1_STAGE).gds

$(LAYOUT_DIR)/$(ECO1_STAGE).gds: $(LAYOUT_DIR)/$(ECO1_STAGE).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(LAYOUT_DIR)/$(ECO1_STAGE).def --out $@ > $(LAYOUT_DIR)/$(ECO1_STAGE)_gds.log 2>&1 \
	  || { tail $(LAYOUT_DIR)/$(ECO1_STAGE)_gds.log; exit 1; }

# the ECO's bench, as CI runs it
ECO1_BENCH_OUT ?= $(BUILD)/signoff/eco1_bench

eco1-bench: $(ECO1_DIR)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j 4 --out $(ECO1_BENCH_OUT)

# the last ECO's database where the hand-off reads it
$(HANDOFF_LAYOUT)/7_eco.odb: $(LAYOUT_DIR)/$(HANDOFF_STAGE).odb $(LAYOUT_DIR)/$(HANDOFF_STAGE).gds
	@mkdir -p $(@D)
	for kind in def v gds odb; do cp $(LAYOUT_DIR)/$(HANDOFF_STAGE).$$kind $(@D)/7_eco.$$kind || exit 1; done

# every own check on the ECO layout, with the patched RTL, and the ECO's
# equivalence runs. The patched RTL goes with the netlist folder, or the
# synthesis stamp would see the release RTL and synthesize it there.
ECO1_CHECKS := FINAL_DEF=$(LAYOUT_DIR)/$(ECO1_STAGE).def FINAL_NETLIST=$(LAYOUT_DIR)/$(ECO1_STAGE).v \
  SYNTH_DIR=$(ECO1_DIR)/synth RTL="$(ECO1_RTL)" CHECKS_DIR=$(BUILD)/checks_eco1 XPROP_DESIGN=$(ECO1_DIR)/design.json

.PHONY: eco1-checks
eco1-checks: eco1-final eco1-synth
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(ECO1_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco1-diff || status=1; \
	exit $$status

# close-up of the ECO's gates for the run record
$(ECO1_DIR)/eco1_cells.png: $(LAYOUT_DIR)/$(ECO1_STAGE).odb eco/eco1/picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/$(ECO1_STAGE).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash eco/eco1/picture.tcl > $(ECO1_DIR)/picture.log 2>&1

$(ECO1_DIR)/layout.png: $(LAYOUT_DIR)/$(ECO1_STAGE).odb flow/picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/$(ECO1_STAGE).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads $(LAYOUT_THREADS) flow/picture.tcl > $(ECO1_DIR)/layout_picture.log 2>&1

.PHONY: eco1-pictures
eco1-pictures: $(ECO1_DIR)/eco1_cells.png $(ECO1_DIR)/layout.png

# Timing ECO 2 on the release 1.2 layout: faster clock gates for the
# decoder's field-extraction registers. No source changes, so the sign-off
# reads ECO 1's patched sources and netlist.
ECO2_DIR := $(BUILD)/eco2
ECO2_CONFIG := signoff/toroa_dtl_eco2.toml

.PHONY: eco2 eco2-plan eco2-final eco2-equiv eco2-checks

# the plan from OpenROAD's extraction of the release 1.2 layout, one corner
# a session
$(ECO2_DIR)/input.spef: $(LAYOUT_DIR)/$(ECO1_STAGE).def scripts/extract_rc.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$(LAYOUT_DIR)/$(ECO1_STAGE).def CHECK_SPEF=$@.tmp timeout 3600 openroad -no_splash -exit -threads 2 \
	  scripts/extract_rc.tcl > $(@D)/extract.log 2>&1 || { tail -5 $(@D)/extract.log; exit 1; }
	mv $@.tmp $@

$(ECO2_DIR)/plan.sha: FORCE
	@mkdir -p $(@D)
	@python3 scripts/stamp.py $@ $(LAYOUT_DIR)/$(ECO1_STAGE).def eco/eco2/plan.tcl scripts/timing_session.tcl constraints/perf.sdc \
	  constraints/environment.sdc constraints/clocks.sdc constraints/ports.sdc constraints/crossings.sdc

$(ECO2_DIR)/plan.txt: $(ECO2_DIR)/plan.sha $(ECO2_DIR)/input.spef
	for corner in slow fast; do \
	  ECO_PLAN=$@.tmp TIMING_DEF=$(LAYOUT_DIR)/$(ECO1_STAGE).def TIMING_SPEF=$(ECO2_DIR)/input.spef TIMING_MODE=perf TIMING_CORNER=$$corner \
	  timeout 3600 openroad -no_splash -exit -threads 2 eco/eco2/plan.tcl > $(@D)/plan_$$corner.log 2>&1 \
	    || { grep -h "ERROR\|Error" $(@D)/plan_$$corner.log; exit 1; }; \
	  grep -h "^plan:" $(@D)/plan_$$corner.log; \
	done
	mv $@.tmp $@

eco2-plan: $(ECO2_DIR)/plan.txt
eco2: $(LAYOUT_DIR)/$(ECO2_STAGE).odb
eco2-final: $(LAYOUT_DIR)/$(ECO2_STAGE).gds

$(LAYOUT_DIR)/$(ECO2_STAGE).gds: $(LAYOUT_DIR)/$(ECO2_STAGE).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(LAYOUT_DIR)/$(ECO2_STAGE).def --out $@ > $(LAYOUT_DIR)/$(ECO2_STAGE)_gds.log 2>&1 \
	  || { tail $(LAYOUT_DIR)/$(ECO2_STAGE)_gds.log; exit 1; }

# every own check on the ECO 2 layout, with the scan_clk skew target of
# the margin recovery, and the ECO's equivalence run
ECO2_CHECKS := FINAL_DEF=$(LAYOUT_DIR)/$(ECO2_STAGE).def FINAL_NETLIST=$(LAYOUT_DIR)/$(ECO2_STAGE).v \
  SYNTH_DIR=$(ECO1_DIR)/synth RTL="$(ECO1_RTL)" CHECKS_DIR=$(BUILD)/checks_eco2 XPROP_DESIGN=$(ECO1_DIR)/design.json \
  CLOCK_SCAN_SKEW_TARGET=60

eco2-checks: eco2-final eco1-synth
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(ECO2_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco2-equiv || status=1; \
	exit $$status

# Shift-mode hold at FF between scan_clk branches and through the lockup
# latches, from sign-off's endpoint list of the ECO 2 layout and the clock
# check's branches; every path must keep 12 ps
ECO2_SIGNOFF_OUT ?= $(BUILD)/signoff/toroa_dtl_eco2

.PHONY: eco2-shift-hold
eco2-shift-hold: scripts/cross_branch_hold.py
	python3 scripts/cross_branch_hold.py --tsv $(ECO2_SIGNOFF_OUT)/timing/scan_shift/FF/sta.tsv \
	  --sinks $(BUILD)/checks_eco2/clocks/scan_shift-fast.sinks.tsv --limit 12 -o $(ECO2_DIR)/shift_hold.txt

# layout picture of the ECO 2 database for the README
$(ECO2_DIR)/layout.png: $(LAYOUT_DIR)/$(ECO2_STAGE).odb flow/picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/$(ECO2_STAGE).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads $(LAYOUT_THREADS) flow/picture.tcl > $(ECO2_DIR)/layout_picture.log 2>&1

.PHONY: eco2-pictures
eco2-pictures: $(ECO2_DIR)/layout.png
