LAYOUT_TOOL ?= laypnr
LAYOUT_THREADS ?= 4
LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/toroa_dtl.v
LAYOUT_SDC ?= constraints/flow.sdc
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
LAYOUT_FLOW := flow/settings.tcl flow/setup.tcl

export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC LAYOUT_HOOKS

# each stage reads the database of the one before and writes its own
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(LAYOUT_DIR)/$(1).log flow/$(2).tcl
endef

# A stage reruns when the content of its inputs changes, the database of the
# stage before included. Its stamp is rewritten only then.
FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) $(wildcard constraints/*.sdc) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl
PDN_INPUTS := $(LAYOUT_DIR)/1_floorplan.odb flow/pdn.tcl
PLACE_INPUTS := $(LAYOUT_DIR)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl
CTS_INPUTS := $(LAYOUT_DIR)/3_place.odb flow/cts.tcl $(LAYOUT_HOOKS)
CTS_REPAIR_INPUTS := $(LAYOUT_DIR)/4_1_cts.odb flow/cts_repair.tcl flow/reports.tcl flow/scan_reorder.tcl flow/clock_gates.tcl \
  flow/clock_balance.tcl
GRT_INPUTS := $(LAYOUT_DIR)/4_cts.odb flow/global_route.tcl flow/reports.tcl flow/congestion_map.py flow/clock_gates.tcl
ROUTE_INPUTS := $(LAYOUT_DIR)/5_1_grt.odb flow/route.tcl flow/reports.tcl
FINISH_INPUTS := $(LAYOUT_DIR)/5_route.odb flow/finish.tcl flow/reports.tcl
SHIFT_INPUTS := $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/7_1_shift_input.spef flow/eco.tcl flow/reports.tcl constraints/scan_shift.sdc constraints/environment.sdc \
  flow/lockup_clocks.tcl $(LAYOUT_DIR)/7_1_shift_lockups.txt
ECO_INPUTS := $(LAYOUT_DIR)/7_1_shift.odb $(LAYOUT_DIR)/7_eco_input.spef flow/eco.tcl flow/reports.tcl flow/hold_recovery.tcl

$(LAYOUT_DIR)/%.sha: FORCE
	@python3 scripts/stamp.py $@ $(LAYOUT_FLOW) $(filter-out FORCE,$^) --text "$(LAYOUT_TOOL) $(LAYOUT_THREADS) $(LAYOUT_SDC)"

$(LAYOUT_DIR)/1_floorplan.sha: $(FLOORPLAN_INPUTS)
$(LAYOUT_DIR)/2_pdn.sha: $(PDN_INPUTS)
$(LAYOUT_DIR)/3_place.sha: $(PLACE_INPUTS)
$(LAYOUT_DIR)/4_1_cts.sha: $(CTS_INPUTS)
$(LAYOUT_DIR)/4_cts.sha: $(CTS_REPAIR_INPUTS)
$(LAYOUT_DIR)/5_1_grt.sha: $(GRT_INPUTS)
$(LAYOUT_DIR)/5_route.sha: $(ROUTE_INPUTS)
$(LAYOUT_DIR)/6_final.sha: $(FINISH_INPUTS)
$(LAYOUT_DIR)/7_1_shift.sha: $(SHIFT_INPUTS)
$(LAYOUT_DIR)/7_eco.sha: $(ECO_INPUTS)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha
	$(call layout_stage,1_floorplan,floorplan)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.sha
	$(call layout_stage,2_pdn,pdn)

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_place.sha
	$(call layout_stage,3_place,place)

$(LAYOUT_DIR)/4_1_cts.odb: $(LAYOUT_DIR)/4_1_cts.sha
	$(call layout_stage,4_1_cts,cts)

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_cts.sha
	$(call layout_stage,4_cts,cts_repair)

$(LAYOUT_DIR)/5_1_grt.odb: $(LAYOUT_DIR)/5_1_grt.sha
	$(call layout_stage,5_1_grt,global_route)
	@# the router writes no congestion report when nothing overflows
	@test -f $(LAYOUT_DIR)/5_1_grt_congestion.rpt || : > $(LAYOUT_DIR)/5_1_grt_congestion.rpt
	python3 flow/congestion_map.py --def $(LAYOUT_DIR)/4_cts.def --report $(LAYOUT_DIR)/5_1_grt_congestion.rpt \
	  --out $(LAYOUT_DIR)/5_1_grt_congestion.png

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_route.sha
	$(call layout_stage,5_route,route)

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.sha
	$(call layout_stage,6_final,finish)

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(LAYOUT_DIR)/6_final.def --out $@ > $(LAYOUT_DIR)/6_gds.log 2>&1 || { tail $(LAYOUT_DIR)/6_gds.log; exit 1; }

# Scripted ECO rounds on the finished layout: hold in shift at the fast
# corner alone, then hold in the functional modes. Each reads OpenROAD's
# extraction of its input, which equals sign-off's. The second database is
# the hand-off.
$(LAYOUT_DIR)/%_input.spef: scripts/extract_rc.tcl
	CHECK_DEF=$(LAYOUT_DIR)/$(ECO_INPUT_$*).def CHECK_SPEF=$@.tmp timeout 3600 openroad -no_splash -exit -threads $(LAYOUT_THREADS) \
	  scripts/extract_rc.tcl > $(LAYOUT_DIR)/$*_input.log 2>&1 || { tail -5 $(LAYOUT_DIR)/$*_input.log; exit 1; }
	mv $@.tmp $@

ECO_INPUT_7_1_shift := 6_final
ECO_INPUT_7_eco := 7_1_shift
$(LAYOUT_DIR)/7_1_shift_input.spef: $(LAYOUT_DIR)/6_final.odb
$(LAYOUT_DIR)/7_eco_input.spef: $(LAYOUT_DIR)/7_1_shift.odb

# the lockup latches' scan_clk arrivals at the slow corner, for the shift
# round's lockup step, on the same extraction
$(LAYOUT_DIR)/7_1_shift_lockups.txt: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/7_1_shift_input.spef scripts/lockup_arrivals.tcl \
    scripts/timing_session.tcl constraints/scan_shift.sdc constraints/environment.sdc
	TIMING_DEF=$(LAYOUT_DIR)/6_final.def TIMING_SPEF=$(LAYOUT_DIR)/7_1_shift_input.spef TIMING_MODE=scan_shift TIMING_CORNER=slow \
	  TIMING_OUT=$@.tmp timeout 1800 openroad -no_splash -exit -threads $(LAYOUT_THREADS) scripts/lockup_arrivals.tcl \
	  > $(LAYOUT_DIR)/7_1_shift_lockups.log 2>&1 || { tail -5 $(LAYOUT_DIR)/7_1_shift_lockups.log; exit 1; }
	mv $@.tmp $@

$(LAYOUT_DIR)/7_1_shift.odb: $(LAYOUT_DIR)/7_1_shift.sha
	ECO_INPUT=6_final ECO_STAGE=7_1_shift ECO_SDC=constraints/scan_shift.sdc LAYOUT_CORNERS=fast ECO_EDITS=flow/lockup_clocks.tcl \
	  ECO_SPEF=$(LAYOUT_DIR)/7_1_shift_input.spef \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(LAYOUT_DIR)/7_1_shift.log flow/eco.tcl

$(LAYOUT_DIR)/7_eco.odb: $(LAYOUT_DIR)/7_eco.sha
	ECO_INPUT=7_1_shift ECO_SPEF=$(LAYOUT_DIR)/7_eco_input.spef ECO_EDITS=flow/hold_recovery.tcl \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(LAYOUT_DIR)/7_eco.log flow/eco.tcl

$(LAYOUT_DIR)/7_eco.gds: $(LAYOUT_DIR)/7_eco.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(LAYOUT_DIR)/7_eco.def --out $@ > $(LAYOUT_DIR)/7_gds.log 2>&1 || { tail $(LAYOUT_DIR)/7_gds.log; exit 1; }

# pictures of a stage from its DEF
$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.odb flow/picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads $(LAYOUT_THREADS) flow/picture.tcl > $(LAYOUT_DIR)/picture_$*.log 2>&1

.PHONY: floorplan pdn place cts grt route finish gds eco final layout-picture check-layout
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
grt: $(LAYOUT_DIR)/5_1_grt.odb
route: $(LAYOUT_DIR)/5_route.odb
finish: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/6_final.gds
eco: $(LAYOUT_DIR)/7_eco.odb
final: $(LAYOUT_DIR)/7_eco.gds
layout-picture: $(LAYOUT_DIR)/3_place.png $(LAYOUT_DIR)/7_eco.png

check-layout: $(LAYOUT_DIR)/3_place.odb
	python3 scripts/check_layout.py $(LAYOUT_DIR)/3_place.def --settings flow/settings.tcl

# Placed timing after a trial setup repair with ideal clocks, at the slow
# corner alone. It writes reports only, so no stage depends on it.
$(LAYOUT_DIR)/3_place_estimate.rpt: $(LAYOUT_DIR)/3_place.odb flow/place_estimate.tcl $(LAYOUT_FLOW)
	LAYOUT_CORNERS=slow $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit \
	  -log $(LAYOUT_DIR)/3_place_estimate.log flow/place_estimate.tcl

.PHONY: place-estimate path-report
place-estimate: $(LAYOUT_DIR)/3_place_estimate.rpt

# one setup path of a stage at the slow corner alone, named by PATH_STAGE,
# PATH_FROM and PATH_TO (see scripts/path_stages.tcl)
path-report:
	LAYOUT_CORNERS=slow $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit scripts/path_stages.tcl

# hand-off views written by the layout tool: a timing model for each mode at
# each corner (one session each, on the hand-off SPEF), the LEF abstract and
# the netlists. scripts/handoff.mk finishes and checks them.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)/work

# The block session (scripts/handoff.mk) writes the slews that the model
# session takes from sign-off's timer.
$(HANDOFF_WORK)/toroa_dtl_%.lib: $(HANDOFF_LAYOUT)/$(HANDOFF_STAGE).odb flow/handoff.tcl $(LAYOUT_FLOW) $(wildcard constraints/*.sdc) \
    $(HANDOFF_DIR)/toroa_dtl_SS.spef $(HANDOFF_DIR)/toroa_dtl_FF.spef $(HANDOFF_WORK)/toroa_dtl_%.block.tsv
	@mkdir -p $(@D)
	stem=$*; tag=$${stem##*_}; corner=slow; [ $$tag = FF ] && corner=fast; \
	  HANDOFF_MODE=$${stem%_*} LAYOUT_CORNERS=$$corner $(HANDOFF_SESSION) \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(HANDOFF_WORK)/$*.log flow/handoff.tcl

$(HANDOFF_WORK)/toroa_dtl.lef $(HANDOFF_DIR)/toroa_dtl.v $(HANDOFF_DIR)/toroa_dtl_physical.v &: $(HANDOFF_LAYOUT)/$(HANDOFF_STAGE).odb \
    flow/abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_SESSION) \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(HANDOFF_WORK)/abstract.log flow/abstract.tcl
