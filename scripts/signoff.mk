BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
LAYOUT_DIR ?= $(BUILD)/layout
CHECKS_DIR := $(BUILD)/checks

FINAL_DEF ?= $(LAYOUT_DIR)/7_eco.def
FINAL_NETLIST ?= $(LAYOUT_DIR)/7_eco.v
FLOORPLAN_DEF ?= $(LAYOUT_DIR)/1_floorplan.def
SYNTH_NETLIST ?= $(SYNTH_DIR)/toroa_dtl.v
XPROP_DESIGN ?= design.json
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

# Sessions run two at a time with one thread each, whatever make's -j.
CLOCK_MODES := perf low scan_shift
CLOCK_CORNERS := slow fast typ
CLOCK_PARASITICS ?= $(CHECKS_DIR)/clocks/final.spef
CLOCK_SESSIONS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(mode)-$(corner)))
# core_a period of the grade whose constraints the sessions read
CHECK_CORE_A_PERIOD ?= 888.9

.PHONY: own-checks own-checks-selftest check-clocks compare-sinks check-clocks-selftest check-cells scan-sim xprop-sim xprop-sim-rtl xprop-sim-netlist

# every own check runs, then make fails if one missed
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/pending.txt
	@status=0; for check in check-clocks check-cells scan-sim xprop-sim; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ -s $(CHECKS_DIR)/pending.txt ]; then echo "== rows for signoff/pending"; cat $(CHECKS_DIR)/pending.txt; fi; \
	exit $$status

# clock tree
# The layout is copied first, so that extraction and every session read the
# same one while the flow may write a newer one.
CLOCK_DEF := $(CHECKS_DIR)/clocks/final.def

$(CLOCK_DEF): $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(FINAL_DEF) $@.tmp
	@tail -1 $@.tmp | grep -q "^END DESIGN" || { echo "$(FINAL_DEF) is incomplete"; rm $@.tmp; exit 1; }
	mv $@.tmp $@

$(CHECKS_DIR)/clocks/final.spef: $(CLOCK_DEF) scripts/extract_rc.tcl
	CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF=$@.tmp timeout 3600 openroad -no_splash -exit -threads 2 scripts/extract_rc.tcl \
	  > $(@D)/extract.out 2>&1 || { tail -5 $(@D)/extract.out; echo "clock_parasitics  extraction failed" >> $(CHECKS_DIR)/pending.txt; exit 1; }
	mv $@.tmp $@

# derived sequential views, written at run time and never kept in the repository
CLOCK_VIEWS := $(CHECKS_DIR)/clocks/views
CLOCK_KIT_VIEWS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CLOCK_VIEW_FILES := $(foreach tag,SS FF TT,$(foreach vt,RVT LVT SLVT,$(CLOCK_VIEWS)/asap7sc7p5t_SEQ_$(vt)_$(tag)_nldm_220123.lib))

$(CLOCK_VIEWS)/asap7sc7p5t_SEQ_RVT_%_nldm_220123.lib $(CLOCK_VIEWS)/asap7sc7p5t_SEQ_LVT_%_nldm_220123.lib $(CLOCK_VIEWS)/asap7sc7p5t_SEQ_SLVT_%_nldm_220123.lib: scripts/seq_views.py
	python3 scripts/seq_views.py --corner $* --kit $(CLOCK_KIT_VIEWS) --out $(CLOCK_VIEWS)

# Optional scan_clk skew target in ps, checked in scan_shift at the slow
# corner. The sessions run again whenever it or the core_a period changes.
CLOCK_SCAN_SKEW_TARGET ?=
$(CHECKS_DIR)/clocks/skew_target.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(CLOCK_SCAN_SKEW_TARGET) $(CHECK_CORE_A_PERIOD)' | cmp -s - $@ || echo '$(CLOCK_SCAN_SKEW_TARGET) $(CHECK_CORE_A_PERIOD)' > $@

