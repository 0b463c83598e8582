${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
tests/unit/ctrl/ICGx1_ASAP7_75t_R.sv
rtl/dtl_sync.sv
rtl/dtl_icg.sv
rtl/dtl_clkmux.sv
rtl/dtl_rst_sync.sv
rtl/dtl_coremux.sv
rtl/dtl_clkgen.sv
tests/unit/ctrl/tb_clkgen.sv
