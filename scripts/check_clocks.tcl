set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $env(FLOW_HOME)/platforms/asap7
set def_file $env(CHECK_DEF)
set mode $env(CHECK_MODE)
set corner $env(CHECK_CORNER)
set parasitics $env(CHECK_PARASITICS)
set constraints_dir [expr {[info exists env(CHECK_CONSTRAINTS)] ? $env(CHECK_CONSTRAINTS) : "$project_dir/constraints"}]
set misses {}
set session_start [clock seconds]

proc figure {name value} {
  puts "FIGURE ${name}_$::mode\_$::corner $value"
}

proc miss {key text} {
  lappend ::misses "${key}_$::mode\_$::corner  $text"
}

# limits in ps
set skew_limit 80.0
set insertion_limits {fab_clk 350.0 core_clk 350.0 pix_clk 350.0 cfg_clk 420.0}
set domains_of_mode {
  perf {fab_clk core_clk cfg_clk pix_clk}
  low {fab_clk core_clk cfg_clk pix_clk}
  scan_shift {scan_clk}
}
set library_tags {slow SS fast FF typ TT}

# A generated clock takes its sinks out of its master's domain.
set generated_domains {core_clk {cfg_clk}}

# physical and timing views of one corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
set tag [dict get $library_tags $corner]

# Sequential views come from CHECK_VIEWS, copies of the kit's in which the
# clock gates' fall-only GCLK arc is unconditional (scripts/seq_views.py).
# With the kit's views a gate whose enable is held high passes no rising
# edge, so the sinks behind it would have no rise arrival.
set views_dir $env(CHECK_VIEWS)
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_$tag] $group]
  }
  read_liberty $views_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
puts "NOTE sequential views read from $views_dir"
read_liberty $platform_dir/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
read_def $def_file

# parasitics
if {$parasitics eq "estimate"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "NOTE parasitics estimated from placement, figures are estimates"
} else {
  read_spef $parasitics
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    miss parasitics "annotation report not read"
  } elseif {$unannotated > 0} {
    puts "NOTE $unannotated drivers without parasitics"
  }
}

# constraints of the mode, after the tree
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
set_propagated_clock [all_clocks]

# Every sink is a register, latch or macro clock pin that the clock reaches,
# clock gates excepted. Arrivals are the late (max) rise arrivals, the active
# edge of every sink, with the SDC's derates and source latency included. A
# sink without a rise arrival is a miss. Insertion is the latest arrival and
# skew the latest minus the earliest. In scan_shift the clock-generation
# registers are left out, because they hold no scan data and are clocked
# from the PLL pins.
proc finite {value} {
  return [expr {$value ne "" && [string is double $value] && abs($value) < 1e20}]
}

proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    if {$::mode eq "scan_shift" && [string match u_clkgen.* [get_full_name $pin]]} {
      continue
    }
    lappend sinks $pin
  }

  # The register-file macros' write clocks have timing checks but no arc out,
  # so the timer does not count them as register clock pins.
  set names [lmap pin $sinks {get_full_name $pin}]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input"] {
    if {![string match *clk [get_name $pin]] || [get_full_name $pin] in $names} {
      continue
    }
    if {[get_name $clock] in [lmap reached [get_property $pin clocks] {get_name $reached}]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
set sinks_of [dict create]
foreach domain [dict get $domains_of_mode $mode] {
  if {$domain ni $clock_names} {
    miss clock_$domain "clock $domain is not defined"
    continue
  }
  dict set sinks_of $domain [clock_sinks [get_clocks $domain]]
}
foreach {master generated} $generated_domains {
  if {![dict exists $sinks_of $master]} {
    continue
  }
  set taken [dict create]
  foreach domain $generated {
    if {[dict exists $sinks_of $domain]} {
      foreach pin [dict get $sinks_of $domain] {
        dict set taken [get_full_name $pin] 1
      }
    }
  }
  set kept {}
  foreach pin [dict get $sinks_of $master] {
    if {![dict exists $taken [get_full_name $pin]]} {
      lappend kept $pin
    }
  }
  dict set sinks_of $master $kept
}

# root cell delay, late arrival out minus the latest clock input
proc cell_delay {pins} {
  set output [get_pins -quiet [lindex $pins end]]
  if {$output eq ""} {
    return ""
  }
  set delay ""
  foreach name [lrange $pins 0 end-1] {
    set input [get_pins -quiet $name]
    if {$input eq ""} {
      return ""
    }
    set value [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
    if {$delay eq "" || $value > $delay} {
      set delay $value
    }
  }
  return $delay
}

# first cell past any buffers that takes the clock, with its clock inputs
# and its output, since a synthesized mux may take one clock on two pins
proc root_cell_pins {net_name} {
  set nets [get_nets -quiet $net_name]
  for {set depth 0} {[llength $nets] && $depth < 8} {incr depth} {
    set loads [get_pins -quiet -of_objects $nets -filter "direction == input"]
    set cells [lsort -unique [lmap pin $loads {get_full_name [get_cells -of_objects $pin]}]]
    if {[llength $cells] == 1} {
      set cell [get_cells -of_objects [lindex $loads 0]]
      if {[llength [get_pins -of_objects $cell -filter "direction == input"]] > 1} {
        set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
        return [concat [lmap pin $loads {get_full_name $pin}] [get_full_name $output]]
      }
    }
    set next {}
    foreach name $cells {
      set cell [get_cells $name]
      if {[llength [get_pins -of_objects $cell -filter "direction == input"]] != 1} {
        return ""
      }
      lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    set nets $next
  }
  return ""
}

# earliest and latest of a list of sinks, by name
proc spread {names} {
  set earliest 1e9
  set latest -1e9
  set earliest_name ""
  set latest_name ""
  foreach name $names {
    set arrival [dict get $::late_rise $name]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_name $name
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_name $name
    }
  }
  return [list $earliest $earliest_name $latest $latest_name]
}

set late_rise [dict create]
set skew_of [dict create]
foreach domain [dict keys $sinks_of] {
  set sinks [dict get $sinks_of $domain]
  if {[llength $sinks] == 0} {
    miss clock_$domain "no register reached"
    continue
  }
  set names {}
  set no_rise {}
  set macros 0
  foreach pin $sinks {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![finite $arrival]} {
      lappend no_rise $name
      continue
    }
    dict set late_rise $name $arrival
    lappend names $name
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] == 1} {
      incr macros
    }
  }
  if {[llength $no_rise]} {
    foreach name [lrange $no_rise 0 4] {
      puts "NOTE no rise arrival at $name"
    }
    miss clock_$domain "[llength $no_rise] of [llength $sinks] sinks without a rise arrival, first [lindex $no_rise 0]"
    continue
  }
  lassign [spread $names] earliest earliest_name latest latest_name
  set skew [expr {$latest - $earliest}]
  dict set skew_of $domain $skew
  puts [format "clock %s: %d sinks (%d macro pins), earliest %.1f ps at %s, latest %.1f ps at %s" \
    $domain [llength $sinks] $macros $earliest $earliest_name $latest $latest_name]
  figure clock_insertion_${domain}_ps [format %.1f $latest]
  figure clock_skew_${domain}_ps [format %.1f $skew]
  if {$skew > $skew_limit} {
    miss clock_skew_$domain [format "%.1f ps, limit %.0f" $skew $skew_limit]
  }
  if {[dict exists $insertion_limits $domain]} {
    set limit [dict get $insertion_limits $domain]
    if {$latest > $limit} {
      miss clock_insertion_$domain [format "%.1f ps, limit %.0f" $latest $limit]
    }
  }
}

