rtl/dtl_sync.sv
rtl/dtl_gray_pointer.sv
rtl/dtl_fifo_ram.sv
rtl/macros/fakeregfile_64x64.v
rtl/dtl_rdfifo.sv
rtl/dtl_descfifo.sv
tests/unit/fifo/tb_fifo.sv
