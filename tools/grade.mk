# The 1,200 MHz grade: a scripted ECO stage on release 2.0's routed
# database (7_eco). The plan's sessions time the grade's constraints on
# OpenROAD's extraction of that layout, one mode and corner each; the edit
# and finish sessions run in the layout tool, and the touched nets are
# routed with every other net's wiring held.
GRADE_STAGE := 8_grade
GRADE_PERIOD := 833.3
GRADE_PLAN_DIR := $(LAYOUT_DIR)/$(GRADE_STAGE)_plan
GRADE_SCRIPTS := eco/grade_1200/layout.tcl eco/grade_1200/route_held.py eco/grade_1200/finish.tcl scripts/def_splice.py
GRADE_PLAN_INPUTS := $(LAYOUT_DIR)/7_eco.def eco/grade_1200/plan.sh eco/grade_1200/plan.tcl scripts/timing_session.tcl \
  $(wildcard constraints/*.sdc)

ECO_INPUT_$(GRADE_STAGE) := 7_eco
$(LAYOUT_DIR)/$(GRADE_STAGE)_input.spef: $(LAYOUT_DIR)/7_eco.odb

$(LAYOUT_DIR)/$(GRADE_STAGE)_plan.sha: $(GRADE_PLAN_INPUTS)
$(LAYOUT_DIR)/$(GRADE_STAGE).sha: $(LAYOUT_DIR)/7_eco.odb $(LAYOUT_DIR)/$(GRADE_STAGE)_plan.txt $(GRADE_SCRIPTS)

$(LAYOUT_DIR)/$(GRADE_STAGE)_plan.txt: $(LAYOUT_DIR)/$(GRADE_STAGE)_plan.sha $(LAYOUT_DIR)/$(GRADE_STAGE)_input.spef
	rm -rf $(GRADE_PLAN_DIR)
	CORE_A_PERIOD=$(GRADE_PERIOD) eco/grade_1200/plan.sh $(LAYOUT_DIR)/7_eco.def $(LAYOUT_DIR)/$(GRADE_STAGE)_input.spef \
	  $(GRADE_PLAN_DIR) $@.tmp
	mv $@.tmp $@

$(LAYOUT_DIR)/$(GRADE_STAGE).odb: $(LAYOUT_DIR)/$(GRADE_STAGE).sha
	ECO_INPUT=7_eco ECO_STAGE=$(GRADE_STAGE) ECO_PLAN=$(LAYOUT_DIR)/$(GRADE_STAGE)_plan.txt LAYOUT_CORNERS=slow \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(LAYOUT_DIR)/$(GRADE_STAGE).log eco/grade_1200/layout.tcl
	ECO_STAGE=$(GRADE_STAGE) \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(LAYOUT_DIR)/$(GRADE_STAGE)_finish.log eco/grade_1200/finish.tcl

$(LAYOUT_DIR)/$(GRADE_STAGE).gds: $(LAYOUT_DIR)/$(GRADE_STAGE).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(LAYOUT_DIR)/$(GRADE_STAGE).def --out $@ > $(LAYOUT_DIR)/$(GRADE_STAGE)_gds.log 2>&1 \
	  || { tail $(LAYOUT_DIR)/$(GRADE_STAGE)_gds.log; exit 1; }

.PHONY: grade grade-plan grade-final
grade-plan: $(LAYOUT_DIR)/$(GRADE_STAGE)_plan.txt
grade: $(LAYOUT_DIR)/$(GRADE_STAGE).odb
grade-final: $(LAYOUT_DIR)/$(GRADE_STAGE).gds
