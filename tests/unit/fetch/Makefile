ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/fetch
FILES := $(addprefix $(ROOT)/,$(shell cat files.f))

.PHONY: run

run: $(BUILD)/Vtb_fetch
	@$< | tee $(BUILD)/run.log | grep -v "^- "
	@grep -q " 0 failed" $(BUILD)/run.log

$(BUILD)/Vtb_fetch: $(FILES)
	@mkdir -p $(@D)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_fetch \
	  --Mdir $(@D) $(FILES) > $(@D)/build.log 2>&1
