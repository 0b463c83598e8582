source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/2_pdn.odb
source $flow_dir/setup.tcl
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density
write_db $layout_dir/3_1_global.odb
write_def $layout_dir/3_1_global.def

# The corridor blockages only steer global placement. The legalizer would
# count the taps under them as faults, so they go before it runs.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

source $flow_dir/scan_stitch.tcl

# A buffer at every signal port, the scan ports included, so that each port
# sees one known cell and no logic hangs on a pin. The forwarded clock is
# left out: the clock tree gives it a leaf buffer of its own.
set forwarded_port [[ord::get_db_block] findBTerm $forwarded_clock_port]
set forwarded_net [$forwarded_port getNet]
$forwarded_port disconnect
buffer_ports -inputs -outputs
$forwarded_port connect $forwarded_net

# Every endpoint must be timed once the scan pins are joined.
check_setup -unconstrained_endpoints -no_clock > $layout_dir/3_place_setup.rpt
set report [read [open $layout_dir/3_place_setup.rpt]]
if {[string trim $report] ne ""} {
  puts $report
  error "constraints leave endpoints or clock pins untimed"
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# placed timing at the slow corner
estimate_parasitics -placement
set report [open $layout_dir/3_place_timing.rpt w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set paths [find_timing_paths -path_group $clock -path_delay max -corner $timing_corner -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report [format "%-12s no path" $clock]
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%-12s %10.1f ps  %s -> %s" $clock [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -path_delay max -corner $timing_corner -group_path_count 1 -format full_clock_expanded > $layout_dir/3_place_paths.rpt
report_tns -max
report_wns -max
puts [read [open $layout_dir/3_place_timing.rpt]]

write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def
write_verilog -remove_cells [list $tap_master] $layout_dir/3_place.v
