# Hold buffers of the shift-mode hold round on the release database, grouped
# by the endpoints that they serve, with the slack of those endpoints as the
# database is and in scratch sessions without each group's buffers. Nothing
# is written back to the database.
HOLD_DIR := $(BUILD)/hold_buffers
HOLD_STAGE := $(LAYOUT_DIR)/7_1_shift
HOLD_BEFORE := $(LAYOUT_DIR)/6_final.def
HOLD_DEF ?= $(LAYOUT_DIR)/7_eco.def
HOLD_PARASITICS ?= $(BUILD)/signoff/toroa_dtl/parasitics
HOLD_TABLE ?= runs/hold_buffers_table.rst
HOLD_MARGIN := $(shell awk '$$2 == "hold_margin" {print $$3}' flow/settings.tcl)
HOLD_LIBRARIES := $(foreach vt,RVT LVT SLVT,$(foreach tag,FF SS,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(tag)_nldm_220123.lib))

# one session a corner and group, two at a time with two threads each
define hold_sessions
	printf '%s\n' $(1) | xargs -P 2 -I {} sh -c '\
	  group=$${1%-*}; corner=$${1##*-}; tag=SS; [ $$corner = fast ] && tag=FF; [ $$group = now ] && group=; \
	  HOLD_CORNER=$$corner HOLD_GROUP=$$group HOLD_SPEF=$(HOLD_PARASITICS)/$$tag.spef HOLD_VIEWS=$(HOLD_DIR)/views \
	  HOLD_DEF=$(HOLD_DEF) HOLD_ROUND=$(HOLD_DIR)/shift_round.txt HOLD_GROUPS=$(HOLD_DIR)/groups.txt \
	  HOLD_OUT=$(HOLD_DIR)/sessions/$$1.tsv \
	  timeout 3600 openroad -no_splash -exit -threads 2 scripts/hold_buffers.tcl > $(HOLD_DIR)/sessions/$$1.log 2>&1; \
	  status=$$?; echo "$$1 exit $$status"; exit $$status' sh {}
endef

