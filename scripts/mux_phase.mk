BUILD ?= build

# Phases at the core clock mux output in perf and low, at SS and FF, from a
# sign-off run's parasitics and its constraints, one corner a session and two
# sessions at a time. The layout and the parasitics are not made here, so
# that the check can follow any sign-off run without a rebuild. The core_a
# period must be the one that the sign-off configuration gives its modes.
MUX_PHASE_CONFIG ?= toroa_dtl
MUX_PHASE_DEF ?= $(FINAL_DEF)
MUX_PHASE_PERIOD ?= 888.9
MUX_PHASE_SIGNOFF ?= $(BUILD)/signoff/$(MUX_PHASE_CONFIG)
MUX_PHASE_TIMING ?= $(MUX_PHASE_SIGNOFF)/timing
MUX_PHASE_DIR ?= $(BUILD)/mux_phase/$(MUX_PHASE_CONFIG)
MUX_PHASE_PENDING ?= $(CHECKS_DIR)/pending.txt
MUX_PHASE_LIMIT := 400
MUX_PHASE_SESSIONS := perf-slow perf-fast low-slow low-fast
MUX_PHASE_INPUTS = scripts/mux_phase.tcl scripts/mux_phase.py scripts/timing_session.tcl $(wildcard constraints/*.sdc) $(CLOCK_VIEW_FILES)

# one session, named mode-corner by the shell's first argument: folder, core_a period
mux_phase_session = mode=$${1%-*}; corner=$${1\#\#*-}; tag=$$(test $$corner = slow && echo SS || echo FF); \
  CORE_A_PERIOD=$(2) TIMING_DEF=$(MUX_PHASE_DEF) TIMING_SPEF=$(MUX_PHASE_SIGNOFF)/parasitics/$$tag.spef \
  TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_VIEWS=$(CLOCK_VIEWS) \
  timeout 1800 openroad -no_splash -exit -threads 1 scripts/mux_phase.tcl > $(1)/$$1.log 2>&1; \
  echo $$? > $(1)/$$1.exit

.PHONY: mux-phase mux-phase-selftest

mux-phase: $(MUX_PHASE_INPUTS)
	@status=0; for file in $(MUX_PHASE_DEF) $(MUX_PHASE_SIGNOFF)/parasitics/SS.spef $(MUX_PHASE_SIGNOFF)/parasitics/FF.spef; do \
	  if [ ! -f $$file ]; then echo "MISS mux_phase_inputs  no $$file"; echo "mux_phase_inputs  no $$file" >> $(MUX_PHASE_PENDING); status=1; fi; \
	done; [ $$status = 0 ] || { echo "check_mux_phase: FAIL"; exit 1; }
	@rm -rf $(MUX_PHASE_DIR)
	@mkdir -p $(MUX_PHASE_DIR)
	@echo "mux phase: $(MUX_PHASE_DEF), parasitics of $(MUX_PHASE_SIGNOFF), core_a at $(MUX_PHASE_PERIOD) ps"
	@printf '%s\n' $(MUX_PHASE_SESSIONS) | xargs -P 2 -I {} sh -c '$(call mux_phase_session,$(MUX_PHASE_DIR),$(MUX_PHASE_PERIOD))' sh {}
	@python3 scripts/mux_phase.py $(MUX_PHASE_DIR) --limit $(MUX_PHASE_LIMIT) --pending $(MUX_PHASE_PENDING) \
	  $(if $(MUX_PHASE_TIMING),--signoff $(MUX_PHASE_TIMING))

# The arithmetic is fed arrival tables with a skewed edge, a lost or timed-out
# session, an unread line and sign-off tables that differ. Then the layout is
# timed in perf at SS with core_a at 800 ps, whose low phase must fall under
# the limit and fail the check.
MUX_PHASE_SELFTEST_DIR := $(BUILD)/mux_phase/selftest

mux-phase-selftest: $(MUX_PHASE_INPUTS)
	python3 scripts/mux_phase.py --selftest --limit $(MUX_PHASE_LIMIT)
	@test -f $(MUX_PHASE_DEF) && test -f $(MUX_PHASE_SIGNOFF)/parasitics/SS.spef || \
	  { echo "selftest mux_phase: no $(MUX_PHASE_DEF) or parasitics in $(MUX_PHASE_SIGNOFF)"; exit 1; }
	@rm -rf $(MUX_PHASE_SELFTEST_DIR)
	@mkdir -p $(MUX_PHASE_SELFTEST_DIR)
	@sh -c '$(call mux_phase_session,$(MUX_PHASE_SELFTEST_DIR),800)' sh perf-slow
	@python3 scripts/mux_phase.py $(MUX_PHASE_SELFTEST_DIR) --limit $(MUX_PHASE_LIMIT) --sessions perf-slow \
	  > $(MUX_PHASE_SELFTEST_DIR)/check.log 2>&1; \
	  if [ $$? -eq 1 ] && grep -q "^MISS mux_phase_low_late_perf_SS " $(MUX_PHASE_SELFTEST_DIR)/check.log \
	    && ! grep -q "^MISS mux_phase_session" $(MUX_PHASE_SELFTEST_DIR)/check.log; then \
	    echo "selftest mux_phase: core_a at 800 ps fails as expected"; grep "^FIGURE\|^MISS" $(MUX_PHASE_SELFTEST_DIR)/check.log; \
	  else echo "selftest mux_phase: core_a at 800 ps did not fail on the low phase"; cat $(MUX_PHASE_SELFTEST_DIR)/check.log; exit 1; fi
