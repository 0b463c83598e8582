source [file join [file dirname [info script]] settings.tcl]

# Placed timing as the tree's repair will find it. The placed database has
# had no setup repair, since that runs once the tree is built, so its worst
# paths include high-fanout nets that the repair rebuffers. This session
# repairs a copy with ideal clocks at the slow corner, reports, and writes
# no database.
read_db $layout_dir/3_place.odb
source $flow_dir/setup.tcl
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

proc write_group_report {file_name} {
  set report [open $file_name w]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set worst ""
    foreach path [find_timing_paths -path_group $clock -path_delay max -corner slow \
      -group_path_count 200 -endpoint_path_count 1] {
      if {![string match scan_lockup_* [get_full_name [get_property $path startpoint]]]} {
        set worst $path
        break
      }
    }
    if {$worst eq ""} {
      puts $report [format "%-12s no path" $clock]
      continue
    }
    puts $report [format "%-12s %10.1f ps  %s -> %s" $clock [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
  close $report
  puts [read [open $file_name]]
}

# as placed, lockup latches aside
write_group_report $layout_dir/3_place_estimate_before.rpt

repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement
write_group_report $layout_dir/3_place_estimate.rpt
