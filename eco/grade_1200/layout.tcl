source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

# The 1,200 MHz grade on release 2.0's routed database: threshold swaps from
# the plan (eco/grade_1200/plan.sh), the core mux's output gate rebuilt with
# balanced edges, and hold buffers that the plan names. A swap keeps outline
# and pins, so only the mux gate's nets and those of hold buffers are routed
# again, with every other net's wiring held.
set eco_input [setting_from_env ECO_INPUT 7_eco]
set eco_stage [setting_from_env ECO_STAGE 8_grade]
set plan_file $env(ECO_PLAN)
set mux_nor NOR3x2_ASAP7_75t_SL
set mux_inverter INVx4_ASAP7_75t_SL
set delay_master BUFx2_ASAP7_75t_R
set search_rows 4

read_db $layout_dir/$eco_input.odb
source $flow_dir/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $layout_dir/${eco_stage}_edits.rpt w]

# the plan
set handle [open $plan_file]
set plan_lines [split [string trim [read $handle]] "\n"]
close $handle
set swaps {}
set holds {}
foreach line $plan_lines {
  if {[string match "#*" $line]} {
    puts $report [string range $line 2 end]
    continue
  }
  switch -- [lindex $line 0] {
    swap {lappend swaps [lrange $line 1 end]}
    hold {lappend holds [lrange $line 1 end]}
    default {error "eco: plan line not understood: $line"}
  }
}
puts $report "plan: [llength $swaps] swaps, [llength $holds] hold buffers"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Two flavors must have the same outline and pins, so that a swap leaves
# every wire as it is.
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

global_route -start_incremental

# threshold swaps
set by_class [dict create]
set by_unit [dict create]
set by_path [dict create]
foreach entry $swaps {
  lassign $entry name master_name endpoint
  set inst [find_inst $name]
  set old [$inst getMaster]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  regsub {_(R|L|SL)$} [$old getName] {} old_base
  regsub {_(R|L|SL)$} $master_name {} new_base
  if {$old_base ne $new_base || ![same_geometry $old $master]} {
    error "eco: $name is [$old getName], which $master_name cannot replace in place"
  }
  $inst swapMaster $master
  regexp {_(R|L|SL)$} [$old getName] -> from
  regexp {_(R|L|SL)$} $master_name -> to
  dict incr by_class "$from to $to"
  # flattened gates carry no unit, so they count to the unit they serve
  set unit ""
  regexp {^(u_[a-z]+)} $name -> unit
  if {$unit eq ""} {
    regexp {^(u_[a-z]+)} $endpoint -> unit
  }
  dict incr by_unit $unit
  dict lappend by_path $endpoint "$name [$old getName] to $master_name"
}
dict for {key count} $by_class {
  puts $report "swaps $key: $count"
}
dict for {key count} $by_unit {
  puts $report "swaps in $key: $count"
}
dict for {endpoint cells} $by_path {
  puts $report "path to $endpoint: [join $cells {, }]"
}

# fillers by row, to find free sites
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lassign [$inst getLocation] x y
    dict lappend fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}

proc take_fillers {row_y fillers} {
  set remaining {}
  foreach filler [dict get $::fill_by_row $row_y] {
    if {$filler ni $fillers} {
      lappend remaining $filler
    }
  }
  dict set ::fill_by_row $row_y $remaining
  set count 0
  foreach filler $fillers {
    if {[lindex $filler 2] ne "NULL"} {
      lappend ::fillers_taken [[lindex $filler 2] getName]
      odb::dbInst_destroy [lindex $filler 2]
      incr count
    }
  }
  return $count
}

proc distance {x1 y1 x2 y2} {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# nearest run of free sites around a point, as wide as the cell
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

# place a new cell on the nearest free sites, which may start only at x_min
proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  lassign [free_place $x $y $width] place_x place_y fillers
  if {$place_x eq ""} {
    error "eco: no free sites near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um for [$inst getName]"
  }
  take_fillers $place_y $fillers
  # the part of the run beyond the cell stays free
  set run_end [lindex $fillers end 1]
  if {$place_x + $width < $run_end} {
    dict lappend ::fill_by_row $place_y [list [expr {$place_x + $width}] $run_end NULL]
  }
  $inst setOrient [row_orient $place_y]
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  return [list $place_x $place_y]
}
set fillers_taken {}
set touched {}
set added {}
set removed {}

