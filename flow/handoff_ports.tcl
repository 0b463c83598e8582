source [file join [file dirname [info script]] settings.tcl]
set mode [setting_from_env HANDOFF_MODE perf]
set handoff_dir [setting_from_env HANDOFF_DIR $project_dir/build/handoff]
set work_dir [setting_from_env HANDOFF_WORK $handoff_dir/work]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
set stage [setting_from_env HANDOFF_STAGE 7_eco]
read_def $layout_dir/$stage.def
source $flow_dir/setup.tcl
set corner [lindex $report_corners 0]
set tag [dict get {slow SS fast FF} $corner]
set name toroa_dtl_${mode}_$tag

# The block is timed as sign-off times it, with the SPEF read ahead of the
# constraints, but without input drivers, as the models are written.
set spef_file $handoff_dir/toroa_dtl_$tag.spef
read_spef $spef_file
set ::clock_tree_built 1
set ::timing_model_views 1
read_sdc $project_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $work_dir/$name.block.sdc

# Slews where a held input meets a switching output. Sign-off's timer
# gives such an output the slowest slew of all its input arcs, those from
# held inputs included; the model writer's timer gives held nets no slew and
# leaves their arcs out, which made the fab and pix clock roots up to 5 ps
# faster there and the models' fab_clk hold arcs 1 ps looser than the block.
# The model session takes these slews as given.
proc held_pin {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}
set held_outputs {}
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  if {![llength $pins] || ![held_pin [lindex $pins 0]]} {
    continue
  }
  foreach pin $pins {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {![held_pin $output] && [llength [get_timing_edges -from $pin -to $output]]} {
        dict set held_outputs [get_full_name $output] 1
      }
    }
  }
}
set channel [open $work_dir/$name.slews w]
foreach name_of_pin [lsort [dict keys $held_outputs]] {
  set pin [get_pins $name_of_pin]
  set slews {}
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend slews [format %.4f [get_property $pin $property]]
  }
  puts $channel [list $name_of_pin {*}$slews]
}
close $channel

# clock arrivals
report_worst_slack -max
report_worst_slack -min
# Port budgets count from the clock arrival at a reference register, which
# is no pin of the model, so its early and late arrival go to the port SDC.
proc clock_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  return [format %.3f [sta::time_sta_ui [$path arrival]]]
}
set channel [open $work_dir/$name.block.sdc]
set references [lsort -unique [regexp -all -inline {\-clock \[get_clocks \{[^\}]+\}\][^\n]*-reference_pin \[get_pins \{[^\}]+\}\]} [read $channel]]]
close $channel
set channel [open $work_dir/$name.latency w]
foreach words $references {
  regexp {get_clocks \{([^\}]+)\}.*get_pins \{([^\}]+)\}} $words -> clock name_of_pin
  set pin [get_pins $name_of_pin]
  puts $channel [list $name_of_pin $clock [clock_arrival $pin min] [clock_arrival $pin max]]
}

# The model's setup arcs subtract the clock arrival at their register, which
# a bound with -ignore_clock_latency would leave out. The latest arrival at
# any register is kept to tighten those bounds.
set latest 0.0
foreach pin [all_registers -clock_pins] {
  if {![catch {clock_arrival $pin max} arrival]} {
    set latest [expr {max($latest, $arrival)}]
  }
}
puts $channel [list latest_register_arrival [format %.3f $latest]]
close $channel

# Ports timed against a clock generated on a port (cfg_clk_out) reach
# registers whose clock the model does not have: it times them on the master
# clock's edges. The clocks of the registers that each such port reaches, or
# is launched from, go to the port SDC, which gives back the cycles of a
# port whose registers all run on one divided clock.
proc register_clocks {port direction} {
  set names {}
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $ends {
      lappend names [get_name [get_property $path_end endpoint_clock]]
    }
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint]
    foreach path_end $ends {
      lappend names [get_name [get_property $path_end startpoint_clock]]
    }
  }
  return [lsort -unique $names]
}
set port_clocks {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      if {[$source is_top_level_port]} {
        lappend port_clocks [get_name $clock]
      }
    }
  }
}
set channel [open $work_dir/$name.block.sdc]
set delays [regexp -all -inline {set_(?:input|output)_delay [^\n]*-clock \[get_clocks \{[^\}]+\}\][^\n]*} [read $channel]]
close $channel
set divided_ports {}
foreach line $delays {
  regexp {get_clocks \{([^\}]+)\}} $line -> clock
  if {$clock ni $port_clocks} {
    continue
  }
  foreach {-> port_name} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
    dict set divided_ports $port_name $clock
  }
}
set channel [open $work_dir/$name.registers w]
dict for {port_name clock} $divided_ports {
  set port [get_ports $port_name]
  set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  puts $channel [list $port_name $direction $clock {*}[register_clocks $port $direction]]
}
close $channel

# Shared clock path credit. The block credits the clock path that
# cfg_clk_out shares with the registers of its ports, and a model cannot,
# because that path lies inside it. A port's credit is its worst slack with
# the credit less its worst slack without it. Its registers leave the shared
# path at different points, and their smallest credit would leave the model
# up to 5 ps tight. Each port meets one buffer, so the model's slew and load
# tables move every path of a port alike.
proc worst_port_slack {port direction side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst none
  foreach path_end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set credit_ports {}
dict for {port_name clock} $divided_ports {
  set port [get_ports $port_name]
  set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  dict set credit_ports $port_name $direction
  foreach side {max min} {
    set credited($port_name,$side) [worst_port_slack $port $direction $side]
  }
  if {$credited($port_name,max) eq "none" && $credited($port_name,min) eq "none"} {
    continue
  }
  set buffers [get_pins -of_objects [get_nets $port_name]]
  if {[llength $buffers] != 1} {
    error "handoff: $port_name meets [llength $buffers] cell pins, not one buffer"
  }
}
sta::set_crpr_enabled 0
dict for {port_name direction} $credit_ports {
  foreach side {max min} {
    set uncredited($port_name,$side) [worst_port_slack [get_ports $port_name] $direction $side]
  }
}
sta::set_crpr_enabled 1
set channel [open $work_dir/$name.credit w]
dict for {port_name direction} $credit_ports {
  set credits {}
  foreach side {max min} {
    set with $credited($port_name,$side)
    set without $uncredited($port_name,$side)
    if {($with eq "none") != ($without eq "none")} {
      error "handoff: $port_name has a timed path with the shared path credit and not without it ($side)"
    }
    lappend credits [expr {$with eq "none" ? "none" : $with - $without}]
  }
  # a port without a timed path has nothing to credit
  if {$credits eq {none none}} {
    continue
  }
  if {"none" in $credits} {
    error "handoff: $port_name has a timed path on one side only"
  }
  puts $channel [list $port_name $direction {*}[lmap credit $credits {format %.4f $credit}]]
}
close $channel

source $project_dir/scripts/port_groups.tcl
write_port_slacks $work_dir/$name.block.tsv $mode $tag
