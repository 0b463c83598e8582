source [file join [file dirname [info script]] setup.tcl]

read_verilog $netlist_file
link_design $top_module
set block [ord::get_db_block]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $start_utilization}]

# die at 2:1 from the core area, rows rounded up
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    set row_height [ord::dbu_to_microns [$site getHeight]]
  }
}
set m $core_margin
set a $die_aspect
set b [expr {2.0 * $m * ($a + 1.0)}]
set c [expr {4.0 * $m * $m - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set row_count [expr {int(ceil(($die_height - 2.0 * $m) / $row_height))}]

# The outline is fixed at RTL freeze, so a later netlist moves only the
# utilization, which the layout check holds to the starting value.
if {$row_count != $frozen_rows} {
  puts "floorplan: the netlist's area gives $row_count rows, the frozen outline keeps $frozen_rows"
}
set row_count $frozen_rows
set die_height [expr {$row_count * $row_height + 2.0 * $m}]
set die_width [expr {$a * $die_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, %d rows" \
  $cell_area $macro_area $die_width $die_height $row_count]

set record [open $layout_dir/1_floorplan_area.txt w]
puts $record [format "cell_area %.3f\nmacro_area %.3f\nstart_utilization %.3f" $cell_area $macro_area $start_utilization]
close $record

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set center_x [expr {$die_width / 2.0}]
set corridor_bottom [expr {$core_top - $north_corridor}]

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl

# Constraints are read once the flops are swapped, because exceptions on the
# pins of a replaced cell are lost.
read_sdc $sdc_file

# placement regions
proc add_region {name boxes members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %s: %d instances in %d boxes" $name [llength $members] [llength $boxes]]
}

proc instances_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Synthesis names the gates of a unit by number, so a region found by name
# holds only its registers. The gates whose inputs all come from the region,
# or whose loads all lie in it, join it round by round. Left out, the pixel
# FIFO's read multiplexer spread into the bank channels and overflowed the
# horizontal tracks over the banks.
proc region_logic {members} {
  set inside [dict create]
  foreach inst $members {
    dict set inside [$inst getName] 1
  }
  set added {}
  for {set round 0} {$round < 16} {incr round} {
    set joined {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[dict exists $inside [$inst getName]] || [$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL"} {
        continue
      }
      set drivers_inside 1
      set loads_inside 1
      set inputs 0
      set loads 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[$iterm isInputSignal]} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL" || ![dict exists $inside [[$driver getInst] getName]]} {
            set drivers_inside 0
          } else {
            incr inputs
          }
        } elseif {[$iterm isOutputSignal]} {
          if {[llength [$net getBTerms]]} {
            set loads_inside 0
          }
          foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} {
              continue
            }
            incr loads
            if {![dict exists $inside [[$load getInst] getName]]} {
              set loads_inside 0
            }
          }
        }
      }
      if {($drivers_inside && $inputs) || ($loads_inside && $loads)} {
        lappend joined $inst
      }
    }
    if {![llength $joined]} {
      break
    }
    foreach inst $joined {
      dict set inside [$inst getName] 1
    }
    set added [concat $added $joined]
  }
  return [concat $members $added]
}

# Pass-through stages are told apart by their ports. A stage 1 flop takes
# wb_in through buffers only, a stage 2 flop drives wb_out the same way.
proc signal_iterms {terms direction} {
  set found {}
  foreach iterm $terms {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc single_input_cell {inst} {
  return [expr {[llength [signal_iterms [$inst getITerms] input]] == 1}]
}

proc flop_after_port {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set loads [signal_iterms [$net getITerms] input]
    if {[llength $loads] != 1} {
      return "NULL"
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![single_input_cell $inst]} {
      return "NULL"
    }
    set net [[lindex [signal_iterms [$inst getITerms] output] 0] getNet]
  }
  return "NULL"
}

proc flop_before_port {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![single_input_cell $inst]} {
      return "NULL"
    }
    set net [[lindex [signal_iterms [$inst getITerms] input] 0] getNet]
  }
  return "NULL"
}

set stage1 {}
set stage2 {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match "${passthru_inputs}\\\[*" $name]} {
    set flop [flop_after_port $bterm]
    if {$flop ne "NULL" && [string match $passthru_pattern [$flop getName]]} {
      lappend stage1 $flop
    }
  } elseif {[string match "${passthru_outputs}\\\[*" $name]} {
    set flop [flop_before_port $bterm]
    if {$flop ne "NULL" && [string match $passthru_pattern [$flop getName]]} {
      lappend stage2 $flop
    }
  }
}
set stage_lefts {}
foreach {name members quarter} [list passthru_stage1 $stage1 0.25 passthru_stage2 $stage2 0.75] {
  set left [expr {$core_left + $quarter * ($core_right - $core_left) - $passthru_column / 2}]
  add_region $name [list [list $left $corridor_bottom [expr {$left + $passthru_column}] $core_top]] $members
  lappend stage_lefts $left
}

lassign $pixfifo_box width height
add_region pixfifo [list [list [expr {$center_x - $width / 2}] [expr {$core_top - $height}] \
  [expr {$center_x + $width / 2}] $core_top]] [region_logic [instances_matching $pixfifo_pattern]]

lassign $clkgen_box width height
set clkgen_top [expr {$core_bottom + $height}]
add_region clkgen [list [list $clkgen_left $core_bottom [expr {$clkgen_left + $width}] $clkgen_top]] \
  [region_logic [instances_matching $clkgen_pattern]]

lassign $regs_box width height
set regs_right [expr {$regs_left + $width}]
set regs_top [expr {$core_bottom + $height}]
add_region regs [list [list $regs_left $core_bottom $regs_right $regs_top]] [region_logic [instances_matching $regs_pattern]]

# Logic is kept out of most of the north corridor, whose horizontal tracks
# belong to the pass-through bus. Only the two stage columns and the pixel
# FIFO fill it fully, and the rest stays open to repair buffers.
set openings [lsort -real -index 0 [list \
  [list [lindex $stage_lefts 0] $passthru_column] \
  [list [lindex $stage_lefts 1] $passthru_column] \
  [list [expr {$center_x - [lindex $pixfifo_box 0] / 2}] [lindex $pixfifo_box 0]]]]
set x $core_left
foreach opening $openings {
  lassign $opening left width
  create_blockage -region [list $x $corridor_bottom $left $core_top] -max_density $corridor_density
  set x [expr {$left + $width}]
}
create_blockage -region [list $x $corridor_bottom $core_right $core_top] -max_density $corridor_density

# taps and rows
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
