ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/fifo
FILES := $(addprefix $(ROOT)/,$(shell cat files.f))
SEEDS ?= 1 2 3

.PHONY: all run-read run-desc

all: run-read run-desc

# KIND 0 is the read-beat FIFO, 1 the descriptor FIFO
run-read: $(BUILD)/kind0/Vtb_fifo
	@for seed in $(SEEDS); do $< +verilator+seed+$$seed || exit 1; done

run-desc: $(BUILD)/kind1/Vtb_fifo
	@for seed in $(SEEDS); do $< +verilator+seed+$$seed || exit 1; done

$(BUILD)/kind%/Vtb_fifo: $(FILES)
	@mkdir -p $(@D)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_fifo \
	  -GKIND=$* --Mdir $(@D) $(FILES) > $(@D)/build.log 2>&1
