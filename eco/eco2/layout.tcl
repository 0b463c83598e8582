source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

# The decoder's field-extraction registers sit behind small clock gates
# (ICGx1, RVT), which launch them about 63 ps after their capture registers.
# The plan, timed by eco/eco2/plan.tcl one corner a session, gives each gate
# its cell and names the scan inputs that need a delay buffer for hold.
set eco_input [setting_from_env ECO_INPUT 8_eco1]
set eco_stage [setting_from_env ECO_STAGE 9_eco2]
set plan_file $env(ECO_PLAN)
set expected_gates 15
set old_master ICGx1_ASAP7_75t_R
set delay_master BUFx2_ASAP7_75t_R
set search_rows 4

read_db $layout_dir/$eco_input.odb
source $flow_dir/setup.tcl
source $flow_dir/reports.tcl
set ::clock_tree_built 1
read_sdc $project_dir/constraints/perf.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $layout_dir/${eco_stage}_edits.rpt w]

# Slack comes from OpenROAD's extraction with the cut resistances set, run
# on the DEF as the project's own checks run it, because the layout tool's
# own extraction reads the decoder paths about 5 ps worse than sign-off.
proc time_openroad_extraction {def_file spef_file} {
  set ::env(CHECK_DEF) $def_file
  set ::env(CHECK_SPEF) $spef_file
  exec openroad -no_splash -exit -threads 2 $::project_dir/scripts/extract_rc.tcl > $spef_file.log 2>@1
  read_spef $spef_file
}
time_openroad_extraction $layout_dir/$eco_input.def $layout_dir/${eco_stage}_input.spef
write_timing_report $layout_dir/${eco_stage}_pre_timing.rpt

# the plan
set handle [open $plan_file]
set plan_lines [split [string trim [read $handle]] "\n"]
close $handle
set gates {}
set holds {}
set unbuffers {}
foreach line $plan_lines {
  switch -- [lindex $line 0] {
    gate {lappend gates [lrange $line 1 end]}
    hold {lappend holds [lrange $line 1 end]}
    unbuffer {lappend unbuffers [lrange $line 1 end]}
    default {error "eco: plan line not understood: $line"}
  }
}
puts $report "clock gates in the plan: [llength $gates], scan inputs to buffer: [llength $holds]"
if {[llength $gates] != $expected_gates} {
  error "eco: the plan has [llength $gates] clock gates, not $expected_gates"
}

# The two flavors must have the same outline and pins, so that a swap
# leaves every wire as it is.
proc same_geometry {first second} {
  if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} {
    return 0
  }
  foreach mterm [$first getMTerms] {
    set other [$second findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set other_boxes {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend other_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $boxes] ne [lsort $other_boxes]} {
      return 0
    }
  }
  return 1
}

set old [$db findMaster $old_master]
global_route -start_incremental

# fillers by row, to find free sites
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lassign [$inst getLocation] x y
    dict lappend fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}

# fillers that cover the run from start to end in one row, or nothing
proc fillers_over {row_y start end} {
  set covered {}
  set reach $start
  foreach filler [lsort -integer -index 0 [dict get $::fill_by_row $row_y]] {
    lassign $filler x1 x2 inst
    if {$x2 <= $start || $x1 >= $end} {
      continue
    }
    if {$x1 > $reach} {
      return {}
    }
    lappend covered $filler
    set reach $x2
  }
  if {$reach < $end} {
    return {}
  }
  return $covered
}

proc take_fillers {row_y fillers} {
  set remaining {}
  foreach filler [dict get $::fill_by_row $row_y] {
    if {$filler ni $fillers} {
      lappend remaining $filler
    }
  }
  dict set ::fill_by_row $row_y $remaining
  foreach filler $fillers {
    odb::dbInst_destroy [lindex $filler 2]
  }
  return [llength $fillers]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Each gate takes its cell. A cell of the same outline and pins leaves
# every wire as it is; a wider one grows into the free site on its right,
# or on its left, which moves the gate by that site.
set touched {}
set resized {}
set moved {}
set taken 0
foreach entry $gates {
  lassign $entry name master_name side before after
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old_master} {
    error "eco: $name is [[$inst getMaster] getName], not $old_master"
  }
  set gclk [$inst findITerm GCLK]
  set loads 0
  foreach iterm [[$gclk getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1} {
    error "eco: $name drives $loads pins, not one buffer"
  }
  set master [$db findMaster $master_name]
  lassign [$inst getLocation] x y
  set extra [expr {[$master getWidth] - [$old getWidth]}]
  switch -- $side {
    in_place {
      if {![same_geometry $old $master]} {
        error "eco: $old_master and $master_name differ in outline or pins"
      }
      $inst swapMaster $master
    }
    right {
      set fillers [fillers_over $y [expr {$x + [$old getWidth]}] [expr {$x + [$old getWidth] + $extra}]]
      if {![llength $fillers]} {
        error "eco: no free site to the right of $name"
      }
      incr taken [take_fillers $y $fillers]
      $inst swapMaster $master
      lappend touched [[$inst findITerm GCLK] getNet]
    }
    left {
      set fillers [fillers_over $y [expr {$x - $extra}] $x]
      if {![llength $fillers]} {
        error "eco: no free site to the left of $name"
      }
      incr taken [take_fillers $y $fillers]
      $inst swapMaster $master
      $inst setLocation [expr {$x - $extra}] $y
      lappend moved $inst
      lappend touched {*}[signal_nets $inst]
    }
    default {
      error "eco: side $side of $name not understood"
    }
  }
  lappend resized $inst
  puts $report [format "%s: %s, %s, worst launch %.1f ps at SS before, %.1f ps planned" $name $master_name $side $before $after]
}

# proc from ECO 1: nearest run of fillers around a load, as wide as the cell
proc distance {x1 y1 x2 y2} {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc free_place {x y width} {
  set best {}
  set best_cost -1
  dict for {row_y fillers} $::fill_by_row {
    if {abs($row_y - $y) > $::search_rows * 270} {
      continue
    }
    set fillers [lsort -integer -index 0 $fillers]
    set count [llength $fillers]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $fillers $first 0]
      set end [lindex $fillers $first 1]
      set last $first
      while {$end - $start < $width && $last + 1 < $count && [lindex $fillers [expr {$last + 1}] 0] == $end} {
        incr last
        set end [lindex $fillers $last 1]
      }
      if {$end - $start < $width} {
        continue
      }
      set cost [distance [expr {$start + $width / 2}] [expr {$row_y + 135}] $x $y]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best [list $start $row_y [lrange $fillers $first $last]]
        set best_cost $cost
      }
    }
  }
  return $best
}

proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "eco: no row at $y"
}

# The earlier launch costs hold on the paths that leave the sped-up
# registers. A scan input under the hold limit at FF gets a delay buffer in
# front of it; a data input there stops the script.
set added {}
set delay [$db findMaster $delay_master]
foreach entry $holds {
  lassign $entry pin_name slack
  if {![regexp {^(.*)/SI$} $pin_name -> register_name]} {
    error "eco: $pin_name is not a scan input"
  }
  set register [$block findInst $register_name]
  if {$register eq "NULL"} {
    set register [$block findInst [string map {[ \\[ ] \\]} $register_name]]
  }
  if {$register eq "NULL"} {
    error "eco: no register $register_name"
  }
  set si [$register findITerm SI]
  set si_net [$si getNet]
  set box [$si getBBox]
  set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [free_place $load_x $load_y [$delay getWidth]] place_x place_y fillers
  if {$place_x eq ""} {
    error "eco: no free sites near $pin_name"
  }
  incr taken [take_fillers $place_y $fillers]
  set index [llength $added]
  set inst [odb::dbInst_create $block $delay eco2_hold_$index]
  $inst setOrient [row_orient $place_y]
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block eco2_hold_${index}_scan]
  $si disconnect
  [$inst findITerm A] connect $si_net
  [$inst findITerm Y] connect $new_net
  $si connect $new_net
  lappend added $inst
  lappend touched $si_net $new_net
  puts $report [format "%s: hold %.1f ps at FF planned, %s eco2_hold_%d at (%.3f, %.3f) um" \
    $pin_name $slack $delay_master $index [expr {$place_x / 1000.0}] [expr {$place_y / 1000.0}]]
}
# A scan-only clock buffer goes: its load takes the buffer's input net.
set removed {}
foreach entry $unbuffers {
  lassign $entry buffer_name pin_name
  set buffer [$block findInst $buffer_name]
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco: $buffer_name is not a buffer"
  }
  lassign [split $pin_name /] load_name load_pin
  set load [[$block findInst $load_name] findITerm $load_pin]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  if {[$load getNet] ne $output_net || [llength [$output_net getITerms]] != 2} {
    error "eco: $buffer_name does not drive $pin_name alone"
  }
  $load disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  $load connect $input_net
  lappend removed $buffer_name
  lappend touched $input_net
  puts $report "$buffer_name removed, $pin_name on [$input_net getName]"
}
global_connect

# Wires of the touched nets go, and the global router lays new guides for
# them. The detailed router moves the wires of neighbouring nets when it
# meets them, so the touched nets are routed in a scratch
# session in which every other net is held as special wiring
# (eco/eco2/route_held.py), and their wiring is spliced into this
# session's DEF (scripts/def_splice.py). The database, netlist and reports
# come from the spliced DEF in a session of their own (eco/eco2/finish.tcl).
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

puts $report "cells resized: [llength $resized]"
puts $report "cells moved: [llength $moved] ([join [lmap inst $moved {$inst getName}] {, }])"
puts $report "cells added: [llength $added]"
puts $report "cells removed: [llength $removed] ([join $removed {, }])"
puts $report "fillers taken: $taken"
puts $report "nets rerouted: [llength $touched] ([join [lmap net $touched {$net getName}] {, }])"
close $report

set edited_def $layout_dir/${eco_stage}_edited.def
set nets_file $layout_dir/${eco_stage}_nets.txt
write_def $edited_def
# The incremental global route destroys the wires of other nets whose guides
# it changes, so it runs after the edited DEF is written, for the guides only.
global_route -end_incremental
set guide_file $layout_dir/${eco_stage}.guide
write_guides $guide_file
set handle [open $nets_file w]
foreach net $touched {
  puts $handle [$net getName]
}
close $handle

set ::env(HELD_DEF_IN) $edited_def
set ::env(HELD_NETS) $nets_file
set ::env(HELD_DEF_OUT) $layout_dir/${eco_stage}_routed.def
set ::env(HELD_DRC) $layout_dir/${eco_stage}_drc.rpt
set ::env(HELD_ANTENNA) $layout_dir/${eco_stage}_antenna.rpt
set ::env(HELD_THREADS) $thread_count
set ::env(HELD_GUIDES) $guide_file
exec openroad -python -no_splash -exit $project_dir/eco/eco2/route_held.py > $layout_dir/${eco_stage}_route.log 2>@1
exec python3 $project_dir/scripts/def_splice.py $edited_def $layout_dir/${eco_stage}_routed.def $nets_file \
  -o $layout_dir/${eco_stage}.def >@ stdout 2>@1
puts [read [open $layout_dir/${eco_stage}_edits.rpt]]
