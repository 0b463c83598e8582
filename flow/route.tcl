source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/5_1_grt.odb
source $flow_dir/setup.tcl
source $flow_dir/reports.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $layout_dir/5_route_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
puts "detailed route: $markers markers"
check_antennas -report_file $layout_dir/5_route_antenna.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $layout_dir/5_route.odb
write_def $layout_dir/5_route.def
if {$markers > 0} {
  error "detailed route left $markers markers"
}

time_extracted $layout_dir/5_route.spef
write_clock_report $layout_dir/5_route_clocks.rpt
write_timing_report $layout_dir/5_route_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded > $layout_dir/5_route_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -format full_clock_expanded >> $layout_dir/5_route_paths.rpt
