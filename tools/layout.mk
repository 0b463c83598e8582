LAYOUT_TOOL ?= laypnr
LAYOUT_THREADS ?= 4
LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/toroa_dtl.v
LAYOUT_SDC ?= constraints/flow.sdc
LAYOUT_FLOW := flow/settings.tcl flow/setup.tcl

export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC

# each stage reads the database of the one before and writes its own
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(LAYOUT_DIR)/$(1).log flow/$(2).tcl
endef

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_FLOW) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl
	$(call layout_stage,1_floorplan,floorplan)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/pdn.tcl
	$(call layout_stage,2_pdn,pdn)

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl
	$(call layout_stage,3_place,place)

$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place.odb flow/picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/3_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads $(LAYOUT_THREADS) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

.PHONY: floorplan pdn place layout-picture check-layout
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb
layout-picture: $(LAYOUT_DIR)/3_place.png

check-layout: $(LAYOUT_DIR)/3_place.odb
	python3 scripts/check_layout.py $(LAYOUT_DIR)/3_place.def --settings flow/settings.tcl
