set netlist_file $env(NETLIST)
set sdc_file $env(SDC)
set report_dir $env(REPORT_DIR)
set platform_dir $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# physical views, which OpenROAD needs to link and sta does not read
if {[info commands read_lef] ne ""} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram7_256x256.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
}

# slow corner views
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ_%_SS_nldm_220123.lib INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_verilog $netlist_file
link_design toroa_dtl

file mkdir $report_dir
set mode [file rootname [file tail $sdc_file]]
read_sdc $sdc_file

set summary [open $report_dir/$mode.summary w]
puts $summary [format "%-14s %10s %12s %8s %10s" group setup_ps tns_ps failing hold_ps]
# Each search frees the paths of the one before, so slacks are read at once.
foreach group [sta::path_group_names] {
  set group_arg [list $group]
  set paths [find_timing_paths -path_group $group_arg -path_delay max -group_path_count 1]
  if {![llength $paths]} continue
  set setup_slack [get_property [lindex $paths 0] slack]

  set paths [find_timing_paths -path_group $group_arg -path_delay min -group_path_count 1]
  set hold_slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]

  set paths [find_timing_paths -path_group $group_arg -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $summary [format "%-14s %10.1f %12.1f %8d %10s" [string map {" " _} $group] $setup_slack $tns [llength $paths] $hold_slack]
}
close $summary

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $report_dir/$mode.paths
check_setup -verbose > $report_dir/$mode.check_setup
