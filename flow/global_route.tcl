source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/4_cts.odb
source $flow_dir/setup.tcl
source $flow_dir/reports.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Over the SRAMs and the FIFO macros M6 is the only west-east layer, and it
# has no cell pins to reach, so it keeps more of its tracks than the others.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $layout_dir/5_1_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
write_timing_report $layout_dir/5_1_grt_pre_repair_timing.rpt

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set clock_gate_report 5_1_grt_clock_gates.rpt
source $flow_dir/clock_gates.tcl
repair_timing -hold -hold_margin [dict get $hold_margins 5_1_grt]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $layout_dir/5_1_grt_congestion.rpt
global_connect

estimate_parasitics -global_routing
write_clock_report $layout_dir/5_1_grt_clocks.rpt
write_timing_report $layout_dir/5_1_grt_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded > $layout_dir/5_1_grt_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -format full_clock_expanded >> $layout_dir/5_1_grt_paths.rpt

# ASAP7 has no antenna rules, so this only proves the check runs clean.
check_antennas -report_file $layout_dir/5_1_grt_antenna.rpt

write_db $layout_dir/5_1_grt.odb
write_def $layout_dir/5_1_grt.def
