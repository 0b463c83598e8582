source [file join [file dirname [info script]] settings.tcl]

# A round reads the database of the stage before and writes its own. The
# shift round times the scan_shift constraints at the fast corner alone.
set eco_input [setting_from_env ECO_INPUT 6_final]
set eco_stage [setting_from_env ECO_STAGE 7_eco]
set eco_sdc [setting_from_env ECO_SDC $sdc_file]

read_db $layout_dir/$eco_input.odb
source $flow_dir/setup.tcl
source $flow_dir/reports.tcl
set ::clock_tree_built 1
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The round repairs on OpenROAD's extraction of its input, which equals
# sign-off's, where the stage has one.
set eco_spef [setting_from_env ECO_SPEF ""]
if {$eco_spef ne ""} {
  read_spef $eco_spef
} else {
  time_extracted $layout_dir/${eco_stage}.spef
}
write_timing_report $layout_dir/${eco_stage}_pre_timing.rpt

# Pins and places of every signal net, to find the nets that the edits touch.
proc net_footprints {} {
  set footprints [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    dict set footprints [$net getName] [lsort $pins]
  }
  return $footprints
}

remove_fillers
set before [net_footprints]

# Cells that stand stay where they are. Only new and resized cells move.
# Held by name, since an edit may take cells out.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

global_route -start_incremental

# The edits of a round are a script of their own, named by ECO_EDITS.
# Without one, the round repairs hold on the extracted wires, which moves
# few cells. Setup repair on a routed layout goes into an edit script.
set edits [setting_from_env ECO_EDITS ""]
if {$edits ne ""} {
  source $edits
} else {
  repair_timing -hold -hold_margin [dict get $hold_margins $eco_stage]
}

detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Wires of nets whose pins changed or moved go, so that the router lays
# them again from their new guides.
set after [net_footprints]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $layout_dir/${eco_stage}_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
check_antennas -report_file $layout_dir/${eco_stage}_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $layout_dir/${eco_stage}.odb
write_def $layout_dir/${eco_stage}.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $layout_dir/${eco_stage}.v
if {$markers > 0} {
  error "eco route left $markers markers"
}

time_extracted $layout_dir/${eco_stage}.spef
write_timing_report $layout_dir/${eco_stage}_timing.rpt
write_clock_report $layout_dir/${eco_stage}_clocks.rpt
