source [file join [file dirname [info script]] settings.tcl]
set handoff_dir [setting_from_env HANDOFF_DIR $project_dir/build/handoff]
read_db $layout_dir/7_eco.odb

write_abstract_lef -bloat_occupied_layers $handoff_dir/toroa_dtl.lef

# one set of extraction rules serves every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/toroa_dtl.spef
