source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

# ECO 2, second session: the database, netlist and reports from the spliced
# DEF that eco/eco2/layout.tcl writes (touched nets routed with every other
# net's wiring held).
set eco_stage [setting_from_env ECO_STAGE 9_eco2]
source $flow_dir/setup.tcl
read_def $layout_dir/${eco_stage}.def
source $flow_dir/reports.tcl
set ::clock_tree_built 1
read_sdc $project_dir/constraints/perf.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
check_placement -verbose

write_db $layout_dir/${eco_stage}.odb
write_verilog -remove_cells [concat $tap_master $fill_cells] $layout_dir/${eco_stage}.v

# Slack from OpenROAD's extraction with the cut resistances set, as in the
# first session.
set ::env(CHECK_DEF) $layout_dir/${eco_stage}.def
set ::env(CHECK_SPEF) $layout_dir/${eco_stage}.spef
exec openroad -no_splash -exit -threads 2 $project_dir/scripts/extract_rc.tcl > $layout_dir/${eco_stage}.spef.log 2>@1
read_spef $layout_dir/${eco_stage}.spef
write_timing_report $layout_dir/${eco_stage}_timing.rpt
write_clock_report $layout_dir/${eco_stage}_clocks.rpt
puts [read [open $layout_dir/${eco_stage}_timing.rpt]]
