rtl/dtl_sync.sv
rtl/dtl_event_send.sv
rtl/dtl_regs.sv
tests/unit/ctrl/tb_regs.sv
