rtl/dtl_sync.sv
rtl/dtl_flush.sv
tests/unit/ctrl/tb_flush.sv
