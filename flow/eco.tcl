source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/6_final.odb
source $flow_dir/setup.tcl
source $flow_dir/reports.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

time_extracted $layout_dir/7_eco.spef
write_timing_report $layout_dir/7_eco_pre_timing.rpt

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
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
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
  repair_timing -hold -hold_margin $hold_margin
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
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
detailed_route -output_drc $layout_dir/7_eco_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
check_antennas -report_file $layout_dir/7_eco_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $layout_dir/7_eco.odb
write_def $layout_dir/7_eco.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $layout_dir/7_eco.v
if {$markers > 0} {
  error "eco route left $markers markers"
}

time_extracted $layout_dir/7_eco.spef
write_timing_report $layout_dir/7_eco_timing.rpt
write_clock_report $layout_dir/7_eco_clocks.rpt
