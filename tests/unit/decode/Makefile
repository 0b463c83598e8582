ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/decode
RTL     := $(ROOT)/rtl/dtl_decode.sv $(ROOT)/rtl/dtl_decode_pixel.sv
SEED    ?= 1
TILES   ?= 3000

.PHONY: all run-4 run-2 width-check

all: run-4 run-2 width-check

run-4: $(BUILD)/pixels4/Vtb_decode
	$< +verilator+seed+$(SEED) +tiles=$(TILES)

run-2: $(BUILD)/pixels2/Vtb_decode
	$< +verilator+seed+$(SEED) +tiles=$(TILES)

$(BUILD)/pixels%/Vtb_decode: $(RTL) tb_decode.sv
	@mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH --unroll-count 1 --top-module tb_decode \
	  -GDECODE_PIXELS=$* --Mdir $(BUILD)/pixels$* $(RTL) tb_decode.sv

# any width but 2 and 4 must stop elaboration
width-check:
	@mkdir -p $(BUILD)
	@for width in 3 5 6; do \
	  if verilator --lint-only -GDECODE_PIXELS=$$width --top-module dtl_decode $(RTL) \
	       > $(BUILD)/width$$width.log 2>&1; then \
	    echo "FAIL: DECODE_PIXELS=$$width elaborated"; exit 1; \
	  fi; \
	  grep -q "only 2 and 4 are supported" $(BUILD)/width$$width.log || \
	    { echo "FAIL: DECODE_PIXELS=$$width stopped for another reason"; exit 1; }; \
	  echo "DECODE_PIXELS=$$width rejected"; \
	done
