source [file join [file dirname [info script]] timing_session.tcl]

proc finite {value} {
  return [expr {$value ne "" && [string is double $value] && abs($value) < 1e20}]
}

proc arrivals {pin} {
  set values {}
  foreach field {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $field]
    lappend values [expr {[finite $value] ? [format %.2f $value] : "-"}]
  }
  return $values
}

# The mux output is wherever the constraints put core_clk, so a change of
# the mux gate or of the query that finds it is followed here.
set core_clock [get_clocks -quiet core_clk]
if {$core_clock eq ""} {
  puts "ERROR no clock core_clk in $mode"
  exit 1
}
set sources [get_property $core_clock sources]
if {[llength $sources] != 1} {
  puts "ERROR core_clk has [llength $sources] source pins"
  exit 1
}
set root [lindex $sources 0]
set root_name [get_full_name $root]
set root_clocks [lmap clock [get_property $root clocks] {get_name $clock}]
if {$root_clocks ne "core_clk"} {
  puts "ERROR clocks at $root_name are {$root_clocks}, not core_clk alone"
  exit 1
}

# The clock that reaches the inputs of the gate driving the root is the one
# that case analysis leaves live in this mode (core_a in perf, core_b in low).
set driver [get_cells -of_objects $root]
set source_names {}
foreach pin [get_pins -of_objects $driver -filter "direction == input"] {
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {$name ni $source_names} {
      lappend source_names $name
    }
  }
}
if {[llength $source_names] != 1} {
  puts "ERROR inputs of [get_full_name $driver] carry {$source_names}, not one source clock"
  exit 1
}
set source_clock [get_clocks $source_names]

# The clock objects give waveforms in seconds, the properties in the
# library's unit (ps).
set period [get_property $source_clock period]
set scale [expr {$period / [$source_clock period]}]
lassign [lmap edge [$source_clock waveform] {expr {$edge * $scale}}] rise_edge fall_edge
lassign [lmap edge [$core_clock waveform] {expr {$edge * $scale}}] root_rise_edge root_fall_edge
if {abs([get_property $core_clock period] - $period) > 0.01 || abs($root_rise_edge - $rise_edge) > 0.01 \
      || abs($root_fall_edge - $fall_edge) > 0.01} {
  puts "ERROR core_clk's waveform differs from that of $source_names"
  exit 1
}

# clock path from the source pin to the root, latest stage first
set pin $root
for {set depth 0} {$depth < 20} {incr depth} {
  if {[$pin is_top_level_port]} {
    puts "TRACE\t[get_full_name $pin]\tport\t[join [arrivals $pin] \t]"
    break
  }
  set cell [get_cells -of_objects $pin]
  puts "TRACE\t[get_full_name $pin]\t[get_property $cell ref_name]\t[join [arrivals $pin] \t]"
  set next ""
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $input clocks]]} {
      set next $input
      break
    }
  }
  if {$next eq ""} {
    break
  }
  set net [get_nets -quiet -of_objects $next]
  if {$net eq ""} {
    break
  }
  puts "TRACE\t[get_full_name $next]\tinput\t[join [arrivals $next] \t]"
  set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$pin eq ""} {
    set pin [sta::find_pin [get_full_name [get_ports -of_objects $net]]]
  }
}

# Arrivals at the root are absolute times. Each is given here less the
# edge of the source that launches it.
lassign [arrivals $root] late_rise late_fall early_rise early_fall
if {"-" in [list $late_rise $late_fall $early_rise $early_fall]} {
  puts "ERROR arrival missing at $root_name: $late_rise $late_fall $early_rise $early_fall"
  exit 1
}
puts [format "ARRIVAL\t%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $mode $tag $root_name \
  [get_property $driver ref_name] $source_names $period $rise_edge $fall_edge \
  [expr {$late_rise - $rise_edge}] [expr {$late_fall - $fall_edge}] \
  [expr {$early_rise - $rise_edge}] [expr {$early_fall - $fall_edge}]]
puts "mux_phase $mode $corner: done"
