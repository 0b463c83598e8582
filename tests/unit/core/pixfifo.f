../../../rtl/dtl_sync.sv
../../../rtl/dtl_pixfifo.sv
tb_dtl_pixfifo.sv
