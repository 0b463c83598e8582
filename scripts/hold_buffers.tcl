set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $env(FLOW_HOME)/platforms/asap7
set corner $env(HOLD_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set check [dict get {slow max fast min} $corner]
set group [expr {[info exists env(HOLD_GROUP)] ? $env(HOLD_GROUP) : ""}]
set started [clock milliseconds]
set out [open $env(HOLD_OUT).tmp w]

proc emit {args} {
  puts $::out [join $args "\t"]
}

proc seconds {} {
  return [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc stop {text} {
  puts "ERROR $text"
  exit 1
}

# One corner a session, as in the project's timing sessions. The sequential
# views are derived copies whose clock gates have no condition on the GCLK
# fall arc. With the kit's views a gate with its enable held at 1 passes no
# rising edge, and the core registers would have no hold check in shift.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
foreach vt {RVT LVT SLVT} {
  foreach library {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_$tag] $library]
  }
  read_liberty $env(HOLD_VIEWS)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
read_def $env(HOLD_DEF)

read_spef $env(HOLD_SPEF)
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "parasitic annotation report not read"
}
puts "NOTE $unannotated drivers without parasitics"

set ::clock_tree_built 1
set mode [expr {[info exists env(HOLD_MODE)] ? $env(HOLD_MODE) : "scan_shift"}]
read_sdc $project_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]
suppress_message STA 1010
emit SESSION $corner $check [expr {$group eq "" ? "now" : $group}]
emit TIME load [seconds]

# buffers of the round
set round {}
set chan [open $env(HOLD_ROUND)]
foreach line [split [read $chan] \n] {
  if {[llength $line] >= 2} {
    lappend round [lindex $line 0]
  }
}
close $chan
if {[llength $round] == 0} {
  stop "no buffers listed in $env(HOLD_ROUND)"
}
foreach name $round {
  set cell [sta::find_instance $name]
  if {$cell eq "NULL" || ![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    stop "$name is not a buffer of the database"
  }
}
set in_round [dict create]
foreach name $round {
  dict set in_round $name 1
}

proc is_hold_buffer {cell} {
  return [expr {[string match hold* [get_full_name $cell]] && [get_property [get_lib_cells -of_objects $cell] is_buffer]}]
}

proc output_pin {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

proc input_pin {cell} {
  return [get_pins -of_objects $cell -filter "direction == input"]
}

# The timer finds no net on a top-level port's pin, so the net of every
# port that drives a buffer is noted by name as the driver is found.
set port_nets [dict create]

proc net_of {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::port_nets $name]} {
    return [get_nets [dict get $::port_nets $name]]
  }
  return [get_nets -quiet -of_objects $pin]
}

# Pins are found by their exact name. A pattern search walks every
# instance of the layout on each call.
proc pin_named {name} {
  if {[dict exists $::port_nets $name]} {
    return [sta::get_port_pin [get_ports $name]]
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    stop "no pin $name"
  }
  return $pin
}

proc loads {pin} {
  set net [net_of $pin]
  if {$net eq ""} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc driver {pin {ports 0}} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set source [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$source eq "" && $ports} {
    set port [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $port] == 1} {
      dict set ::port_nets [get_full_name $port] [get_full_name $net]
      set source [sta::get_port_pin $port]
    }
  }
  return $source
}

