HANDOFF_DIR ?= build/handoff
LAYOUT_DIR ?= build/layout
ABSTRACT_REFERENCE ?= tests/fixtures/toroa_dtl_release_1_3.lef
CHAINS_DEF ?= $(LAYOUT_DIR)/7_eco.def

.PHONY: abstract-compat check-chains

# size, pins and obstructions of the hand-off abstract against release 1.3
abstract-compat: $(HANDOFF_DIR)/toroa_dtl.lef $(ABSTRACT_REFERENCE) scripts/compare_abstract.py
	python3 scripts/compare_abstract.py $(ABSTRACT_REFERENCE) $(HANDOFF_DIR)/toroa_dtl.lef

# The chains are reordered after the clock tree, so the routed layout gets the
# same chain check as the placed one. The DEF is not made here, to allow a
# check of any stage.
check-chains: scripts/check_layout.py
	python3 scripts/check_layout.py $(CHAINS_DEF) --settings flow/settings.tcl --chains-only