$(CHECKS_DIR)/clocks/sessions.done: $(CLOCK_DEF) $(filter-out estimate,$(CLOCK_PARASITICS)) scripts/check_clocks.tcl $(wildcard constraints/*.sdc) \
  $(CLOCK_VIEW_FILES) $(CHECKS_DIR)/clocks/skew_target.txt
	@rm -f $@ $(@D)/*.log $(@D)/*.sinks.tsv
	@printf '%s\n' $(CLOCK_SESSIONS) | xargs -P 2 -I {} sh -c '\
	  mode=$${1%-*}; corner=$${1##*-}; \
	  CORE_A_PERIOD=$(CHECK_CORE_A_PERIOD) CHECK_DEF=$(CLOCK_DEF) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_PARASITICS=$(CLOCK_PARASITICS) \
	  CHECK_VIEWS=$(CLOCK_VIEWS) CHECK_SINK_TABLE=$(@D)/$$1.sinks.tsv CHECK_SCAN_SKEW_TARGET=$(CLOCK_SCAN_SKEW_TARGET) \
	  timeout 3600 openroad -no_splash -exit -threads 1 scripts/check_clocks.tcl > $(@D)/$$1.log 2>&1; \
	  echo "$$1 exit $$?"' sh {}
	@touch $@

check-clocks: $(CHECKS_DIR)/clocks/sessions.done
	@status=0; for session in $(CLOCK_SESSIONS); do \
	  log=$(CHECKS_DIR)/clocks/$$session.log; \
	  grep -h "^FIGURE\|^NOTE\|^root cell\|^branch\|^lockup\|^flops" $$log; \
	  grep -h "^MISS" $$log | sed 's/^MISS //' >> $(CHECKS_DIR)/pending.txt; \
	  if ! grep -q "^check_clocks .*: PASS" $$log; then \
	    status=1; grep -h "^MISS\|ERROR" $$log || { echo "MISS clock_session_$$session  no result, see $$log"; \
	      echo "clock_session_$$session  no result" >> $(CHECKS_DIR)/pending.txt; }; \
	  fi; \
	done; exit $$status

# Rising-edge arrivals of the check's scan_shift session at SS against
# those that sign-off's timer writes for the same layout, on a sample of
# every branch.
COMPARE_TSV ?= $(BUILD)/signoff/toroa_dtl/timing/scan_shift/SS/sta.tsv

compare-sinks: $(CHECKS_DIR)/clocks/sessions.done scripts/compare_sinks.py
	python3 scripts/compare_sinks.py --table $(CHECKS_DIR)/clocks/scan_shift-slow.sinks.tsv --signoff $(COMPARE_TSV)

# cell mix and outline
check-cells: $(FINAL_DEF) $(FLOORPLAN_DEF) $(SYNTH_NETLIST) scripts/check_cells.py
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_cells.py --def $(FINAL_DEF) --floorplan $(FLOORPLAN_DEF) --netlist $(SYNTH_NETLIST) \
	  --lef '$(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef' --lef $(PLATFORM_LEF)/fakeram7_256x256.lef \
	  --lef $(PLATFORM_LEF)/fakeregfile_64x64.lef --pending $(CHECKS_DIR)/pending.txt

# scan shift through every chain of the final netlist
scan-sim: $(FINAL_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@tools/scan_sim.sh $(FINAL_NETLIST) $(CHECKS_DIR)/scan > $(CHECKS_DIR)/scan.log 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/scan.log; grep -h "^MISS" $(CHECKS_DIR)/scan.log | sed 's/^MISS //' >> $(CHECKS_DIR)/pending.txt; \
	  exit $$status

# four-state start, RTL and synthesized netlist
xprop-sim:
	@status=0; for part in xprop-sim-rtl xprop-sim-netlist; do $(MAKE) --no-print-directory $$part || status=1; done; exit $$status

xprop-sim-rtl:
	@mkdir -p $(CHECKS_DIR)
	@XPROP_DESIGN=$(XPROP_DESIGN) tools/xprop_sim.sh --clkgen-known rtl $(CHECKS_DIR)/xprop/rtl > $(CHECKS_DIR)/xprop_rtl.log 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/xprop_rtl.log; grep -h "^MISS" $(CHECKS_DIR)/xprop_rtl.log | sed 's/^MISS //' >> $(CHECKS_DIR)/pending.txt; \
	  exit $$status

xprop-sim-netlist: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@tools/xprop_sim.sh --clkgen-known netlist $(SYNTH_NETLIST) $(CHECKS_DIR)/xprop/netlist > $(CHECKS_DIR)/xprop_netlist.log 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/xprop_netlist.log; grep -h "^MISS" $(CHECKS_DIR)/xprop_netlist.log | sed 's/^MISS //' >> $(CHECKS_DIR)/pending.txt; \
	  exit $$status

# Each check is fed a known-bad input and must fail on it: an outline and
# cell mix off target, a placed layout without a clock tree, a clock-path
# slew limit no tree meets, the kit's own sequential views in scan_shift, a
# scan_clk skew target under the skew, derived views given as the kit's, a
# sign-off arrival off by more than the tolerance, a scan chain with its
# enable cut or a link skipped, and an output register without a reset value.
SELFTEST_DIR := $(CHECKS_DIR)/selftest
SELFTEST_LAYOUT ?= $(LAYOUT_DIR)/3_place.def
SELFTEST_TREE ?= $(FINAL_DEF)

own-checks-selftest: check-clocks-selftest $(CLOCK_VIEW_FILES)
	@mkdir -p $(SELFTEST_DIR)/constraints
	python3 scripts/check_cells.py --selftest
	python3 scripts/drop_lockups.py --selftest
	@CHECK_DEF=$(SELFTEST_LAYOUT) CHECK_MODE=perf CHECK_CORNER=slow CHECK_PARASITICS=estimate CHECK_VIEWS=$(CLOCK_VIEWS) \
	  timeout 3600 openroad -no_splash -exit -threads 1 scripts/check_clocks.tcl > $(SELFTEST_DIR)/no_tree.log 2>&1; \
	  if [ $$? -eq 1 ] && grep -q "^MISS clock_skew" $(SELFTEST_DIR)/no_tree.log; then \
	    echo "selftest clocks: $(SELFTEST_LAYOUT) without a tree fails ($$(grep -c '^MISS' $(SELFTEST_DIR)/no_tree.log) misses)"; \
	  else echo "selftest clocks: $(SELFTEST_LAYOUT) did not fail on skew"; exit 1; fi
	@cp constraints/*.sdc $(SELFTEST_DIR)/constraints/
	@printf '%s\n' '' 'set_max_transition 5 -clock_path [all_clocks]' >> $(SELFTEST_DIR)/constraints/perf.sdc
	@CHECK_DEF=$(SELFTEST_TREE) CHECK_MODE=perf CHECK_CORNER=slow CHECK_PARASITICS=estimate CHECK_VIEWS=$(CLOCK_VIEWS) \
	  CHECK_CONSTRAINTS=$(SELFTEST_DIR)/constraints \
	  timeout 3600 openroad -no_splash -exit -threads 1 scripts/check_clocks.tcl > $(SELFTEST_DIR)/slew.log 2>&1; \
	  if [ $$? -eq 1 ] && grep -q "^MISS clock_slew_" $(SELFTEST_DIR)/slew.log; then \
	    echo "selftest clock slew: $$(grep -h '^MISS clock_slew_' $(SELFTEST_DIR)/slew.log)"; \
	  else echo "selftest clock slew: a 5 ps limit did not fail"; exit 1; fi
	tools/scan_sim.sh --selftest $(FINAL_NETLIST) $(SELFTEST_DIR)/scan
	tools/xprop_sim.sh --selftest $(SYNTH_NETLIST) $(SELFTEST_DIR)/xprop

check-clocks-selftest: $(CLOCK_VIEW_FILES) $(CLOCK_DEF) $(filter-out estimate,$(CLOCK_PARASITICS))
	@mkdir -p $(SELFTEST_DIR)
	@python3 scripts/seq_views.py --corner SS --kit $(CLOCK_VIEWS) --out $(SELFTEST_DIR)/views > $(SELFTEST_DIR)/views.log 2>&1; \
	  if [ $$? -eq 1 ] && grep -q "expected exactly one" $(SELFTEST_DIR)/views.log; then \
	    echo "selftest views: $$(cat $(SELFTEST_DIR)/views.log)"; \
	  else echo "selftest views: derived views given as the kit's did not fail"; exit 1; fi
	@CHECK_DEF=$(SELFTEST_TREE) CHECK_MODE=scan_shift CHECK_CORNER=slow CHECK_PARASITICS=estimate CHECK_VIEWS=$(CLOCK_KIT_VIEWS) \
	  timeout 3600 openroad -no_splash -exit -threads 1 scripts/check_clocks.tcl > $(SELFTEST_DIR)/kit_views.log 2>&1; \
	  if [ $$? -eq 1 ] && grep -q "^MISS clock_scan_clk_scan_shift_slow .* without a rise arrival" $(SELFTEST_DIR)/kit_views.log; then \
	    echo "selftest kit views: $$(grep -h '^MISS clock_scan_clk' $(SELFTEST_DIR)/kit_views.log)"; \
	  else echo "selftest kit views: scan_shift with the kit's views did not fail on rise arrivals"; exit 1; fi
	@CHECK_DEF=$(CLOCK_DEF) CHECK_MODE=scan_shift CHECK_CORNER=slow CHECK_PARASITICS=$(CLOCK_PARASITICS) CHECK_VIEWS=$(CLOCK_VIEWS) \
	  CHECK_SCAN_SKEW_TARGET=1 timeout 3600 openroad -no_splash -exit -threads 1 scripts/check_clocks.tcl > $(SELFTEST_DIR)/skew_target.log 2>&1; \
	  if [ $$? -eq 1 ] && grep -q "^MISS scan_clk_skew_target_scan_shift_slow" $(SELFTEST_DIR)/skew_target.log; then \
	    echo "selftest skew target: $$(grep -h '^MISS scan_clk_skew_target' $(SELFTEST_DIR)/skew_target.log)"; \
	  else echo "selftest skew target: a 1 ps target did not fail"; exit 1; fi
	python3 scripts/compare_sinks.py --selftest

# clock insertion and the forwarded clock for the integration notes, one
# mode and corner a session, on the sign-off run's parasitics
FIGURES_DIR := $(CHECKS_DIR)/figures
FIGURES_DEF ?= $(FINAL_DEF)
FIGURES_SPEF ?= $(BUILD)/signoff/toroa_dtl/parasitics/SS.spef
FIGURES_SESSIONS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,slow fast,$(mode)-$(corner)))

.PHONY: clock-figures worst-paths
# With the derived sequential views the rising edge of scan_clk reaches the
# core tree, as in the clock check.
FIGURES_TABLE ?= runs/clock_figures_table.rst

clock-figures: scripts/clock_figures.tcl scripts/timing_session.tcl scripts/clock_table.py $(wildcard constraints/*.sdc) $(CLOCK_VIEW_FILES)
	@test -f $(FIGURES_SPEF) || { echo "no parasitics at $(FIGURES_SPEF)"; exit 1; }
	@mkdir -p $(FIGURES_DIR)
	@rm -f $(FIGURES_DIR)/*.log
	@printf '%s\n' $(FIGURES_SESSIONS) | xargs -P 2 -I {} sh -c '\
	  mode=$${1%-*}; corner=$${1##*-}; \
	  TIMING_DEF=$(FIGURES_DEF) TIMING_SPEF=$(FIGURES_SPEF) TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_VIEWS=$(CLOCK_VIEWS) \
	  timeout 3600 openroad -no_splash -exit -threads 2 scripts/clock_figures.tcl > $(FIGURES_DIR)/$$1.log 2>&1; \
	  echo "$$1 exit $$?"' sh {}
	python3 scripts/clock_table.py $(FIGURES_DIR) --spef "$(FIGURES_SPEF)" -o $(FIGURES_TABLE)

# worst setup paths at SS in perf, with the paths of the pointer loop and the macros
worst-paths: scripts/worst_paths.tcl scripts/timing_session.tcl scripts/path_table.py
	@test -f $(FIGURES_SPEF) || { echo "no parasitics at $(FIGURES_SPEF)"; exit 1; }
	TIMING_DEF=$(FIGURES_DEF) TIMING_SPEF=$(FIGURES_SPEF) TIMING_MODE=perf TIMING_CORNER=slow TIMING_OUT=$(CHECKS_DIR)/paths \
	  timeout 3600 openroad -no_splash -exit -threads 2 scripts/worst_paths.tcl > $(CHECKS_DIR)/paths.log 2>&1 || { tail $(CHECKS_DIR)/paths.log; exit 1; }
	python3 scripts/path_table.py $(CHECKS_DIR)/paths --count 20