# The repair names its buffers hold<n>, so a chain is followed through the
# buffers of every repair, later rounds included.
proc chain_sinks {cell} {
  set sinks {}
  foreach load [loads [output_pin $cell]] {
    set next [get_cells -of_objects $load]
    if {[is_hold_buffer $next]} {
      lappend sinks {*}[chain_sinks $next]
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

proc finite {value} {
  return [expr {$value ne "" && [string is double $value] && abs($value) < 1e20}]
}

proc slack {pin} {
  set value [get_property $pin slack_$::check]
  return [expr {[finite $value] ? [format %.2f $value] : "-"}]
}

# clock network

# A clock pin's branch is the list of cells that are neither buffers nor
# inverters on its way back to the clock port, nearest the port first. The
# first is the root cell of the branch, the others are the gates below it.
set cells_above [dict create]
proc branch {clock_pin} {
  set pin $clock_pin
  set visited {}
  set cells {}
  set above {}
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set name [get_full_name $net]
    if {[dict exists $::cells_above $name]} {
      set above [dict get $::cells_above $name]
      break
    }
    lappend visited [list $name [llength $cells]]
    set source [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$source eq ""} {
      break
    }
    set cell [get_cells -of_objects $source]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      set cells [linsert $cells 0 [get_full_name $cell]]
    }
    set pin [clock_pin $cell]
    if {$pin eq ""} {
      break
    }
  }
  set chain [concat $above $cells]
  foreach entry $visited {
    lassign $entry name count
    dict set ::cells_above $name [lrange $chain 0 end-$count]
  }
  return $chain
}

proc branch_fields {clock_pin} {
  set chain [branch $clock_pin]
  set root [lindex $chain 0]
  set gates [join [lrange $chain 1 end] ","]
  return [list [expr {$root eq "" ? "-" : $root}] [expr {$gates eq "" ? "-" : $gates}]]
}

proc leaf {clock_pin} {
  set source [driver $clock_pin]
  return [expr {$source eq "" ? "-" : [get_full_name [get_cells -of_objects $source]]}]
}

proc clock_pin {cell} {
  foreach pin [input_pin $cell] {
    if {[llength [get_property $pin clocks]]} {
      return $pin
    }
  }
  return ""
}

set latches [dict create]
foreach cell [all_registers -level_sensitive -cells] {
  dict set latches [get_full_name $cell] 1
}

if {$group eq ""} {
  # buffers and the endpoints behind them
  set endpoints [dict create]
  foreach name $round {
    set cell [get_cells $name]
    set lib_cell [get_lib_cells -of_objects $cell]
    set ends {}
    foreach sink [chain_sinks $cell] {
      foreach end [get_fanout -from $sink -endpoints_only -flat -trace_arcs enabled] {
        lappend ends [get_full_name $end]
      }
    }
    set ends [lsort -unique $ends]
    foreach end $ends {
      dict set endpoints $end 1
    }
    emit BUFFER $name [get_name $lib_cell] [get_property $lib_cell area] [join $ends " "]
  }
  emit TIME buffers [seconds]

  # leakage
  sta::redirect_string_begin
  report_power -instances [get_cells $round] -digits 6
  set report [sta::redirect_string_end]
  set read 0
  foreach line [split $report \n] {
    if {[llength $line] == 5 && [dict exists $in_round [lindex $line 4]] && [string is double [lindex $line 2]]} {
      emit LEAKAGE [lindex $line 4] [lindex $line 2]
      incr read
    }
  }
  if {$read != [llength $round]} {
    stop "leakage read for $read of [llength $round] buffers"
  }

  # Each endpoint by its worst path. The delay of the round's buffers runs
  # from the input of the first buffer of a run to the output of the last.
  # The path is read before any clock query, because such a query frees it
  # and a later read crashes the timer.
  dict for {name _} $endpoints {
    set end [get_pins $name]
    set kind [get_property $end lib_pin_name]
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $end]] is_memory]} {
      set kind "SRAM [regsub {\[\d+\]$} $kind {}]"
    }
    set paths [find_timing_paths -to $end -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      emit ENDPOINT $name $kind [slack $end] - - - - - - - - 0 0
      continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set points {}
    foreach point [get_property $path points] {
      lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }

    set latch 0
    set added 0.0
    set count 0
    set run_start ""
    set previous ""
    foreach point $points {
      lassign $point pin_name arrival
      set pin [get_pins -quiet $pin_name]
      set cell [expr {$pin eq "" ? "" : [get_full_name [get_cells -of_objects $pin]]}]
      if {[dict exists $latches $cell]} {
        set latch 1
      }
      if {[dict exists $in_round $cell]} {
        if {[get_property $pin direction] eq "input"} {
          incr count
          if {$run_start eq ""} {
            set run_start $arrival
          }
        } else {
          set previous $arrival
        }
      } elseif {$run_start ne "" && $previous ne ""} {
        set added [expr {$added + $previous - $run_start}]
        set run_start ""
        set previous ""
      }
    }

    set start_pin [get_pins -quiet $start]
    set launch_pin [expr {$start_pin eq "" ? "" : [clock_pin [get_cells -of_objects $start_pin]]}]
    set capture_pin [clock_pin [get_cells -of_objects $end]]
    set launch [expr {$launch_pin eq "" ? {- - -} : [list [leaf $launch_pin] {*}[branch_fields $launch_pin]]}]
    set capture [expr {$capture_pin eq "" ? {- - -} : [list [leaf $capture_pin] {*}[branch_fields $capture_pin]]}]
    emit ENDPOINT $name $kind [slack $end] $start {*}$launch {*}$capture $latch $count [format %.2f $added]
  }
  emit TIME endpoints [seconds]

  # branch roots
  foreach root [lsort -unique [lmap chain [dict values $cells_above] {lindex $chain 0}]] {
    if {$root ne ""} {
      emit ROOT $root [get_property [get_cells $root] ref_name]
    }
  }
  # hold buffers of every repair
  set hold_cells 0
  foreach cell [get_cells hold*] {
    incr hold_cells [is_hold_buffer $cell]
  }
  emit HOLD_CELLS $hold_cells
  emit WORST [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $check]]]
  emit TIME total [seconds]
  close $out
  file rename -force $env(HOLD_OUT).tmp $env(HOLD_OUT)
  puts "hold_buffers $corner now: done in [seconds] s"
  exit 0
}

