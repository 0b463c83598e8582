source [file join [file dirname [info script]] settings.tcl]
set handoff_dir [setting_from_env HANDOFF_DIR $project_dir/build/handoff]
read_db $layout_dir/7_eco.odb

write_abstract_lef -bloat_occupied_layers $handoff_dir/toroa_dtl.lef

# netlist with taps, fill and decap, for tools that want every placed cell
write_verilog $handoff_dir/toroa_dtl_physical.v
