rtl/dtl_sync.sv
rtl/dtl_gray_pointer.sv
rtl/dtl_gray_decode.sv
rtl/dtl_fifo_ram.sv
rtl/macros/fakeregfile_64x64.v
rtl/dtl_rdfifo.sv
rtl/dtl_descfifo.sv
rtl/dtl_fetch_pages.sv
rtl/dtl_fetch_headers.sv
rtl/dtl_fetch_tiles.sv
rtl/dtl_fetch_kinds.sv
rtl/dtl_fetch.sv
tests/unit/fetch/tb_fetch.sv
