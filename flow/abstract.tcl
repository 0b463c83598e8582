source [file join [file dirname [info script]] settings.tcl]
set handoff_dir [setting_from_env HANDOFF_DIR $project_dir/build/handoff]
set work_dir [setting_from_env HANDOFF_WORK $handoff_dir/work]
set stage [setting_from_env HANDOFF_STAGE 7_eco]
read_db $layout_dir/$stage.odb

write_abstract_lef -bloat_occupied_layers $work_dir/toroa_dtl.lef

# netlists
# Taps and fill have no function, so the logical netlist leaves them out, as
# the layout stages' own netlists do. The physical one keeps them with their
# supply connections, for checks against the layout. The layout has no decap
# cells.
write_verilog -remove_cells [concat $tap_master $fill_cells] $handoff_dir/toroa_dtl.v
write_verilog -include_pwr_gnd $handoff_dir/toroa_dtl_physical.v
