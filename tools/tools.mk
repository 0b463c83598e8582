GATESYN ?= gatesyn
POPPY ?= poppy
EQCHECK ?= eqcheck

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeregfile_64x64.lib

# the four tools must be installed; CI stops here when one is missing
.PHONY: tools-check
tools-check:
	@for command in $(GATESYN) $(POPPY) $(EQCHECK) laypnr; do \
	  command -v $$command > /dev/null || { echo "tools-check: $$command is not installed"; exit 1; }; \
	done

TOOL_VERSIONS = $(shell $(GATESYN) --version 2>&1 | head -1; $(EQCHECK) --version 2>&1 | head -1)

# synthesis
$(SYNTH_DIR)/toroa_dtl.v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) constraints/synth.sdc $(RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# lint and elaboration
LINT_MODELS := --ours tools/lint_cells.sv --ours rtl/macros/fakeram7_256x256.v --ours rtl/macros/fakeregfile_64x64.v

lint-tool:
	$(GATESYN) lint --top toroa_dtl --rules chip --empty-blackboxes $(LINT_MODELS) $(RTL)

# The top must elaborate at 2 and 4 pixels a cycle and stop with its own
# error (exit 1) at any other width, never for another reason.
ELAB_MODELS := --empty-blackboxes -v tools/lint_cells.sv -v rtl/macros/fakeram7_256x256.v -v rtl/macros/fakeregfile_64x64.v
ELAB_ACCEPTED ?= 2 4
ELAB_REJECTED ?= 3 5 6

elab-check:
	@mkdir -p $(BUILD)/elab
	@for width in $(ELAB_ACCEPTED) $(ELAB_REJECTED); do \
	  $(GATESYN) --run-record $(BUILD)/elab/$$width.json elab --top toroa_dtl -G DECODE_PIXELS=$$width $(ELAB_MODELS) \
	    -o $(BUILD)/elab/$$width.v $(RTL) > $(BUILD)/elab/$$width.log 2>&1; \
	  echo $$width $$? >> $(BUILD)/elab/codes.tmp; \
	done
	@status=0; while read width code; do \
	  case " $(ELAB_ACCEPTED) " in \
	    *" $$width "*) want=0 ;; \
	    *) want=1 ;; \
	  esac; \
	  if [ $$code -ne $$want ]; then echo "DECODE_PIXELS=$$width: exit $$code, expected $$want"; status=1; \
	  elif [ $$want -eq 1 ] && ! grep -q "rtl/toroa_dtl.sv.*DECODE_PIXELS must be 2 or 4" $(BUILD)/elab/$$width.log; then \
	    echo "DECODE_PIXELS=$$width: rejected, but not by the top"; status=1; \
	  else echo "DECODE_PIXELS=$$width: exit $$code as expected"; fi; \
	done < $(BUILD)/elab/codes.tmp; rm -f $(BUILD)/elab/codes.tmp; exit $$status

# clock generation bench
# The mux flops and the cfg phase have no reset and recover from any start,
# so they start from random two-state values; from x in four states the token
# would never resolve.
CELL_MODELS := $(foreach group,AO SIMPLE INVBUF,$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v)
CLKGEN_FILES := tests/unit/ctrl/ICGx1_ASAP7_75t_R.sv $(CELL_MODELS) rtl/dtl_sync.sv rtl/dtl_icg.sv rtl/dtl_clkmux.sv \
  rtl/dtl_rst_sync.sv rtl/dtl_coremux.sv rtl/dtl_clkgen.sv tests/clkgen/dtl_clkgen_tb.sv
CLKGEN_SEEDS ?= 1 2 3

clkgen-test:
	@mkdir -p $(BUILD)/clkgen
	@status=0; for seed in $(CLKGEN_SEEDS); do \
	  timeout 600 $(POPPY) sim $(CLKGEN_FILES) --top dtl_clkgen_tb --seed $$seed +seed=$$seed \
	    --two-state=random:$$seed --two-state-module dtl_coremux --two-state-module dtl_sync \
	    --two-state-module dtl_clkgen > $(BUILD)/clkgen/seed$$seed.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && tail -1 $(BUILD)/clkgen/seed$$seed.log | grep -qx "BENCH PASS"; then echo "seed $$seed: BENCH PASS"; \
	  else echo "seed $$seed: failed (exit $$code), see $(BUILD)/clkgen/seed$$seed.log"; grep -m3 "BENCH FAIL" $(BUILD)/clkgen/seed$$seed.log; status=1; fi; \
	done; exit $$status

# equivalence of a netlist with the RTL
# The checker refuses inputs in its own folder and paths through links, so
# it runs in the real folder with its inputs one level below. Scan outputs
# leave both sides and scan_en is held low, because chains exist only in the
# layout.
EQ_DIR := $(BUILD)/eqcheck
EQ_NETLIST ?= $(SYNTH_DIR)/toroa_dtl.v
EQ_CLOCKS := fab_clk, core_a_clk, core_b_clk, pix_clk, scan_clk
empty :=
space := $(empty) $(empty)
comma := ,
EQ_LIBS := $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))

