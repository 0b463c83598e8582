source [file join [file dirname [info script]] timing_session.tcl]

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc finite {value} {
  return [expr {$value ne "" && [string is double $value] && abs($value) < 1e20}]
}

# Late arrival of the active (rising) edge at a clock pin, less the edge
# time. A pin that the timer reaches only by the source's falling edge (the
# scan gate of the core root in scan_shift) is taken at its fall arrival less
# half the period, as the project's clock check does.
proc sink_arrival {pin clock} {
  set rise [get_property $pin arrival_max_rise]
  if {[finite $rise]} {
    return $rise
  }
  set fall [get_property $pin arrival_max_fall]
  if {[finite $fall]} {
    return [expr {$fall - [get_property $clock period] / 2.0}]
  }
  return ""
}

proc location {instance} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    return "- -"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::microns}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::microns}]
  return [format "%.1f %.1f" $x $y]
}

# the cell input that carries the clock, the latest where a root cell has two
proc clock_input {cell} {
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  set best ""
  set best_arrival -1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach field {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $field]
      if {[finite $value] && [llength [get_property $pin clocks]] && $value > $best_arrival} {
        set best $pin
        set best_arrival $value
      }
    }
  }
  return $best
}

# clock pins from the sink back to a port, as instance, cell, place and arrivals
proc clock_trace {sink} {
  set rows {}
  set pin $sink
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      if {$port ne ""} {
        set port_pin [sta::find_pin [get_full_name $port]]
        lappend rows [list [get_full_name $port] port "- -" [get_property $port_pin arrival_max_rise] [get_property $port_pin arrival_max_fall]]
      }
      break
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    lappend rows [list $name [get_property $cell ref_name] [location $name] \
      [get_property $driver arrival_max_rise] [get_property $driver arrival_max_fall]]
    set pin [clock_input $cell]
    if {$pin eq ""} {
      break
    }
  }
  return $rows
}

# The branch of a sink is the first root cell on its way back to the pins.
set roots {
  u_clkgen.u_cfg_gate.u_cell cfg
  u_clkgen.u_coremux.u_clk_or core
  u_clkgen.u_fab_root.u_mux fab
  u_clkgen.u_pix_root.u_mux pix
}
set branch_of_net [dict create]
proc branch {sink} {
  set pin $sink
  set seen {}
  set found direct
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set net_name [get_full_name $net]
    if {[dict exists $::branch_of_net $net_name]} {
      set found [dict get $::branch_of_net $net_name]
      break
    }
    lappend seen $net_name
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[dict exists $::roots [get_full_name $cell]]} {
      set found [dict get $::roots [get_full_name $cell]]
      break
    }
    set pin [clock_input $cell]
    if {$pin eq ""} {
      break
    }
  }
  foreach net_name $seen {
    dict set ::branch_of_net $net_name $found
  }
  return $found
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

# sinks of each clock: clock pins of registers, latches and macros, clock
# gates aside, each sink under the last clock that reaches it
set clock_order {core_a core_b core_clk cfg_clk fab_clk pix_clk scan_clk}
set clock_of_sink [dict create]
foreach name $clock_order {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    continue
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    dict set clock_of_sink [get_full_name $pin] $name
  }
}

# The FIFO macros' write clock pins (wclk) carry no check of their own in
# the macro's view, so the timer lists them as no register's clock. Every
# macro input that a clock reaches is taken here.
foreach cell [get_cells -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    foreach name $clock_order {
      if {$name in $names} {
        dict set clock_of_sink [get_full_name $pin] $name
      }
    }
  }
}

# groups: clock, root branch (direct for the clock-generation flops, which
# take a source pin without a tree) and kind (registers or macro clock pins)
set groups [dict create]
set missing 0
dict for {pin_name name} $clock_of_sink {
  set pin [get_pins $pin_name]
  set clock [get_clocks $name]
  set arrival [sink_arrival $pin $clock]
  if {$arrival eq ""} {
    puts "MISS no arrival at $pin_name ($name)"
    incr missing
    continue
  }
  set cell [get_cells -of_objects $pin]
  set kind [expr {[get_property [get_lib_cells -of_objects $cell] is_memory] == 1 ? "macros" : "registers"}]
  set where [branch $pin]
  dict lappend groups [list $name $where $kind] [list $arrival $pin_name]
}

# clock, branch, kind, sinks, min, median, max (ps), earliest and latest sink
foreach key [lsort [dict keys $groups]] {
  lassign $key name where kind
  set entries [lsort -real -index 0 [dict get $groups $key]]
  set values [lmap entry $entries {lindex $entry 0}]
  set earliest [lindex $entries 0]
  set latest [lindex $entries end]
  set sources [join [lsort [lmap source [get_property [get_clocks $name] sources] {get_full_name $source}]] ,]
  puts [format "ROW\t%s\t%s\t%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%s\t%s" $mode $corner $name $sources $where $kind \
    [llength $values] [lindex $values 0] [median $values] [lindex $values end] [lindex $earliest 1] [lindex $latest 1]]
  foreach {label entry} [list earliest $earliest latest $latest] {
    foreach row [clock_trace [lindex $entry 1]] {
      lassign $row instance master place rise fall
      set rise_text [expr {[finite $rise] ? [format %.1f $rise] : "-"}]
      set fall_text [expr {[finite $fall] ? [format %.1f $fall] : "-"}]
      puts "TRACE\t$mode\t$corner\t$name\t$where\t$kind\t$label\t[lindex $entry 1]\t$instance\t$master\t[join $place \t]\t$rise_text\t$fall_text"
    }
  }
}

# forwarded clock at its pin, from the source pin of the core clock
if {$mode ne "scan_shift"} {
  set port [sta::find_pin cfg_clk_out]
  set clock [get_clocks cfg_clk_out]
  set period [get_property $clock period]

  # The clock object gives its waveform in seconds, the properties in the
  # library's unit.
  set fall_edge [expr {[lindex [$clock waveform] 1] * $period / [$clock period]}]
  set source [dict get {perf core_a_clk low core_b_clk} $mode]
  set late_rise [get_property $port arrival_max_rise]
  set late_fall [expr {[get_property $port arrival_max_fall] - $fall_edge}]
  set early_rise [get_property $port arrival_min_rise]
  set early_fall [expr {[get_property $port arrival_min_fall] - $fall_edge}]
  set high [expr {$fall_edge + $late_fall - $late_rise}]
  puts [format "FORWARD\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $mode $corner $source \
    $period $fall_edge $early_rise $late_rise $early_fall $late_fall $high]
}

puts "clock_figures $mode $corner: [expr {$missing ? "FAIL" : "PASS"}]"
exit [expr {$missing ? 1 : 0}]
