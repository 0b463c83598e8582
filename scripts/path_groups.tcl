# Worst setup and hold slack of the path groups that the core_a period
# moves: the crossing bounds, the AXI4-Lite ports and the paths between
# core_clk and cfg_clk. One mode and corner a session; prints one line a
# group and check, and fails where a group matches no path.
source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

proc worst {kind args} {
  set path_end [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args] 0]
  if {$path_end eq ""} {
    return ""
  }
  return [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

set first_stages {}
foreach cell [get_cells -hierarchical *stage*] {
  if {[regexp {^u_\w+(\.u_\w+)+\.stage\[0\]} [get_full_name $cell]]} {
    lappend first_stages $cell
  }
}
set first_stage_pins [get_pins -of_objects $first_stages -filter "lib_pin_name == D"]
set core_clock [expr {[llength [get_clocks -quiet core_clk]] ? "core_clk" : "core_a"}]
set lite_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]

set groups [list \
  crossing_first_stages max [list -to $first_stage_pins] \
  crossing_async_inputs max [list -from [get_ports {core_clk_sel fab_rst_n core_rst_n pix_rst_n}]] \
  crossing_descriptor_words max [list -from [get_cells u_descfifo.memory*] -to [get_clocks $core_clock]] \
  crossing_pixel_words max [list -from [get_cells u_pixfifo.storage*] -to [get_clocks pix_clk]] \
  crossing_active_set max [list -from [get_cells u_regs.active*] -to [get_clocks fab_clk]] \
  axil_inputs max [list -from $lite_inputs] \
  axil_inputs min [list -from $lite_inputs] \
  axil_outputs max [list -to $lite_outputs] \
  axil_outputs min [list -to $lite_outputs] \
  core_to_cfg max [list -from [get_clocks $core_clock] -to [get_clocks cfg_clk]] \
  core_to_cfg min [list -from [get_clocks $core_clock] -to [get_clocks cfg_clk]] \
  cfg_to_core max [list -from [get_clocks cfg_clk] -to [get_clocks $core_clock]] \
  cfg_to_core min [list -from [get_clocks cfg_clk] -to [get_clocks $core_clock]] \
  all max {} \
  all min {}]

set missing 0
foreach {group kind options} $groups {
  set result [worst $kind {*}$options]
  set check [dict get {max setup min hold} $kind]
  if {$result eq ""} {
    puts "MISS path_group_$group  no $check path"
    incr missing
    continue
  }
  lassign $result slack from to
  puts [format "GROUP %s %s %s %s %.1f %s %s" $env(TIMING_MODE) $tag $group $check $slack $from $to]
}
if {$missing} {
  exit 1
}
