# port groups, each timed from its inputs or to its outputs
set port_groups {
  m_axi_in    from {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}
  m_axi_out   to   {m_axi_araddr[*] m_axi_arlen[*] m_axi_arcache[*] m_axi_arprot[*] m_axi_arqos[*] m_axi_arvalid m_axi_rready}
  s_axil_in   from {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}
  s_axil_out  to   {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}
  pix_out     to   {pix_data[*] pix_valid pix_sof pix_eol}
  pix_ready   from {pix_ready}
  wb_in       from {wb_in[*]}
  wb_out      to   {wb_out[*]}
  async       from {core_clk_sel fab_rst_n core_rst_n pix_rst_n}
  scan_in     from {scan_in[*]}
  scan_out    to   {scan_out[*]}
}

# Worst slack in ps of a group's constrained paths, or "none" where the
# group has no constrained path of that kind.
proc group_slack {side direction ports} {
  set worst none
  foreach path_end [find_timing_paths -$direction [get_ports $ports] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return [format %.3f $worst]
}

proc write_port_slacks {file_name mode corner} {
  set channel [open $file_name w]
  puts $channel "mode\tcorner\tgroup\tsetup\thold"
  foreach {group direction ports} $::port_groups {
    puts $channel "$mode\t$corner\t$group\t[group_slack max $direction $ports]\t[group_slack min $direction $ports]"
  }
  close $channel
}