# root cells
if {$corner eq "slow" && $mode ne "scan_shift"} {
  set active_gate [dict get {perf u_gate_a low u_gate_b} $mode]
  set gate u_clkgen.u_coremux.$active_gate.u_cell
  set roots [list mux_gate [list $gate/CLK $gate/GCLK]]
  set gate_net [get_nets -of_objects [get_pins $gate/GCLK]]
  set mux_pins [root_cell_pins [get_full_name $gate_net]]
  # a mux gate built as a NOR and an inverter ends at the inverter
  set mux_output [get_pins -quiet [lindex $mux_pins end]]
  if {$mux_output ne ""} {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $mux_output] -filter "direction == input"]
    if {[llength $loads] == 1 && [string match INV* [get_property [get_cells -of_objects $loads] ref_name]]} {
      set inverter_output [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]
      set mux_pins [lreplace $mux_pins end end [get_full_name $inverter_output]]
    }
  }
  lappend roots mux_or $mux_pins
  lappend roots cfg_gate {u_clkgen.u_cfg_gate.u_cell/CLK u_clkgen.u_cfg_gate.u_cell/GCLK}
  lappend roots fab_root [root_cell_pins fab_clk]
  lappend roots pix_root [root_cell_pins pix_clk]
  foreach {name pins} $roots {
    set delay ""
    if {[llength $pins] >= 2} {
      set delay [cell_delay $pins]
    }
    if {$delay eq ""} {
      miss root_cell_$name "root cell not found"
      continue
    }
    set cell [get_cells -of_objects [get_pins [lindex $pins end]]]
    puts [format "root cell %s: %s (%s) %.1f ps" $name [get_full_name $cell] [get_property $cell ref_name] $delay]
    figure root_${name}_ps [format %.1f $delay]
  }
}

# sinks fed from the given nets through buffers, inverters and the clock
# input of clock gates, up to the cells in stop
proc clock_fanout {nets stop} {
  set found {}
  set visited [dict create]
  set pending $nets
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      set cell [get_cells -of_objects $pin]
      if {[dict exists $visited $name] || [get_full_name $cell] in $stop} {
        continue
      }
      dict set visited $name 1
      if {[get_property $pin is_register_clock] || [get_property [get_lib_cells -of_objects $cell] is_memory] == 1} {
        lappend found $name
        continue
      }
      if {[string match ICG* [get_property $cell ref_name]]} {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
          continue
        }
      } elseif {[llength [get_pins -of_objects $cell -filter "direction == input"]] != 1} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

