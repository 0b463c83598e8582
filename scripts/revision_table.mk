# Release 1.3 (run E3's layout) against the revision, from the sign-off
# folders, the clock checks, the final DEFs and the hold accounts.
# a build folder of release 1.3 (commit f8bbc49, make release)
TABLE_RELEASE ?= /var/cache/toroa-rel13
TABLE_BEFORE_SIGNOFF ?= $(TABLE_RELEASE)/signoff/toroa_dtl_eco2
TABLE_BEFORE_CLOCKS ?= $(TABLE_RELEASE)/checks_eco2/clocks
TABLE_BEFORE_DEF ?= $(TABLE_RELEASE)/layout/9_eco2.def
TABLE_BEFORE_ACCOUNT ?= $(BUILD)/hold_account/release13.tsv
TABLE_AFTER_SIGNOFF ?= $(BUILD)/signoff/toroa_dtl
TABLE_AFTER_CLOCKS ?= $(BUILD)/checks/clocks
TABLE_AFTER_DEF ?= $(BUILD)/layout/7_eco.def
TABLE_AFTER_ACCOUNT ?= $(BUILD)/hold_account/revision.tsv
TABLE_TITLES ?= "release 1.3" "revision 2.0"
REVISION_TABLE ?= runs/revision_table.rst
TABLE_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: revision-table
revision-table: scripts/revision_table.py scripts/check_cells.py
	python3 scripts/revision_table.py --titles $(TABLE_TITLES) \
	  --signoff $(TABLE_BEFORE_SIGNOFF) $(TABLE_AFTER_SIGNOFF) \
	  --clocks $(TABLE_BEFORE_CLOCKS) $(TABLE_AFTER_CLOCKS) \
	  --def $(TABLE_BEFORE_DEF) $(TABLE_AFTER_DEF) \
	  --hold-account $(TABLE_BEFORE_ACCOUNT) $(TABLE_AFTER_ACCOUNT) \
	  --lef '$(TABLE_LEF)/asap7sc7p5t_28_*_1x_220121a.lef' --lef $(TABLE_LEF)/fakeram7_256x256.lef \
	  --lef $(TABLE_LEF)/fakeregfile_64x64.lef -o $(REVISION_TABLE)
