tests/unit/ctrl/ICGx1_ASAP7_75t_R.sv
rtl/dtl_sync.sv
rtl/dtl_icg.sv
rtl/dtl_clkmux.sv
rtl/dtl_rst_sync.sv
rtl/dtl_coremux.sv
rtl/dtl_clkgen.sv
tests/unit/ctrl/tb_clkgen.sv