# scan_clk branches, lockup latches and the sink table
if {[info exists env(CHECK_SINK_TABLE)]} {
  file delete $env(CHECK_SINK_TABLE)
}
if {$mode eq "scan_shift" && [dict exists $skew_of scan_clk]} {
  set scan_sinks [lmap pin [dict get $sinks_of scan_clk] {get_full_name $pin}]
  set gate_net [get_nets -of_objects [get_pins u_clkgen.u_coremux.u_gate_scan.u_cell/GCLK]]
  set branch_roots [list fab_root [root_cell_pins fab_clk] pix_root [root_cell_pins pix_clk] \
    core_mux [root_cell_pins [get_full_name $gate_net]]]
  set root_cells {}
  foreach {branch pins} $branch_roots {
    if {[llength $pins] < 2} {
      miss scan_clk_branch_$branch "root cell not found"
      continue
    }
    lappend root_cells [get_full_name [get_cells -of_objects [get_pins [lindex $pins end]]]]
  }

  set branch_of [dict create]
  set branch_names {}
  set starts [list port [get_nets {scan_clk fab_clk core_a_clk core_b_clk pix_clk}]]
  foreach {branch pins} $branch_roots {
    if {[llength $pins] >= 2} {
      lappend starts $branch [get_nets -of_objects [get_pins [lindex $pins end]]]
    }
  }
  foreach {branch nets} $starts {
    lappend branch_names $branch
    foreach name [clock_fanout $nets $root_cells] {
      dict lappend branch_of $name $branch
    }
  }
  set members [dict create]
  set unplaced {}
  set doubled {}
  foreach name $scan_sinks {
    set branches [expr {[dict exists $branch_of $name] ? [dict get $branch_of $name] : {}}]
    if {[llength $branches] == 0} {
      lappend unplaced $name
    } elseif {[llength $branches] > 1} {
      lappend doubled "$name ([join $branches {, }])"
    } else {
      dict lappend members [lindex $branches 0] $name
    }
  }
  if {[llength $unplaced]} {
    miss scan_clk_branch "[llength $unplaced] sinks in no branch, first [lindex $unplaced 0]"
  }
  if {[llength $doubled]} {
    miss scan_clk_branch "[llength $doubled] sinks in two branches, first [lindex $doubled 0]"
  }
  foreach branch $branch_names {
    set root [expr {$branch eq "port" ? "clock ports" : [get_full_name [get_cells -of_objects [get_pins [lindex [dict get $branch_roots $branch] end]]]]}]
    if {![dict exists $members $branch]} {
      puts "branch $branch ($root): no sinks"
      if {$branch ne "port"} {
        miss scan_clk_branch_$branch "no sink reached from $root"
      }
      continue
    }
    set names [dict get $members $branch]
    lassign [spread $names] earliest earliest_name latest latest_name
    puts [format "branch %s (%s): %d sinks, earliest %.1f ps at %s, latest %.1f ps at %s" \
      $branch $root [llength $names] $earliest $earliest_name $latest $latest_name]
    figure scan_branch_${branch}_earliest_ps [format %.1f $earliest]
    figure scan_branch_${branch}_latest_ps [format %.1f $latest]
  }

  # lockup latches apart from the flops and macro pins
  set latches [lmap pin [all_registers -clock [get_clocks scan_clk] -level_sensitive -clock_pins] {get_full_name $pin}]
  set half_period [expr {[get_property [get_clocks scan_clk] period] / 2.0}]
  set flops {}
  foreach name $scan_sinks {
    if {$name ni $latches} {
      lappend flops $name
    }
  }
  lassign [spread $flops] earliest earliest_name latest latest_name
  puts [format "flops and macro pins of scan_clk: %d sinks, earliest %.1f ps at %s, latest %.1f ps at %s" \
    [llength $flops] $earliest $earliest_name $latest $latest_name]
  figure clock_insertion_scan_clk_flops_ps [format %.1f $latest]
  figure clock_skew_scan_clk_flops_ps [format %.1f [expr {$latest - $earliest}]]
  foreach name $latches {
    if {$name ni $scan_sinks} {
      continue
    }
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    puts [format "lockup %s (%s): rise %.1f ps late, %.1f early; fall less half the period %.1f late, %.1f early" \
      [get_full_name $cell] [get_property $cell ref_name] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
      [expr {[get_property $pin arrival_max_fall] - $half_period}] [expr {[get_property $pin arrival_min_fall] - $half_period}]]
    figure clock_arrival_[regsub -all {\W} [get_full_name $cell] _]_ps [format %.1f [get_property $pin arrival_max_rise]]
  }

  if {[info exists env(CHECK_SINK_TABLE)]} {
    set handle [open $env(CHECK_SINK_TABLE).tmp w]
    puts $handle [join {pin branch kind early_rise_ps late_rise_ps early_fall_ps late_fall_ps} "\t"]
    foreach name $scan_sinks {
      set pin [get_pins $name]
      set kind [expr {$name in $latches ? "latch" : [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] == 1 ? "macro" : "flop"}]
      set row [list $name [expr {[dict exists $branch_of $name] ? [join [dict get $branch_of $name] ,] : "none"}] $kind]
      foreach value [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
          [expr {[get_property $pin arrival_min_fall] - $half_period}] [expr {[get_property $pin arrival_max_fall] - $half_period}]] {
        lappend row [expr {[finite $value] ? [format %.3f $value] : "none"}]
      }
      puts $handle [join $row "\t"]
    }
    close $handle
    file rename -force $env(CHECK_SINK_TABLE).tmp $env(CHECK_SINK_TABLE)
    puts "NOTE [llength $scan_sinks] sinks written to $env(CHECK_SINK_TABLE)"
  }
} elseif {$mode eq "scan_shift"} {
  puts "NOTE scan_clk branches and sink table skipped, because the scan_clk sinks were not measured"
}

