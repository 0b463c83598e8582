source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/5_route.odb
source $flow_dir/setup.tcl
source $flow_dir/reports.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires already there. Each threshold voltage has its own implant
# layer, so every row end takes the filler of its neighbours' flavour.
filler_placement $fill_cells
global_connect
check_placement -verbose

# final checks
drt::check_drc -output_file $layout_dir/6_final_drc.rpt
set router_markers [regexp -all -line {^violation type} [read [open $layout_dir/6_final_drc.rpt]]]
set antenna_faults [check_antennas -report_file $layout_dir/6_final_antenna.rpt]
check_power_grid -net VDD
check_power_grid -net VSS
set record [open $layout_dir/6_final_checks.rpt w]
puts $record "router markers $router_markers"
puts $record "antenna violations $antenna_faults"
close $record

write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $layout_dir/6_final.v

time_extracted $layout_dir/6_final.spef
write_timing_report $layout_dir/6_final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded > $layout_dir/6_final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -format full_clock_expanded >> $layout_dir/6_final_paths.rpt
write_clock_report $layout_dir/6_final_clocks.rpt
report_design_area
write_skew_report $layout_dir/6_final_skew.rpt