# scratch session without one group
set members {}
set endpoints {}
set chan [open $env(HOLD_GROUPS)]
foreach line [split [read $chan] \n] {
  lassign $line kind name of
  if {$kind eq "buffer" && $of eq $group} {
    lappend members $name
  } elseif {$kind eq "endpoint"} {
    lappend endpoints [list $name $of]
  }
}
close $chan

# An empty list would make remove_buffers take every buffer of the design,
# the clock tree's included, so the session stops first.
if {[llength $members] == 0} {
  stop "group $group has no buffers"
}
set removing [dict create]
foreach name $members {
  if {![dict exists $in_round $name]} {
    stop "$name of group $group is not a buffer of the round"
  }
  dict set removing $name 1
}

# A run of removed buffers joins its driver's net with the nets behind it.
# The joined net keeps their extracted wire: its pi model takes the sum of
# their capacitance less the removed input pins, and each load the Elmore
# delays on its way plus the driver net's pi resistance times the capacitance
# added behind it.
set rise_falls {rise fall}
set min_maxes {min max}
proc pi_of {source} {
  set model [dict create]
  foreach rf $::rise_falls {
    foreach mm $::min_maxes {
      set values [sta::find_pi_elmore $source $rf $mm]
      if {[llength $values] != 3} {
        stop "no pi model at [get_full_name $source]"
      }
      dict set model $rf $mm $values
    }
  }
  return $model
}

proc elmore_of {source load} {
  set delays [dict create]
  foreach rf $::rise_falls {
    foreach mm $::min_maxes {
      set value [sta::find_elmore $source $load $rf $mm]
      dict set delays $rf $mm [expr {$value eq "" ? 0.0 : $value}]
    }
  }
  return $delays
}

proc input_cap {cell} {
  set port [get_lib_pins -of_objects [get_lib_cells -of_objects $cell] -filter "direction == input"]
  return [expr {[get_property $port capacitance] * 1e-15}]
}

# capacitance behind a removed buffer and delays to the loads that stay
proc joined {cell base} {
  set source [output_pin $cell]
  set model [pi_of $source]
  set added [dict create]
  set reached [dict create]
  foreach rf $::rise_falls {
    foreach mm $::min_maxes {
      lassign [dict get $model $rf $mm] c2 rpi c1
      dict set added $rf $mm [expr {$c2 + $c1}]
    }
  }
  foreach load [loads $source] {
    set next [get_cells -of_objects $load]
    set delays [elmore_of $source $load]
    set total [dict create]
    foreach rf $::rise_falls {
      foreach mm $::min_maxes {
        dict set total $rf $mm [expr {[dict get $base $rf $mm] + [dict get $delays $rf $mm]}]
      }
    }
    if {[dict exists $::removing [get_full_name $next]]} {
      lassign [joined $next $total] more further
      set capacitance [input_cap $next]
      foreach rf $::rise_falls {
        foreach mm $::min_maxes {
          dict set added $rf $mm [expr {[dict get $added $rf $mm] - $capacitance + [dict get $more $rf $mm]}]
        }
      }
      set reached [dict merge $reached $further]
    } else {
      dict set reached [get_full_name $load] $total
    }
  }
  return [list $added $reached]
}