# skew target of the scan clock
set skew_target [expr {[info exists env(CHECK_SCAN_SKEW_TARGET)] ? $env(CHECK_SCAN_SKEW_TARGET) : ""}]
if {$skew_target ne "" && $mode eq "scan_shift" && $corner eq "slow"} {
  if {![string is double -strict $skew_target]} {
    miss scan_clk_skew_target "target '$skew_target' is not a number"
  } elseif {![dict exists $skew_of scan_clk]} {
    miss scan_clk_skew_target "scan_clk skew not measured"
  } elseif {[dict get $skew_of scan_clk] > $skew_target} {
    miss scan_clk_skew_target [format "%.1f ps, target %s" [dict get $skew_of scan_clk] $skew_target]
  } else {
    puts [format "NOTE scan_clk skew %.1f ps meets the target of %s ps" [dict get $skew_of scan_clk] $skew_target]
  }
}

# clock-path slew, only where an SDC limits it
set slew_limit ""
foreach sdc [glob -nocomplain $constraints_dir/*.sdc] {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
        miss clock_slew_limit "cannot read the limit in [file tail $sdc]: [string trim $line]"
        continue
      }
      if {$slew_limit eq "" || $value < $slew_limit} {
        set slew_limit $value
      }
    }
  }
}
if {$slew_limit eq ""} {
  puts "NOTE no SDC in $constraints_dir sets set_max_transition -clock_path, so clock-path slew is not limited"
} else {
  # Every pin from the clock ports to the sinks: tree buffers and inverters,
  # clock gates, root muxes and the sink clock pins. The walk stops at sinks
  # and leaves clock gates only by their clock input.
  set pending [get_pins -of_objects [get_nets {fab_clk core_a_clk core_b_clk pix_clk scan_clk}] -filter "direction == input"]
  set tree_pins {}
  set visited [dict create]
  while {[llength $pending]} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [get_full_name $pin]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    lappend tree_pins $pin
    if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory] == 1} {
      continue
    }
    if {[string match ICG* $master] && [get_property $pin lib_pin_name] ne "CLK"} {
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      lappend tree_pins $output
      dict set visited [get_full_name $output] 1
      set net [get_nets -quiet -of_objects $output]
      if {$net ne ""} {
        lappend pending {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
      }
    }
  }

  # pins that carry a clock in this mode
  set over 0
  set worst 0.0
  set worst_pin ""
  set pins_seen 0
  foreach pin $tree_pins {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
      miss clock_slew "no slew at [get_full_name $pin]"
      continue
    }
    incr pins_seen
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      incr over
    }
  }
  figure clock_slew_pins $pins_seen
  figure clock_slew_worst_ps [format %.1f $worst]
  if {$pins_seen == 0} {
    miss clock_slew "no clock net pin found"
  } elseif {$over > 0} {
    miss clock_slew [format "%d pins over %s ps, worst %.1f ps at %s" $over $slew_limit $worst $worst_pin]
  }
}

foreach row $misses {
  puts "MISS $row"
}
if {[info exists env(CHECK_PENDING)] && [llength $misses]} {
  set handle [open $env(CHECK_PENDING) a]
  foreach row $misses {
    puts $handle $row
  }
  close $handle
}
puts "NOTE session of $mode $corner took [expr {[clock seconds] - $session_start}] s"
puts "check_clocks $mode $corner: [expr {[llength $misses] ? "FAIL" : "PASS"}]"
exit [expr {[llength $misses] ? 1 : 0}]
