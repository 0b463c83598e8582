source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

# FETCH.OUTSTANDING resets to 48 in place of 32 in the shadow, pending and
# active register sets. The field is bits 24:19 of a set.
set eco_input [setting_from_env ECO_INPUT 7_eco]
set eco_stage [setting_from_env ECO_STAGE 8_eco1]
set register_sets {shadow pending active}
set field_low 19
set field_width 6
set old_reset 32
set new_reset 48
set gate_master OR2x2_ASAP7_75t_R
set reset_source u_clkgen.u_core_rst.u_scan_mux
set search_rows 6

read_db $layout_dir/$eco_input.odb
source $flow_dir/setup.tcl
source $flow_dir/reports.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report [open $layout_dir/${eco_stage}_edits.rpt w]

time_extracted $layout_dir/${eco_stage}.spef
write_timing_report $layout_dir/${eco_stage}_pre_timing.rpt

# registers by name
# A register keeps its name from synthesis, which ends in the reset value
# (PP0P resets to 0, PP1P to 1), so every bit of the field is checked
# against the old value before anything changes.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_regs\.(shadow|pending|active)\\?\[([0-9]+)\\?\]\$_SDFFE_PP([01])P_$} $name -> set_name index value]} {
    set bit [expr {$index - $field_low}]
    if {$bit >= 0 && $bit < $field_width} {
      dict set registers $set_name $bit [list $inst $value]
    }
  }
}
set changed {}
foreach set_name $register_sets {
  for {set bit 0} {$bit < $field_width} {incr bit} {
    if {![dict exists $registers $set_name $bit]} {
      error "eco: no register for $set_name bit $bit of FETCH.OUTSTANDING"
    }
    lassign [dict get $registers $set_name $bit] inst value
    if {$value != (($old_reset >> $bit) & 1)} {
      error "eco: [$inst getName] resets to $value, not to bit $bit of $old_reset"
    }
    if {(($old_reset ^ $new_reset) >> $bit) & 1} {
      if {(($new_reset >> $bit) & 1) == 0} {
        error "eco: bit $bit goes from 1 to 0, which this script does not handle"
      }
      lappend changed $inst
    }
  }
}
puts $report "registers whose reset value changes: [llength $changed]"

# reset nets by polarity, from the core reset's scan mux through its buffer
# and inverter tree
proc reset_nets {source_inst} {
  set low_nets {}
  set high_nets {}
  set queue [list [list [[$source_inst findITerm Y] getNet] low]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net polarity
    if {$polarity eq "low"} {
      lappend low_nets $net
    } else {
      lappend high_nets $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set output [[$iterm getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      if {[string match BUF* [$master getName]]} {
        lappend queue [list [$output getNet] $polarity]
      } elseif {[string match INV* [$master getName]]} {
        lappend queue [list [$output getNet] [expr {$polarity eq "low" ? "high" : "low"}]]
      }
    }
  }
  return [list $low_nets $high_nets]
}

lassign [reset_nets [$block findInst $reset_source]] reset_low_nets reset_high_nets
if {[llength $reset_high_nets] == 0} {
  error "eco: no active-high copy of the core reset"
}

# The register's next-state logic must read the core reset, or the new gate
# would answer to the wrong reset.
proc cone_nets {net depth} {
  set nets [list $net]
  if {$depth == 0} {
    return $nets
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets {*}[cone_nets [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $nets]
}

proc distance {x1 y1 x2 y2} {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# fillers by row, to find free sites
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lassign [$inst getLocation] x y
    dict lappend fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}

# The nearest run of fillers in the rows around the load that is as wide as
# the new cell; its fillers go and the cell takes their place.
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
        set best [list $start $row_y [lmap filler [lrange $fillers $first $last] {lindex $filler 2}]]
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

global_route -start_incremental
set gate [[ord::get_db] findMaster $gate_master]
set touched {}
set added {}
set removed_fill 0
foreach register $changed {
  set name [$register getName]
  regexp {^u_regs\.([a-z]+)\\?\[} $name -> set_name
  set d_pin [$register findITerm D]
  set d_net [$d_pin getNet]
  set cone [cone_nets $d_net 3]
  set reset_in_cone {}
  foreach net $cone {
    if {$net in $reset_low_nets || $net in $reset_high_nets} {
      lappend reset_in_cone [$net getName]
    }
  }
  if {[llength $reset_in_cone] == 0} {
    error "eco: the next-state logic of $name reads no copy of the core reset"
  }

  # nearest active-high reset driver
  lassign [pin_center $d_pin] load_x load_y
  set reset_net {}
  set reset_cost -1
  foreach net $reset_high_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [pin_center $iterm] x y
        set cost [distance $x $y $load_x $load_y]
        if {$reset_cost < 0 || $cost < $reset_cost} {
          set reset_net $net
          set reset_cost $cost
        }
      }
    }
  }

  # the gate on free sites next to its load
  lassign [free_place $load_x $load_y [$gate getWidth]] place_x place_y fillers
  if {$place_x eq ""} {
    error "eco: no free sites near $name"
  }
  set remaining {}
  foreach filler [dict get $fill_by_row $place_y] {
    if {[lindex $filler 2] ni $fillers} {
      lappend remaining $filler
    }
  }
  dict set fill_by_row $place_y $remaining
  foreach filler $fillers {
    odb::dbInst_destroy $filler
    incr removed_fill
  }
  set gate_name eco1_reset_${set_name}_outstanding
  set inst [odb::dbInst_create $block $gate $gate_name]
  $inst setOrient [row_orient $place_y]
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${gate_name}_next]
  $d_pin disconnect
  [$inst findITerm A] connect $d_net
  [$inst findITerm B] connect $reset_net
  [$inst findITerm Y] connect $new_net
  $d_pin connect $new_net
  lappend added $inst
  lappend touched $d_net $new_net $reset_net
  set load_distance [distance [expr {$place_x + [$gate getWidth] / 2}] [expr {$place_y + 135}] $load_x $load_y]
  puts $report [format "%s: next state reads %s; %s at (%.3f, %.3f) um, %.2f um from the D pin, %d fillers taken, OR with %s (driver %.1f um away)" \
    $name [join $reset_in_cone ", "] $gate_name [expr {$place_x / 1000.0}] [expr {$place_y / 1000.0}] \
    [expr {$load_distance / 1000.0}] [llength $fillers] [$reset_net getName] [expr {$reset_cost / 1000.0}]]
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

puts $report "cells added: [llength $added]"
puts $report "fillers taken: $removed_fill"
puts $report "nets rerouted: [llength $touched] ([join [lmap net $touched {$net getName}] {, }])"
close $report

write_db $layout_dir/${eco_stage}.odb
write_def $layout_dir/${eco_stage}.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $layout_dir/${eco_stage}.v
if {$markers > 0} {
  error "eco route left $markers markers"
}

time_extracted $layout_dir/${eco_stage}.spef
write_timing_report $layout_dir/${eco_stage}_timing.rpt
write_clock_report $layout_dir/${eco_stage}_clocks.rpt
puts [read [open $layout_dir/${eco_stage}_edits.rpt]]
