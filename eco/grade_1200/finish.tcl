source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

# database and netlist of the grade from the spliced DEF
set eco_stage [setting_from_env ECO_STAGE 8_grade]
set ::env(LAYOUT_CORNERS) slow
source $flow_dir/setup.tcl
read_def $layout_dir/${eco_stage}.def
set_routing_layers -signal $signal_layers -clock $clock_layers
check_placement -verbose

write_db $layout_dir/${eco_stage}.odb
write_verilog -remove_cells [concat $tap_master $fill_cells] $layout_dir/${eco_stage}.v
