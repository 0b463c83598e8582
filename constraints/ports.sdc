# AXI4 read master
set axi_inputs [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_araddr[*] m_axi_arlen[*] m_axi_arcache[*] m_axi_arprot[*] m_axi_arqos[*] m_axi_arvalid m_axi_rready}]
set fab_reference [at_mean_arrival fab_clk]
set_input_delay {*}$fab_reference -max 450.0 $axi_inputs
set_input_delay {*}$fab_reference -min 0.0 $axi_inputs
set_output_delay {*}$fab_reference -max 450.0 $axi_outputs
set_output_delay {*}$fab_reference -min 0.0 $axi_outputs

# pass-through bus
set_input_delay {*}$fab_reference -max 500.0 [get_ports {wb_in[*]}]
set_input_delay {*}$fab_reference -min 0.0 [get_ports {wb_in[*]}]
set_output_delay {*}$fab_reference -max 500.0 [get_ports {wb_out[*]}]
set_output_delay {*}$fab_reference -min 0.0 [get_ports {wb_out[*]}]

# AXI4-Lite slave, timed at the cfg_clk_out pin
set lite_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set lite_budget [expr {0.5 * $cfg_period}]
set_input_delay -clock cfg_clk_out -max $lite_budget $lite_inputs
set_input_delay -clock cfg_clk_out -min 0.0 $lite_inputs
set_output_delay -clock cfg_clk_out -max $lite_budget $lite_outputs
set_output_delay -clock cfg_clk_out -min 0.0 $lite_outputs

# pixel output
set pix_reference [at_mean_arrival pix_clk]
set pix_outputs [get_ports {pix_data[*] pix_valid pix_sof pix_eol}]
set_input_delay {*}$pix_reference -max 1100.0 [get_ports pix_ready]
set_input_delay {*}$pix_reference -min 0.0 [get_ports pix_ready]
set_output_delay {*}$pix_reference -max 1100.0 $pix_outputs
set_output_delay {*}$pix_reference -min 0.0 $pix_outputs
