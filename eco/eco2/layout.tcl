source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

# The decoder's field-extraction registers sit behind small clock gates
# (ICGx1, RVT), which launch them about 63 ps after their capture registers.
# Each gate whose registers launch a setup path under the launch limit gets
# the same footprint in SLVT. A gate still under the drive limit after that
# gets the x2 drive on a free site that adjoins it.
set eco_input [setting_from_env ECO_INPUT 8_eco1]
set eco_stage [setting_from_env ECO_STAGE 9_eco2]
set launch_limit 50.0
set drive_limit 45.0
set hold_limit 13.0
set expected_gates 15
set old_master ICGx1_ASAP7_75t_R
set swap_master ICGx1_ASAP7_75t_SL
set drive_master ICGx2_ASAP7_75t_SL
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

# slack from OpenROAD's extraction, with the cut resistances that setup.tcl
# takes from the platform, as the project's own checks extract
if {[[[$db getTech] findLayer V1] getResistance] <= 0} {
  error "eco: the cut layers have no resistance"
}
time_extracted $layout_dir/${eco_stage}.spef
write_timing_report $layout_dir/${eco_stage}_pre_timing.rpt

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
  set paths [find_timing_paths -path_delay max -corner slow -from $registers -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc hold_ends {registers limit} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner fast -from $registers -slack_max $limit \
      -group_path_count 100 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $ends
}

# gates found from the slack of their registers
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
set gates [lsort -real -index 1 $gates]
puts $report "clock gates whose registers launch a setup path under $launch_limit ps at SS: [llength $gates]"
if {[llength $gates] != $expected_gates} {
  error "eco: [llength $gates] clock gates under $launch_limit ps, the plan has $expected_gates"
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
set swap [$db findMaster $swap_master]
set drive [$db findMaster $drive_master]
if {![same_geometry $old $swap]} {
  error "eco: $old_master and $swap_master differ in outline or pins"
}

global_route -start_incremental

# Vt swap of every gate
foreach entry $gates {
  lassign $entry name slack registers
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $old_master} {
    error "eco: $name is [[$inst getMaster] getName], not $old_master"
  }
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"]
  if {[llength $loads] != 1} {
    error "eco: $name drives [llength $loads] pins, not one buffer"
  }
  $inst swapMaster $swap
}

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

# the x2 drive where the swap is not enough, growing into a free site on
# the right, else on the left, which moves the gate by that site
set touched {}
set resized {}
set moved {}
set taken 0
set extra [expr {[$drive getWidth] - [$swap getWidth]}]
foreach entry $gates {
  lassign $entry name before registers
  set slack [launch_slack $registers]
  set inst [$block findInst $name]
  puts $report [format "%s: %d registers, worst launch %.1f ps, %.1f ps in %s" $name [llength $registers] $before $slack $swap_master]
  lappend resized $inst
  if {$slack >= $drive_limit} {
    continue
  }
  lassign [$inst getLocation] x y
  set right [fillers_over $y [expr {$x + [$swap getWidth]}] [expr {$x + [$swap getWidth] + $extra}]]
  set left [fillers_over $y [expr {$x - $extra}] $x]
  if {[llength $right]} {
    incr taken [take_fillers $y $right]
    $inst swapMaster $drive
    lappend touched [[$inst findITerm GCLK] getNet]
    set side right
  } elseif {[llength $left]} {
    incr taken [take_fillers $y $left]
    $inst swapMaster $drive
    $inst setLocation [expr {$x - $extra}] $y
    lappend moved $inst
    lappend touched {*}[signal_nets $inst]
    set side left
  } else {
    error "eco: no free site next to $name for $drive_master"
  }
  puts $report [format "%s: %.1f ps is under %.1f ps, %s on the free site to its %s, %.1f ps" \
    $name $slack $drive_limit $drive_master $side [launch_slack $registers]]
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
set all_registers {}
foreach entry $gates {
  lappend all_registers {*}[lindex $entry 2]
}
foreach end [hold_ends $all_registers $hold_limit] {
  lassign $end pin_name slack
  set pin [get_pins $pin_name]
  if {[get_property $pin lib_pin_name] ne "SI"} {
    error "eco: hold at $pin_name is [format %.1f $slack] ps, under $hold_limit ps, on a data input"
  }
  regexp {^(.*)/SI$} $pin_name -> register_name
  set register [$block findInst $register_name]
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
  puts $report [format "%s: hold %.1f ps at FF is under %.1f ps, %s eco2_hold_%d at (%.3f, %.3f) um" \
    $pin_name $slack $hold_limit $delay_master $index [expr {$place_x / 1000.0}] [expr {$place_y / 1000.0}]]
}
global_connect

# Wires of the touched nets go, and the router lays them again from new
# guides. Every other net keeps its wires.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/${eco_stage}_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
check_antennas -report_file $layout_dir/${eco_stage}_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

puts $report "cells resized: [llength $resized]"
puts $report "cells moved: [llength $moved] ([join [lmap inst $moved {$inst getName}] {, }])"
puts $report "cells added: [llength $added]"
puts $report "fillers taken: $taken"
puts $report "nets rerouted: [llength $touched] ([join [lmap net $touched {$net getName}] {, }])"

write_db $layout_dir/${eco_stage}.odb
write_def $layout_dir/${eco_stage}.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $layout_dir/${eco_stage}.v
if {$markers > 0} {
  close $report
  error "eco route left $markers markers"
}

time_extracted $layout_dir/${eco_stage}.spef
foreach entry $gates {
  lassign $entry name before registers
  puts $report [format "%s: %s, worst launch %.1f ps at SS after routing" $name \
    [[[$block findInst $name] getMaster] getName] [launch_slack $registers]]
}
close $report
write_timing_report $layout_dir/${eco_stage}_timing.rpt
write_clock_report $layout_dir/${eco_stage}_clocks.rpt
puts [read [open $layout_dir/${eco_stage}_edits.rpt]]