$(EQ_DIR)/inputs.sha: FORCE
	@python3 scripts/stamp.py $@ $(RTL) $(EQ_NETLIST) $(SYNTH_DIR)/toroa_dtl.v tools/tools.mk scripts/strip_ports.py \
	  --text "$(TOOL_VERSIONS)" --text "$(EQ_NETLIST)"

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/passed
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top toroa_dtl $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1 || { tail $(EQ_DIR)/ref.log; exit 1; }
	python3 scripts/strip_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v --top toroa_dtl --port scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'toroa_dtl'" \
	  "verilog_design2_top: 'toroa_dtl'" \
	  "liberty_files: [$(EQ_LIBS)]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [$(EQ_CLOCKS)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: 4" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && timeout 2400 $(EQCHECK) --config job.yaml > run.out 2>&1; \
	  code=$$?; grep -h "Verdict" run.out || tail -5 run.out; \
	  if [ $$code -ne 0 ]; then echo "equivalence check exit $$code"; exit 1; fi
	touch $@

# The final netlist against the RTL in two steps: the RTL against its
# synthesized netlist by the job above, then that netlist against the final
# one, register by register. The first job finds no register relation
# between the RTL and a routed netlist, while the second proves it in
# minutes. The tree's clock-gate copies are taken as copies of their gate
# (cloned_gates: allow), and the scan lockup latches leave the final netlist
# with the buffers behind them (scripts/drop_lockups.py), as their outputs
# reach only scan inputs, which scan_en held low never reads; the placed
# netlist gives the number of lockups that must be found. In mode settled,
# with free registers, the checker found no relation in its share of time,
# and with the lockups kept it paired scan_lockup_0 with the pass-through
# register whose data net a repair buffer shares.
FINAL_EQ_DIR ?= $(BUILD)/eqfinal
FINAL_EQ_STAGE ?= 7_eco
FINAL_EQ_JOB = printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/synth.v', 'in/boxes.v']" \
	  "  - ['in/final.v', 'in/boxes.v']" \
	  "verilog_design1_top: 'toroa_dtl'" \
	  "verilog_design2_top: 'toroa_dtl'" \
	  "liberty_files: [$(EQ_LIBS)]" \
	  "registers: paired" \
	  "cloned_gates: allow" \
	  "coarse_cells: true" \
	  "clock: [$(EQ_CLOCKS)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "threads: 4" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)/job.yaml

.PHONY: final-equiv final-equiv-selftest
final-equiv: $(FINAL_EQ_DIR)/passed

$(FINAL_EQ_DIR)/passed: $(SYNTH_DIR)/toroa_dtl.v $(LAYOUT_DIR)/$(FINAL_EQ_STAGE).odb $(LAYOUT_DIR)/3_place.odb $(EQ_DIR)/passed \
    scripts/strip_ports.py scripts/drop_lockups.py
	rm -rf $(FINAL_EQ_DIR)
	mkdir -p $(FINAL_EQ_DIR)/in
	python3 scripts/strip_ports.py $(SYNTH_DIR)/toroa_dtl.v $(FINAL_EQ_DIR)/in/synth.v --top toroa_dtl --port scan_out
	python3 scripts/strip_ports.py $(LAYOUT_DIR)/$(FINAL_EQ_STAGE).v $(FINAL_EQ_DIR)/final_ports.v --top toroa_dtl --port scan_out
	lockups=$$(grep -c '^ *DLL[^ ]* scan_lockup_[0-9]* ' $(LAYOUT_DIR)/3_place.v); \
	  python3 scripts/drop_lockups.py $(FINAL_EQ_DIR)/final_ports.v $(FINAL_EQ_DIR)/in/final.v --count $$lockups
	cp $(EQ_DIR)/in/ref.v.boxes $(FINAL_EQ_DIR)/in/boxes.v
	$(call FINAL_EQ_JOB,$(FINAL_EQ_DIR))
	cd $$(realpath $(FINAL_EQ_DIR)) && timeout 2400 $(EQCHECK) --config job.yaml > run.out 2>&1; \
	  code=$$?; grep -h "Verdict" run.out || tail -5 run.out; \
	  if [ $$code -ne 0 ]; then echo "equivalence check exit $$code"; exit 1; fi
	touch $@

# The same job on the final netlist with one gate changed (the first
# AND2x2 becomes an OR2x2) must not pass. On run R2-F's netlist it ended
# INCONCLUSIVE (exit 2): m_axi_arvalid differs, which the checker does not
# call a fault while the clock-gate copies stand unpaired.
FINAL_EQ_BAD_DIR := $(BUILD)/eqfinal_selftest
final-equiv-selftest: $(FINAL_EQ_DIR)/passed
	rm -rf $(FINAL_EQ_BAD_DIR)
	mkdir -p $(FINAL_EQ_BAD_DIR)/in
	cp $(FINAL_EQ_DIR)/in/synth.v $(FINAL_EQ_DIR)/in/boxes.v $(FINAL_EQ_BAD_DIR)/in/
	sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(FINAL_EQ_DIR)/in/final.v > $(FINAL_EQ_BAD_DIR)/in/final.v
	@cmp -s $(FINAL_EQ_DIR)/in/final.v $(FINAL_EQ_BAD_DIR)/in/final.v && { echo "selftest final equivalence: no gate changed"; exit 1; } || true
	$(call FINAL_EQ_JOB,$(FINAL_EQ_BAD_DIR))
	cd $$(realpath $(FINAL_EQ_BAD_DIR)) && timeout 2400 $(EQCHECK) --config job.yaml > run.out 2>&1; \
	  code=$$?; grep -h "Verdict" run.out || tail -5 run.out; \
	  if [ $$code -ne 0 ]; then echo "selftest final equivalence: a changed gate fails (exit $$code)"; \
	  else echo "selftest final equivalence: a changed gate passed"; exit 1; fi