# The timer reduces the extracted nets to pi models only as it times them.
emit BEFORE [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $check]]]
set plans {}
foreach name $members {
  set cell [sta::find_instance $name]
  set source [driver [input_pin $cell] 1]
  if {$source eq ""} {
    stop "$name has no driver"
  }
  if {![dict exists $port_nets [get_full_name $source]]
      && [dict exists $removing [get_full_name [get_cells -quiet -of_objects $source]]]} {
    continue
  }
  lappend plans [get_full_name $source]
}
set estimates [dict create]
foreach source_name [lsort -unique $plans] {
  set source [pin_named $source_name]
  set model [pi_of $source]
  set capacitance [dict create]
  set reached [dict create]
  foreach rf $rise_falls {
    foreach mm $min_maxes {
      lassign [dict get $model $rf $mm] c2 rpi c1
      dict set capacitance $rf $mm [expr {$c2 + $c1}]
    }
  }
  foreach load [loads $source] {
    set cell [get_cells -of_objects $load]
    set delays [elmore_of $source $load]
    if {[dict exists $removing [get_full_name $cell]]} {
      lassign [joined $cell $delays] added further
      set pin_cap [input_cap $cell]
      foreach rf $rise_falls {
        foreach mm $min_maxes {
          set rpi [lindex [dict get $model $rf $mm] 1]
          set extra [expr {[dict get $added $rf $mm] - $pin_cap}]
          dict set capacitance $rf $mm [expr {[dict get $capacitance $rf $mm] + $extra}]
          dict for {load_name total} $further {
            dict set further $load_name $rf $mm [expr {[dict get $total $rf $mm] + $rpi * $extra}]
          }
        }
      }
      set reached [dict merge $reached $further]
    } else {
      dict set reached [get_full_name $load] $delays
    }
  }
  dict set estimates $source_name [list $model $capacitance $reached]
}
emit TIME parasitics [seconds]

# The command takes the names as separate arguments. Given one list it
# matches no cell and falls back to every buffer.
set before [llength [get_cells *]]
if {[llength [get_cells $members]] != [llength $members]} {
  stop "group $group names cells that are not in the database"
}
remove_buffers {*}$members
set after [llength [get_cells *]]
foreach name $members {
  if {[sta::find_instance $name] ne "NULL"} {
    stop "$name was not removed"
  }
}
if {$before - $after != [llength $members]} {
  stop "removing [llength $members] buffers took [expr {$before - $after}] cells"
}
emit REMOVED [llength $members] $before $after

dict for {source_name estimate} $estimates {
  lassign $estimate model capacitance reached
  set source [pin_named $source_name]
  set now [lmap pin [loads $source] {get_full_name $pin}]
  if {[lsort $now] ne [lsort [dict keys $reached]]} {
    stop "loads of $source_name after the removal are not the ones expected"
  }
  foreach rf $rise_falls {
    foreach mm $min_maxes {
      lassign [dict get $model $rf $mm] c2 rpi c1
      set c1 [expr {[dict get $capacitance $rf $mm] - $c2}]
      sta::set_pi_model_cmd $source $rf $mm $c2 $rpi $c1
      dict for {load_name total} $reached {
        sta::set_elmore_cmd $source [pin_named $load_name] $rf $mm [dict get $total $rf $mm]
      }
    }
  }
}
emit JOINED [dict size $estimates]

foreach entry $endpoints {
  lassign $entry name of
  emit SLACK $name $of [slack [pin_named $name]]
}
emit WORST [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $check]]]
emit TIME total [seconds]
close $out
file rename -force $env(HOLD_OUT).tmp $env(HOLD_OUT)
puts "hold_buffers $corner $group: done in [seconds] s"
