# Hold buffers of the shift-mode hold round on the release database, grouped
# by the endpoints that they serve, with the slack of those endpoints as the
# database is and in scratch sessions without each group's buffers. Nothing
# is written back to the database.
HOLD_DIR := $(BUILD)/hold_buffers
HOLD_STAGE := $(LAYOUT_DIR)/7_1_shift
HOLD_BEFORE := $(LAYOUT_DIR)/6_final.def
HOLD_DEF ?= $(LAYOUT_DIR)/$(ECO1_STAGE).def
HOLD_PARASITICS ?= $(BUILD)/signoff/toroa_dtl_eco1/parasitics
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
