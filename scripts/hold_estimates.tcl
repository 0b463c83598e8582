set estimator $env(HOLD_ESTIMATOR)
set out_file $env(HOLD_OUT)
set started [clock milliseconds]

proc stop {text} {
  puts "ERROR $text"
  exit 1
}

proc seconds {} {
  return [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# The sign-off reference is the project's own timing session, one corner in
# plain openroad. Sign-off also checks removal and gated clocks.
if {$estimator eq "signoff"} {
  source [file join [file dirname [file normalize [info script]]] timing_session.tcl]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  set fast_corner {}
  set context "signoff $env(TIMING_MODE) $env(TIMING_SPEF)"
} else {
  # An estimate is timed as its repair round times it, in the layout tool
  # with the flow's setup, on the DEF of the finished layout.
  set project_dir [file dirname [file dirname [file normalize [info script]]]]
  source $project_dir/flow/settings.tcl
  source $project_dir/flow/setup.tcl
  source $project_dir/flow/reports.tcl
  read_def $env(HOLD_DEF)
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {"fast" ni $report_corners} {
    stop "the fast corner is not loaded"
  }
  set fast_corner [list -corner fast]
  set context "$estimator [file tail $sdc_file] $report_corners"

  switch $estimator {
    placement {
      estimate_parasitics -placement
    }
    global_route {
      # The router keeps a net that has wires, so the detailed routes go
      # first, as the round saw the layout before them.
      foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
      }
      global_route -congestion_report_file [file rootname $out_file]_congestion.rpt
      estimate_parasitics -global_routing
    }
    extracted {
      time_extracted [file rootname $out_file].spef
    }
    spef {
      read_spef $env(HOLD_SPEF)
      append context " $env(HOLD_SPEF)"
    }
    default {
      stop "unknown estimator $estimator"
    }
  }

  # A read SPEF must cover the nets, as sign-off's does.
  if {$estimator in {extracted spef}} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      stop "parasitic annotation report not read"
    }
    puts "NOTE $unannotated drivers without parasitics"
  }
}
puts "hold_estimates: loaded in [seconds] s"

# worst hold path of every endpoint and path group at the fast corner
set out [open $out_file.tmp w]
puts $out [join [list "#" $context] "\t"]
set count 0
set paths [find_timing_paths -path_delay min {*}$fast_corner -group_path_count 100000000 -endpoint_path_count 1]
foreach path $paths {
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    continue
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  puts $out [join [list [get_full_name [get_property $path endpoint]] [format %.3f $slack] \
    [get_full_name [get_property $path startpoint]] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]] "\t"]
  incr count
}
if {$count == 0} {
  stop "no hold path found"
}
puts $out [join [list "#" worst [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]] "\t"]
close $out
file rename -force $out_file.tmp $out_file
puts "hold_estimates: $count paths in [seconds] s"
