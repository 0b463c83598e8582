../../../rtl/dtl_gather.sv
tb_dtl_gather.sv