.PHONY: hold-buffers
hold-buffers:
	@for file in $(HOLD_STAGE).def $(HOLD_STAGE).log $(HOLD_BEFORE) $(HOLD_DEF) $(HOLD_PARASITICS)/FF.spef $(HOLD_PARASITICS)/SS.spef; do \
	  test -f $$file || { echo "hold-buffers: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(HOLD_DIR)/sessions
	@mkdir -p $(HOLD_DIR)/sessions
	python3 scripts/hold_buffers.py views --out $(HOLD_DIR)/views $(HOLD_LIBRARIES)
	python3 scripts/hold_buffers.py round $(HOLD_STAGE) --before $(HOLD_BEFORE) --final $(HOLD_DEF) -o $(HOLD_DIR)/shift_round.txt
	$(call hold_sessions,now-fast now-slow)
	python3 scripts/hold_buffers.py groups $(HOLD_DIR)/sessions/now-fast.tsv -o $(HOLD_DIR)/groups.txt
	$(call hold_sessions,$$(awk '$$1 == "buffer" {print $$3}' $(HOLD_DIR)/groups.txt | sort -u | sed 's/.*/&-fast &-slow/'))
	python3 scripts/hold_buffers.py table $(HOLD_DIR)/sessions --groups $(HOLD_DIR)/groups.txt \
	  --database $(HOLD_DEF) --parasitics $(HOLD_PARASITICS) --round $(notdir $(HOLD_STAGE)) \
	  --margin $(HOLD_MARGIN) -o $(HOLD_TABLE)

# Every hold buffer of a layout by round, endpoint kind and clock relation,
# with sign-off's hold slack and scratch sessions without each round's
# buffers. Point the paths at another build to account for its layout.
HOLD_ACCOUNT_DIR := $(BUILD)/hold_account
HOLD_ACCOUNT_LAYOUT ?= $(LAYOUT_DIR)
HOLD_ACCOUNT_STAGES ?= 4_1_cts 4_cts 5_1_grt 6_final 7_1_shift 7_eco
HOLD_ACCOUNT_SIGNOFF ?= $(BUILD)/signoff/toroa_dtl
HOLD_ACCOUNT_SINKS ?= $(CHECKS_DIR)/clocks/scan_shift-fast.sinks.tsv
HOLD_ACCOUNT_MODES ?= perf scan_shift low
HOLD_ACCOUNT_TABLE ?= runs/hold_account_table.rst
HOLD_ACCOUNT_TSV ?= $(HOLD_ACCOUNT_DIR)/account.tsv
HOLD_ACCOUNT_DEFS = $(foreach stage,$(HOLD_ACCOUNT_STAGES),$(HOLD_ACCOUNT_LAYOUT)/$(stage).def)
HOLD_ACCOUNT_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
HOLD_ACCOUNT_THREADS ?= 2

# one mode and group a session, at FF only
define hold_account_sessions
	printf '%s\n' $(1) | xargs -P $(HOLD_ACCOUNT_THREADS) -I {} sh -c '\
	  mode=$${1%%:*}; group=$${1##*:}; list=rounds.txt; [ $$group = all ] && list=all.txt; \
	  HOLD_MODE=$$mode HOLD_CORNER=fast HOLD_GROUP=$$group HOLD_SPEF=$(HOLD_ACCOUNT_SIGNOFF)/parasitics/FF.spef \
	  HOLD_VIEWS=$(HOLD_ACCOUNT_DIR)/views HOLD_DEF=$(lastword $(HOLD_ACCOUNT_DEFS)) \
	  HOLD_ROUND=$(HOLD_ACCOUNT_DIR)/hold_cells.txt HOLD_GROUPS=$(HOLD_ACCOUNT_DIR)/$$list \
	  HOLD_OUT=$(HOLD_ACCOUNT_DIR)/sessions/$$mode-$$group.tsv \
	  timeout 3600 openroad -no_splash -exit -threads 2 scripts/hold_buffers.tcl \
	    > $(HOLD_ACCOUNT_DIR)/sessions/$$mode-$$group.log 2>&1; \
	  status=$$?; echo "$$1 exit $$status"; exit $$status' sh {}
endef

.PHONY: hold-account hold-count
hold-account:
	@for file in $(HOLD_ACCOUNT_DEFS) $(HOLD_ACCOUNT_SIGNOFF)/parasitics/FF.spef $(HOLD_ACCOUNT_SIGNOFF)/power/instances.tsv \
	  $(HOLD_ACCOUNT_SINKS) $(foreach mode,$(HOLD_ACCOUNT_MODES),$(HOLD_ACCOUNT_SIGNOFF)/timing/$(mode)/FF/sta.tsv); do \
	  test -f $$file || { echo "hold-account: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(HOLD_ACCOUNT_DIR)/sessions
	@mkdir -p $(HOLD_ACCOUNT_DIR)/sessions
	python3 scripts/hold_buffers.py views --out $(HOLD_ACCOUNT_DIR)/views $(filter %_FF_nldm_220123.lib,$(HOLD_LIBRARIES))
	python3 scripts/hold_account.py lists $(HOLD_ACCOUNT_DEFS) --lef $(HOLD_ACCOUNT_LEF) --out $(HOLD_ACCOUNT_DIR) \
	  --timing $(foreach mode,$(HOLD_ACCOUNT_MODES),$(HOLD_ACCOUNT_SIGNOFF)/timing/$(mode)/FF/sta.tsv)
	$(call hold_account_sessions,$$(for mode in $(HOLD_ACCOUNT_MODES); do echo $$mode:all; \
	  awk '{print $$5}' $(HOLD_ACCOUNT_DIR)/hold_cells.txt | sort -u | sed "s/^/$$mode:/"; done))
	python3 scripts/hold_account.py table $(HOLD_ACCOUNT_DEFS) --lef $(HOLD_ACCOUNT_LEF) --sinks $(HOLD_ACCOUNT_SINKS) \
	  --power $(HOLD_ACCOUNT_SIGNOFF)/power/instances.tsv --sessions $(HOLD_ACCOUNT_DIR)/sessions \
	  --timing $(foreach mode,$(HOLD_ACCOUNT_MODES),$(mode)=$(HOLD_ACCOUNT_SIGNOFF)/timing/$(mode)/FF/sta.tsv) \
	  -o $(HOLD_ACCOUNT_TABLE) --tsv $(HOLD_ACCOUNT_TSV)

# The revision's final layout carries at most HOLD_LIMIT hold buffers.
HOLD_LIMIT ?= 3400
HOLD_COUNT_STAGES ?= 4_1_cts 4_cts 5_1_grt 6_final 7_1_shift 7_eco
hold-count:
	python3 scripts/hold_account.py count --limit $(HOLD_LIMIT) \
	  $(foreach stage,$(HOLD_COUNT_STAGES),$(HOLD_ACCOUNT_LAYOUT)/$(stage).def)
