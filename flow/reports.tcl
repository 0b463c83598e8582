# Worst setup and hold per path group and corner. Each search frees the
# paths of the one before, so every slack is read as soon as it is found.
proc worst_slack {group corner delay} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc failing_ends {group corner} {
  set paths [find_timing_paths -path_group [list $group] -path_delay max -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list [llength $paths] [format %.1f $total]]
}

proc write_timing_report {file_name} {
  set report [open $file_name w]
  puts $report [format "%-8s %-14s %10s %12s %8s %10s" corner group setup_ps tns_ps failing hold_ps]
  foreach corner $::report_corners {
    foreach group [lsort [sta::path_group_names]] {
      lassign [failing_ends $group $corner] count total
      puts $report [format "%-8s %-14s %10s %12s %8d %10s" $corner [string map {" " _} $group] \
        [worst_slack $group $corner max] $total $count [worst_slack $group $corner min]]
    }
  }
  close $report
  puts [read [open $file_name]]
}

# insertion delay and skew of every clock at each corner
proc write_clock_report {file_name} {
  sta::redirect_file_begin $file_name
  foreach corner $::report_corners {
    puts "== $corner"
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -setup -corner $corner -digits 1
    report_clock_skew -hold -corner $corner -digits 1
  }
  sta::redirect_file_end
  puts [read [open $file_name]]
}

# Extracted parasitics reach the timer through a SPEF file, which is
# removed again because the layout's outputs carry no SPEF.
proc time_extracted {spef_file} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
}

# Spread of the clock arrivals with the derates taken off, which is the
# skew that the tree itself leaves. It must be the last report of a stage.
proc write_skew_report {file_name} {
  unset_timing_derate
  sta::redirect_file_begin $file_name
  foreach corner $::report_corners {
    puts "== $corner, no derates"
    report_clock_latency -corner $corner -digits 1
  }
  sta::redirect_file_end
  puts [read [open $file_name]]
}
