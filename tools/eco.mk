# ECO 1 stage on the routed release 1.1 database
$(LAYOUT_DIR)/$(ECO1_STAGE).sha: $(LAYOUT_DIR)/7_eco.odb eco/eco1/layout.tcl flow/reports.tcl

$(LAYOUT_DIR)/$(ECO1_STAGE).odb: $(LAYOUT_DIR)/$(ECO1_STAGE).sha
	ECO_INPUT=7_eco ECO_STAGE=$(ECO1_STAGE) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit \
	  -log $(LAYOUT_DIR)/$(ECO1_STAGE).log eco/eco1/layout.tcl

# The ECO netlist against the patched RTL, in two steps: the patched RTL
# against its synthesized netlist by the release's job, then that netlist
# against the ECO netlist with free registers. The job of the first step
# finds no register relation between the RTL and a routed netlist, the
# release 1.1 netlist included, while the second step proves it in seconds.
ECO1_EQ_DIR := $(ECO1_DIR)/eqcheck
ECO1_LAYOUT_EQ_DIR := $(ECO1_DIR)/eqlayout

eco1-equiv: eco1-synth $(LAYOUT_DIR)/$(ECO1_STAGE).odb
	$(MAKE) --no-print-directory equiv EQ_DIR=$(ECO1_EQ_DIR) SYNTH_DIR=$(ECO1_DIR)/synth RTL="$(ECO1_RTL)"
	$(MAKE) --no-print-directory $(ECO1_LAYOUT_EQ_DIR)/passed

$(ECO1_LAYOUT_EQ_DIR)/passed: $(ECO1_DIR)/synth/toroa_dtl.v $(LAYOUT_DIR)/$(ECO1_STAGE).odb $(ECO1_EQ_DIR)/passed scripts/strip_ports.py
	rm -rf $(ECO1_LAYOUT_EQ_DIR)
	mkdir -p $(ECO1_LAYOUT_EQ_DIR)/in
	python3 scripts/strip_ports.py $(ECO1_DIR)/synth/toroa_dtl.v $(ECO1_LAYOUT_EQ_DIR)/in/synth.v --top toroa_dtl --port scan_out
	python3 scripts/strip_ports.py $(LAYOUT_DIR)/$(ECO1_STAGE).v $(ECO1_LAYOUT_EQ_DIR)/in/eco.v --top toroa_dtl --port scan_out
	cp $(ECO1_EQ_DIR)/in/ref.v.boxes $(ECO1_LAYOUT_EQ_DIR)/in/boxes.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/synth.v', 'in/boxes.v']" \
	  "  - ['in/eco.v', 'in/boxes.v']" \
	  "verilog_design1_top: 'toroa_dtl'" \
	  "verilog_design2_top: 'toroa_dtl'" \
	  "liberty_files: [$(EQ_LIBS)]" \
	  "mode: settled" \
	  "coarse_cells: true" \
	  "clock: [$(EQ_CLOCKS)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "threads: 4" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(ECO1_LAYOUT_EQ_DIR)/job.yaml
	cd $$(realpath $(ECO1_LAYOUT_EQ_DIR)) && timeout 2400 $(EQCHECK) --config job.yaml > run.out 2>&1; \
	  code=$$?; grep -h "Verdict" run.out || tail -5 run.out; \
	  if [ $$code -ne 0 ]; then echo "equivalence check exit $$code"; exit 1; fi
	touch $@

# The ECO netlist against the release 1.1 netlist, register by register.
# They must differ, and only at the registers whose reset value changed.
ECO1_DIFF_DIR := $(ECO1_DIR)/eqdiff
ECO1_EXPECTED := u_regs.shadow[23] u_regs.pending[23] u_regs.active[23]

$(ECO1_DIFF_DIR)/report.json: $(LAYOUT_DIR)/7_eco.odb $(LAYOUT_DIR)/$(ECO1_STAGE).odb $(ECO1_EQ_DIR)/passed scripts/strip_ports.py
	rm -rf $(ECO1_DIFF_DIR)
	mkdir -p $(ECO1_DIFF_DIR)/in
	python3 scripts/strip_ports.py $(LAYOUT_DIR)/7_eco.v $(ECO1_DIFF_DIR)/in/release.v --top toroa_dtl --port scan_out
	python3 scripts/strip_ports.py $(LAYOUT_DIR)/$(ECO1_STAGE).v $(ECO1_DIFF_DIR)/in/eco.v --top toroa_dtl --port scan_out
	cp $(ECO1_EQ_DIR)/in/ref.v.boxes $(ECO1_DIFF_DIR)/in/boxes.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/release.v', 'in/boxes.v']" \
	  "  - ['in/eco.v', 'in/boxes.v']" \
	  "verilog_design1_top: 'toroa_dtl'" \
	  "verilog_design2_top: 'toroa_dtl'" \
	  "liberty_files: [$(EQ_LIBS)]" \
	  "registers: paired" \
	  "coarse_cells: true" \
	  "clock: [$(EQ_CLOCKS)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "threads: 4" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(ECO1_DIFF_DIR)/job.yaml
	cd $$(realpath $(ECO1_DIFF_DIR)) && timeout 2400 $(EQCHECK) --config job.yaml > run.out 2>&1; \
	  code=$$?; grep -h "Verdict" run.out || tail -5 run.out; \
	  if [ $$code -ne 1 ]; then echo "netlist comparison exit $$code, expected 1 (not equivalent)"; exit 1; fi

