source [file join [file dirname [file normalize [info script]]] .. .. scripts timing_session.tcl]

# The plan of ECO 2, timed one corner a session on OpenROAD's extraction of
# the release 1.2 layout. The slow session picks the clock gates and their
# cells; the fast session applies them and lists the scan inputs whose hold
# falls under the limit.
set plan_file $env(ECO_PLAN)
set launch_limit 50.0
# A gate whose registers still launch under the drive limit after the swap
# takes the wider ICGx2 SLVT, which moves it by a site. The limit is the
# setup goal: a moved gate reroutes its clock leaf net and its enable net,
# and with every neighbouring net's wiring held, as the routed-net goal
# asks, those detours cost the core clock about 7 ps at the layout session
# (run record ECO 2, section Run E3), more than the wider gate gives.
set drive_limit 40.0
set hold_limit 13.0
set expected_gates 15
set old_master ICGx1_ASAP7_75t_R
set swap_master ICGx1_ASAP7_75t_SL
set drive_master ICGx2_ASAP7_75t_SL
set fab_scan_pin u_clkgen.u_fab_root.u_mux/A1
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# registers behind a clock gate, through its buffers
proc gate_registers {gate_name} {
  set registers {}
  set nets [get_nets -of_objects [get_pins $gate_name/GCLK]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin is_register_clock]} {
        lappend registers $cell
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend next [get_nets -of_objects $output]
      }
    }
    set nets $next
  }
  return $registers
}

proc launch_slack {registers} {
  set paths [find_timing_paths -path_delay max -from $registers -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# a free site of the given width on either side of an instance
proc free_side {inst_name extra} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set right_end [expr {$x + $width + $extra}]
  set left_start [expr {$x - $extra}]
  set right_free 0
  set left_free 0
  foreach other [$block getInsts] {
    lassign [$other getLocation] other_x other_y
    if {$other_y != $y || [[$other getMaster] getName] ni $::fill_masters} {
      continue
    }
    set other_end [expr {$other_x + [[$other getMaster] getWidth]}]
    if {$other_x <= $x + $width && $other_end >= $right_end} {
      set right_free 1
    }
    if {$other_x <= $left_start && $other_end >= $x} {
      set left_free 1
    }
  }
  if {$right_free} {
    return right
  }
  if {$left_free} {
    return left
  }
  return ""
}

if {$corner eq "slow"} {
  set gates {}
  foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    set name [get_full_name $cell]
    if {[string match u_clkgen.* $name]} {
      continue
    }
    set registers [gate_registers $name]
    if {[llength $registers] == 0} {
      continue
    }
    set slack [launch_slack $registers]
    if {$slack < $launch_limit} {
      lappend gates [list $name $slack $registers]
    }
  }
  if {[llength $gates] != $expected_gates} {
    puts "ERROR [llength $gates] clock gates under $launch_limit ps, the plan has $expected_gates"
    exit 1
  }
  foreach entry $gates {
    lassign $entry name slack registers
    if {[get_property [get_cells $name] ref_name] ne $old_master} {
      puts "ERROR $name is not $old_master"
      exit 1
    }
    replace_cell [get_cells $name] $swap_master
  }
  set handle [open $plan_file w]
  set extra [expr {[[[ord::get_db] findMaster $drive_master] getWidth] - [[[ord::get_db] findMaster $swap_master] getWidth]}]
  foreach entry [lsort -real -index 1 $gates] {
    lassign $entry name before registers
    set slack [launch_slack $registers]
    set master $swap_master
    set side in_place
    if {$slack < $drive_limit} {
      set side [free_side $name $extra]
      if {$side eq ""} {
        puts "ERROR no free site next to $name"
        exit 1
      }
      set master $drive_master
      replace_cell [get_cells $name] $master
    }
    set after [launch_slack $registers]
    puts $handle [format "gate %s %s %s %.1f %.1f" $name $master $side $before $after]
    puts [format "plan: %s %s %s, worst launch %.1f ps, %.1f ps after" $name $master $side $before $after]
  }

  # The fab branch ends latest in scan shift, so its scan-only buffer in
  # front of the fab root mux goes, which the clock check measured first.
  set scan_pin [get_pins $fab_scan_pin]
  set driver [get_pins -of_objects [get_nets -of_objects $scan_pin] -filter "direction == output"]
  set buffer [get_cells -of_objects $driver]
  set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  if {![string match BUF* [get_property $buffer ref_name]] || [llength $loads] != 1} {
    puts "ERROR the scan input of the fab root mux is not fed by a buffer of its own"
    exit 1
  }
  puts $handle "unbuffer [get_full_name $buffer] $fab_scan_pin"
  puts "plan: [get_full_name $buffer] ([get_property $buffer ref_name]) goes, $fab_scan_pin takes its input net"
  close $handle
  exit 0
}

# fast corner: the plan's cells, then hold from their registers
set handle [open $plan_file]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set registers {}
foreach line $lines {
  if {[lindex $line 0] ne "gate"} {
    continue
  }
  lassign $line kind name master side
  replace_cell [get_cells $name] $master
  lappend registers {*}[gate_registers $name]
}
set handle [open $plan_file a]
foreach path [find_timing_paths -path_delay min -from $registers -slack_max $hold_limit \
    -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  if {[get_property $pin lib_pin_name] ne "SI"} {
    puts [format "ERROR hold at %s is %.1f ps on a data input" [get_full_name $pin] $slack]
    exit 1
  }
  puts $handle [format "hold %s %.1f" [get_full_name $pin] $slack]
  puts [format "plan: delay buffer at %s, hold %.1f ps at FF" [get_full_name $pin] $slack]
}
close $handle
exit 0
