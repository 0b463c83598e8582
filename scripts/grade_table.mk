# Release 2.0, release 2.0's layout under the 1,200 MHz grade's constraints,
# and the grade, side by side.
BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/layout

# release 2.0's layout at 1,200 MHz
# The layout is read, never built here: 7_eco is no prerequisite, so that
# a stale stamp cannot start the layout chain under a timing run.
GRADE_BASELINE_CONFIG ?= signoff/toroa_dtl_1200.toml
GRADE_BASELINE_PERIOD ?= $(GRADE_PERIOD)
GRADE_BASELINE_STAGE ?= 7_eco
GRADE_BASELINE_DEF ?= $(LAYOUT_DIR)/$(GRADE_BASELINE_STAGE).def
GRADE_BASELINE_RUN ?= $(BUILD)/signoff/toroa_dtl_1200_base
GRADE_BASELINE_MUX ?= $(BUILD)/mux_phase/toroa_dtl_1200_base
GRADE_BASELINE_DIR ?= $(BUILD)/grade_table
GRADE_BASELINE_THREADS ?= 4
GRADE_GROUP_SESSIONS := perf-slow perf-fast low-slow low-fast

# one path-group session, named mode-corner by the shell's first argument
path_group_session = mode=$${1%-*}; corner=$${1\#\#*-}; tag=$$(test $$corner = slow && echo SS || echo FF); \
  CORE_A_PERIOD=$(GRADE_BASELINE_PERIOD) TIMING_DEF=$(GRADE_BASELINE_DEF) TIMING_SPEF=$(GRADE_BASELINE_RUN)/parasitics/$$tag.spef \
  TIMING_MODE=$$mode TIMING_CORNER=$$corner \
  timeout 1800 openroad -no_splash -exit -threads 1 scripts/path_groups.tcl > $(GRADE_BASELINE_DIR)/groups/$$1.log 2>&1; \
  echo $$? > $(GRADE_BASELINE_DIR)/groups/$$1.exit

.PHONY: grade-baseline grade-baseline-signoff grade-baseline-checks grade-table

grade-baseline: grade-baseline-signoff .WAIT grade-baseline-checks

# A timing failure is a figure of this run, so only a run without a verdict
# or without its report stops the target.
grade-baseline-signoff:
	@test -f $(GRADE_BASELINE_DEF) || { echo "grade-baseline: no $(GRADE_BASELINE_DEF)"; exit 1; }
	@mkdir -p $(dir $(GRADE_BASELINE_RUN))
	signoff run $(GRADE_BASELINE_CONFIG) -D stage=$(GRADE_BASELINE_STAGE) --only timing \
	  -j $(GRADE_BASELINE_THREADS) --out $(GRADE_BASELINE_RUN) > $(GRADE_BASELINE_RUN).log 2>&1 || true
	@grep -v "^    " $(GRADE_BASELINE_RUN).log
	@grep -q "^SIGNOFF \(PARTIAL\|FAIL\)" $(GRADE_BASELINE_RUN).log && test -f $(GRADE_BASELINE_RUN)/report.json || \
	  { echo "grade-baseline: the timing run ended without a verdict or report.json"; exit 1; }

# The mux phase check is expected to fail on release 2.0's gate at this
# period: its verdict is recorded and the target goes on. A session that
# gave no result stops it.
grade-baseline-checks:
	@test -n "$(GRADE_BASELINE_PERIOD)" || { echo "grade-baseline: no core_a period"; exit 1; }
	@for file in $(GRADE_BASELINE_DEF) $(GRADE_BASELINE_RUN)/report.json $(GRADE_BASELINE_RUN)/parasitics/SS.spef \
	  $(GRADE_BASELINE_RUN)/parasitics/FF.spef; do \
	  test -f $$file || { echo "grade-baseline: no $$file"; exit 1; }; done
	@rm -rf $(GRADE_BASELINE_DIR)/groups
	@mkdir -p $(GRADE_BASELINE_DIR)/groups
	@rm -f $(GRADE_BASELINE_DIR)/baseline_pending.txt

	@$(MAKE) --no-print-directory mux-phase MUX_PHASE_SIGNOFF=$(GRADE_BASELINE_RUN) MUX_PHASE_DEF=$(GRADE_BASELINE_DEF) \
	  MUX_PHASE_PERIOD=$(GRADE_BASELINE_PERIOD) MUX_PHASE_TIMING= MUX_PHASE_DIR=$(GRADE_BASELINE_MUX) \
	  MUX_PHASE_PENDING=$(GRADE_BASELINE_DIR)/baseline_pending.txt > $(GRADE_BASELINE_DIR)/mux_phase.log 2>&1; \
	  grep "^FIGURE\|^MISS\|^check_mux_phase" $(GRADE_BASELINE_DIR)/mux_phase.log; \
	  if ! grep -q "^check_mux_phase: \(PASS\|FAIL\)" $(GRADE_BASELINE_DIR)/mux_phase.log \
	    || grep -q "^MISS mux_phase_\(session\|inputs\)" $(GRADE_BASELINE_DIR)/mux_phase.log; then \
	    tail -5 $(GRADE_BASELINE_DIR)/mux_phase.log; echo "grade-baseline: the mux phase check gave no result"; exit 1; fi

	@echo "path groups: $(GRADE_BASELINE_DEF), parasitics of $(GRADE_BASELINE_RUN), core_a at $(GRADE_BASELINE_PERIOD) ps"
	@printf '%s\n' $(GRADE_GROUP_SESSIONS) | xargs -P 2 -I {} sh -c '$(path_group_session)' sh {}
	@status=0; for session in $(GRADE_GROUP_SESSIONS); do \
	  log=$(GRADE_BASELINE_DIR)/groups/$$session.log; \
	  if [ "$$(cat $(GRADE_BASELINE_DIR)/groups/$$session.exit)" != 0 ] || grep -q "^MISS\|^ERROR\|^\[ERROR" $$log \
	    || ! grep -q "^GROUP [a-z_]* \(SS\|FF\) all hold " $$log; then \
	    echo "grade-baseline: path-group session $$session did not finish, see $$log"; status=1; fi; \
	done; [ $$status = 0 ] || exit 1
	@cat $(foreach session,$(GRADE_GROUP_SESSIONS),$(GRADE_BASELINE_DIR)/groups/$(session).log) | grep "^GROUP" \
	  > $(GRADE_BASELINE_DIR)/groups.txt
	@cat $(GRADE_BASELINE_DIR)/groups.txt

# the table
GRADE_TABLE ?= runs/grade_table.rst
GRADE_TABLE_TITLES ?= "release 2.0" "release 2.0 at 1,200 MHz" "1,200 MHz grade"
GRADE_TABLE_BASE_SIGNOFF ?= $(BUILD)/signoff/toroa_dtl
GRADE_TABLE_BASE_CLOCKS ?= $(BUILD)/checks/clocks
GRADE_TABLE_BASE_MUX ?= $(BUILD)/mux_phase/toroa_dtl
GRADE_TABLE_BASE_DEF ?= $(LAYOUT_DIR)/7_eco.def
GRADE_TABLE_BASELINE_SIGNOFF ?= $(GRADE_BASELINE_RUN)
GRADE_TABLE_BASELINE_MUX ?= $(GRADE_BASELINE_MUX)
GRADE_TABLE_BASELINE_DEF ?= $(GRADE_BASELINE_DEF)
GRADE_TABLE_GRADE_SIGNOFF ?= $(BUILD)/signoff/toroa_dtl_1200
GRADE_TABLE_GRADE_CLOCKS ?= $(BUILD)/checks_1200/clocks
GRADE_TABLE_GRADE_MUX ?= $(BUILD)/mux_phase/toroa_dtl_1200
GRADE_TABLE_GRADE_DEF ?= $(LAYOUT_DIR)/8_grade.def
GRADE_TABLE_GRADE_EDITS ?= $(LAYOUT_DIR)/8_grade_edits.rpt
GRADE_TABLE_LEF := $(FLOW_HOME)/platforms/asap7/lef

grade-table: scripts/grade_table.py scripts/revision_table.py scripts/check_cells.py scripts/mux_phase.py
	python3 scripts/grade_table.py --titles $(GRADE_TABLE_TITLES) \
	  --column signoff=$(GRADE_TABLE_BASE_SIGNOFF) clocks=$(GRADE_TABLE_BASE_CLOCKS) mux=$(GRADE_TABLE_BASE_MUX) \
	    def=$(GRADE_TABLE_BASE_DEF) \
	  --column signoff=$(GRADE_TABLE_BASELINE_SIGNOFF) mux=$(GRADE_TABLE_BASELINE_MUX) def=$(GRADE_TABLE_BASELINE_DEF) \
	  --column signoff=$(GRADE_TABLE_GRADE_SIGNOFF) clocks=$(GRADE_TABLE_GRADE_CLOCKS) mux=$(GRADE_TABLE_GRADE_MUX) \
	    def=$(GRADE_TABLE_GRADE_DEF) edits=$(GRADE_TABLE_GRADE_EDITS) \
	  --mux-limit $(MUX_PHASE_LIMIT) \
	  --lef '$(GRADE_TABLE_LEF)/asap7sc7p5t_28_*_1x_220121a.lef' --lef $(GRADE_TABLE_LEF)/fakeram7_256x256.lef \
	  --lef $(GRADE_TABLE_LEF)/fakeregfile_64x64.lef -o $(GRADE_TABLE)
