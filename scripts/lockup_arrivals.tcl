# Rising-edge clock arrival of each scan lockup latch and of the earliest
# scan flop outside the clock generation, in one corner's session of
# scan_shift (the slow one, where the project's scan_clk skew key counts),
# for the shift round's lockup step (flow/lockup_clocks.tcl). Arrivals are
# late ones, in ps.
source [file join [file dirname [file normalize [info script]]] timing_session.tcl]
set out_file $env(TIMING_OUT)

proc rise_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    return ""
  }
  return $arrival
}

set earliest ""
set earliest_name ""
set flops 0
foreach pin [all_registers -rise_clock [get_clocks scan_clk] -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_clkgen.* $name] || [get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  incr flops
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
    set earliest_name $name
  }
}
if {$earliest eq "" || $flops < 1000} {
  puts "ERROR only $flops scan flops with a rise arrival of scan_clk"
  exit 1
}

set lines [list [format "earliest %.3f %s %d" $earliest $earliest_name $flops]]
set lockups 0
foreach cell [get_cells scan_lockup_*] {
  set name [get_full_name $cell]
  set arrival [rise_arrival [get_pins $name/CLK]]
  if {$arrival eq ""} {
    set arrival none
  } else {
    set arrival [format %.3f $arrival]
  }
  lappend lines "lockup $name $arrival"
  incr lockups
}
if {!$lockups} {
  puts "ERROR no scan lockup latch found"
  exit 1
}
set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
puts "lockup arrivals: $lockups lockups, earliest of $flops scan flops [format %.1f $earliest] ps at $earliest_name"
