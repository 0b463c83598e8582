set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $env(FLOW_HOME)/platforms/asap7
set def_file $env(CHECK_DEF)
set mode $env(CHECK_MODE)
set corner $env(CHECK_CORNER)
set parasitics $env(CHECK_PARASITICS)
set constraints_dir [expr {[info exists env(CHECK_CONSTRAINTS)] ? $env(CHECK_CONSTRAINTS) : "$project_dir/constraints"}]
set misses {}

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
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_$tag] $group]
  }
}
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
# sink that the timer reaches with the fall edge only (behind the scan gate
# of the core root in scan_shift) is taken at its fall latency. Insertion is
# the latest arrival and skew the latest minus the earliest. In scan_shift
# the clock-generation registers are left out, because they hold no scan
# data and are clocked from the PLL pins.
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

foreach domain [dict keys $sinks_of] {
  set sinks [dict get $sinks_of $domain]
  if {[llength $sinks] == 0} {
    miss clock_$domain "no register reached"
    continue
  }
  # Every clock that the SDCs create on a port has the default waveform.
  set rise_edge 0.0
  set fall_edge [expr {[get_property [get_clocks $domain] is_generated] ? "" : [get_property [get_clocks $domain] period] / 2.0}]
  set latest -1e9
  set earliest 1e9
  set latest_pin ""
  set earliest_pin ""
  set macros 0
  set fall_only 0
  foreach pin $sinks {
    set arrival [expr {[get_property $pin arrival_max_rise] - $rise_edge}]
    if {![finite $arrival] && $fall_edge ne ""} {
      set arrival [expr {[get_property $pin arrival_max_fall] - $fall_edge}]
      incr fall_only
    }
    if {![finite $arrival]} {
      miss clock_$domain "no arrival at [get_full_name $pin]"
      continue
    }
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] == 1} {
      incr macros
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  if {$fall_only} {
    puts "NOTE $fall_only sinks of $domain have no rise arrival and are taken at their fall latency"
  }
  set skew [expr {$latest - $earliest}]
  puts [format "clock %s: %d sinks (%d macro pins), earliest %.1f ps at %s, latest %.1f ps at %s" \
    $domain [llength $sinks] $macros $earliest $earliest_pin $latest $latest_pin]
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

# root cells, late arrival out minus the latest clock input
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

if {$corner eq "slow" && $mode ne "scan_shift"} {
  set active_gate [dict get {perf u_gate_a low u_gate_b} $mode]
  set gate u_clkgen.u_coremux.$active_gate.u_cell
  set roots [list mux_gate [list $gate/CLK $gate/GCLK]]
  set gate_net [get_nets -of_objects [get_pins $gate/GCLK]]
  lappend roots mux_or [root_cell_pins [get_full_name $gate_net]]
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
puts "check_clocks $mode $corner: [expr {[llength $misses] ? "FAIL" : "PASS"}]"
exit [expr {[llength $misses] ? 1 : 0}]
