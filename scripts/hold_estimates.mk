# Hold slack at FF per endpoint, as each hold repair round estimates it on
# the release database, against sign-off's figure for each mode. Nothing is
# written back to the database.
ESTIMATES_DIR := $(BUILD)/hold_estimates
# a build folder of release 1.3 (commit f8bbc49, make release)
ESTIMATES_RELEASE ?= /var/cache/toroa-rel13
ESTIMATES_DEF ?= $(ESTIMATES_RELEASE)/layout/9_eco2.def
ESTIMATES_SIGNOFF ?= $(ESTIMATES_RELEASE)/signoff/toroa_dtl_eco2
ESTIMATES_TABLE ?= runs/hold_estimates_table.rst
ESTIMATES_LIBRARIES := $(foreach vt,RVT LVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)

# Session name, then its settings. The reference sessions run in plain
# openroad, one thread each, and the estimates one at a time in the layout
# tool with the flow's threads, as the rounds run.
ESTIMATES_SESSIONS := \
  signoff-perf:HOLD_ESTIMATOR=signoff,TIMING_MODE=perf \
  signoff-low:HOLD_ESTIMATOR=signoff,TIMING_MODE=low \
  signoff-scan_shift:HOLD_ESTIMATOR=signoff,TIMING_MODE=scan_shift \
  openroad_rc:HOLD_ESTIMATOR=spef,LAYOUT_CORNERS=slow+fast \
  openroad_rc-fast:HOLD_ESTIMATOR=spef,LAYOUT_CORNERS=fast \
  openroad_rc-shift:HOLD_ESTIMATOR=spef,LAYOUT_CORNERS=fast,LAYOUT_SDC=constraints/scan_shift.sdc \
  extracted-shift:HOLD_ESTIMATOR=extracted,LAYOUT_CORNERS=fast,LAYOUT_SDC=constraints/scan_shift.sdc \
  placement:HOLD_ESTIMATOR=placement,LAYOUT_CORNERS=slow+fast \
  extracted:HOLD_ESTIMATOR=extracted,LAYOUT_CORNERS=slow+fast \
  global_route:HOLD_ESTIMATOR=global_route,LAYOUT_CORNERS=slow+fast

.PHONY: hold-estimates
hold-estimates:
	@for file in $(ESTIMATES_DEF) $(ESTIMATES_SIGNOFF)/parasitics/FF.spef $(foreach mode,perf low scan_shift,$(ESTIMATES_SIGNOFF)/timing/$(mode)/FF/sta.tsv); do \
	  test -f $$file || { echo "hold-estimates: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(ESTIMATES_DIR)/sessions
	@mkdir -p $(ESTIMATES_DIR)/sessions
	python3 scripts/hold_buffers.py views --out $(ESTIMATES_DIR)/views $(ESTIMATES_LIBRARIES)
	CHECK_DEF=$(ESTIMATES_DEF) CHECK_SPEF=$(ESTIMATES_DIR)/openroad_rc.spef \
	  timeout 3600 openroad -no_splash -exit -threads 4 scripts/extract_rc.tcl > $(ESTIMATES_DIR)/openroad_rc.log 2>&1
	printf '%s\n' $(filter signoff-%,$(ESTIMATES_SESSIONS)) | xargs -P 3 -I {} sh scripts/hold_estimates.sh {} \
	  $(ESTIMATES_DIR) $(ESTIMATES_DEF) $(ESTIMATES_SIGNOFF)/parasitics/FF.spef $(LAYOUT_TOOL)
	printf '%s\n' $(filter-out signoff-%,$(ESTIMATES_SESSIONS)) | xargs -P 1 -I {} sh scripts/hold_estimates.sh {} \
	  $(ESTIMATES_DIR) $(ESTIMATES_DEF) $(ESTIMATES_SIGNOFF)/parasitics/FF.spef $(LAYOUT_TOOL)
	python3 scripts/hold_estimates.py $(ESTIMATES_DIR)/sessions --timing $(ESTIMATES_SIGNOFF)/timing \
	  --database $(ESTIMATES_DEF) --parasitics $(ESTIMATES_SIGNOFF)/parasitics/FF.spef \
	  --sessions-label build/hold_estimates/sessions -o $(ESTIMATES_TABLE)