# The core mux output gate, found as the constraints find it: the cell that
# the core_a gate's clock output drives.
set gate_a [find_inst u_clkgen.u_coremux.u_gate_a.u_cell]
set gate_net [[$gate_a findITerm GCLK] getNet]
set mux_gate ""
foreach iterm [$gate_net getITerms] {
  if {[$iterm isInputSignal]} {
    set mux_gate [$iterm getInst]
  }
}
if {$mux_gate eq "" || ![string match OR3* [[$mux_gate getMaster] getName]]} {
  error "eco: the core mux gate is not an OR3"
}
set mux_name [$mux_gate getName]
set mux_master [[$mux_gate getMaster] getName]
lassign [$mux_gate getLocation] mux_x mux_y
set mux_width [[$mux_gate getMaster] getWidth]
set input_nets {}
foreach pin {A B C} {
  lappend input_nets [[$mux_gate findITerm $pin] getNet]
}
set output_net [[$mux_gate findITerm Y] getNet]

# Its sites are free once it goes; the NOR3 and the inverter take the
# nearest free sites to it, the NOR3 first.
odb::dbInst_destroy $mux_gate
lappend removed $mux_name
dict lappend fill_by_row $mux_y [list $mux_x [expr {$mux_x + $mux_width}] NULL]
set nor [odb::dbInst_create $block [$db findMaster $mux_nor] u_clkgen.u_coremux.u_clk_nor]
set inverter [odb::dbInst_create $block [$db findMaster $mux_inverter] u_clkgen.u_coremux.u_clk_inv]
set centre_x [expr {$mux_x + $mux_width / 2}]
set centre_y [expr {$mux_y + 135}]
lassign [place_near $nor $centre_x $centre_y] nor_x nor_y
lassign [place_near $inverter $centre_x $centre_y] inverter_x inverter_y
set inner_net [odb::dbNet_create $block u_clkgen.u_coremux.clk_nor]
$inner_net setSigType CLOCK
foreach pin {A B C} net $input_nets {
  [$nor findITerm $pin] connect $net
}
[$nor findITerm Y] connect $inner_net
[$inverter findITerm A] connect $inner_net
[$inverter findITerm Y] connect $output_net
lappend added $nor $inverter
lappend touched {*}$input_nets $output_net $inner_net
puts $report [format "%s (%s at (%.3f, %.3f) um) replaced by %s at (%.3f, %.3f) um and %s at (%.3f, %.3f) um" \
  $mux_name $mux_master [expr {$mux_x / 1000.0}] [expr {$mux_y / 1000.0}] \
  $mux_nor [expr {$nor_x / 1000.0}] [expr {$nor_y / 1000.0}] $mux_inverter [expr {$inverter_x / 1000.0}] [expr {$inverter_y / 1000.0}]]

# Hold buffers that the plan names go in front of their pin, each with its
# reason in the plan.
set delay [$db findMaster $delay_master]
foreach entry $holds {
  lassign $entry pin_name reason
  if {![regexp {^(.*)/(\w+)$} $pin_name -> load_name load_pin]} {
    error "eco: hold pin $pin_name not understood"
  }
  set load [[find_inst $load_name] findITerm $load_pin]
  set load_net [$load getNet]
  set box [$load getBBox]
  set index [llength $added]
  set inst [odb::dbInst_create $block $delay grade_hold_$index]
  place_near $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  set new_net [odb::dbNet_create $block grade_hold_${index}_net]
  $load disconnect
  [$inst findITerm A] connect $load_net
  [$inst findITerm Y] connect $new_net
  $load connect $new_net
  lappend added $inst
  lappend touched $load_net $new_net
  puts $report "$pin_name: $delay_master grade_hold_$index ($reason)"
}
global_connect

# Wires of the touched nets go. The detailed router moves the wires of
# neighbouring nets when it meets them, so the touched nets are routed in a
# scratch session in which every other net is held as special wiring
# (eco/grade_1200/route_held.py), and their wiring is spliced into this
# session's DEF (scripts/def_splice.py).
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

puts $report "cells added: [llength $added] ([join [lmap inst $added {$inst getName}] {, }])"
puts $report "cells removed: [llength $removed] ([join $removed {, }])"
puts $report "fillers taken: [llength $fillers_taken]"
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
exec openroad -python -no_splash -exit $project_dir/eco/grade_1200/route_held.py > $layout_dir/${eco_stage}_route.log 2>@1
exec python3 $project_dir/scripts/def_splice.py $edited_def $layout_dir/${eco_stage}_routed.def $nets_file \
  -o $layout_dir/${eco_stage}.def >@ stdout 2>@1
puts [read [open $layout_dir/${eco_stage}_edits.rpt]]