eco1-diff: eco1-equiv scripts/eco_points.py
	$(MAKE) --no-print-directory $(ECO1_DIFF_DIR)/report.json
	python3 scripts/eco_points.py $(ECO1_DIFF_DIR)/report.json --expect $(ECO1_EXPECTED) -o $(ECO1_DIFF_DIR)/points.txt

# ECO 2 stage on the routed release 1.2 database
# First session: the edits, then the touched nets routed in a scratch
# session with every other net held, and spliced into the DEF; second
# session: database, netlist and reports from that DEF.
$(LAYOUT_DIR)/$(ECO2_STAGE).sha: $(LAYOUT_DIR)/$(ECO1_STAGE).odb $(ECO2_DIR)/plan.txt eco/eco2/layout.tcl eco/eco2/route_held.py eco/eco2/finish.tcl scripts/def_splice.py flow/reports.tcl scripts/extract_rc.tcl

$(LAYOUT_DIR)/$(ECO2_STAGE).odb: $(LAYOUT_DIR)/$(ECO2_STAGE).sha
	rm -f $(LAYOUT_DIR)/$(ECO2_STAGE).def $(LAYOUT_DIR)/$(ECO2_STAGE).v $@
	ECO_INPUT=$(ECO1_STAGE) ECO_STAGE=$(ECO2_STAGE) ECO_PLAN=$(ECO2_DIR)/plan.txt $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit \
	  -log $(LAYOUT_DIR)/$(ECO2_STAGE).log eco/eco2/layout.tcl
	test -s $(LAYOUT_DIR)/$(ECO2_STAGE).def || { echo "eco2: no spliced DEF"; exit 1; }
	ECO_STAGE=$(ECO2_STAGE) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit \
	  -log $(LAYOUT_DIR)/$(ECO2_STAGE)_finish.log eco/eco2/finish.tcl
	test -s $@ || { echo "eco2: no database"; exit 1; }

# The ECO 2 netlist against the ECO 1 netlist: sizes and one buffer on a
# scan input, so every register is paired and every point must be proved.
ECO2_EQ_DIR := $(ECO2_DIR)/eqcheck

$(ECO2_EQ_DIR)/passed: $(LAYOUT_DIR)/$(ECO1_STAGE).odb $(LAYOUT_DIR)/$(ECO2_STAGE).odb $(ECO1_EQ_DIR)/passed scripts/strip_ports.py
	rm -rf $(ECO2_EQ_DIR)
	mkdir -p $(ECO2_EQ_DIR)/in
	python3 scripts/strip_ports.py $(LAYOUT_DIR)/$(ECO1_STAGE).v $(ECO2_EQ_DIR)/in/eco1.v --top toroa_dtl --port scan_out
	python3 scripts/strip_ports.py $(LAYOUT_DIR)/$(ECO2_STAGE).v $(ECO2_EQ_DIR)/in/eco2.v --top toroa_dtl --port scan_out
	cp $(ECO1_EQ_DIR)/in/ref.v.boxes $(ECO2_EQ_DIR)/in/boxes.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/eco1.v', 'in/boxes.v']" \
	  "  - ['in/eco2.v', 'in/boxes.v']" \
	  "verilog_design1_top: 'toroa_dtl'" \
	  "verilog_design2_top: 'toroa_dtl'" \
	  "liberty_files: [$(EQ_LIBS)]" \
	  "registers: paired" \
	  "coarse_cells: true" \
	  "clock: [$(EQ_CLOCKS)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "threads: 4" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(ECO2_EQ_DIR)/job.yaml
	cd $$(realpath $(ECO2_EQ_DIR)) && timeout 2400 $(EQCHECK) --config job.yaml > run.out 2>&1; \
	  code=$$?; grep -h "Verdict" run.out || tail -5 run.out; \
	  if [ $$code -ne 0 ]; then echo "equivalence check exit $$code"; exit 1; fi
	touch $@

eco2-equiv: eco1-equiv $(LAYOUT_DIR)/$(ECO2_STAGE).odb
	$(MAKE) --no-print-directory $(ECO2_EQ_DIR)/passed
