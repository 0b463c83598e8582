source [file join [file dirname [info script]] settings.tcl]
set handoff_dir [setting_from_env HANDOFF_DIR $project_dir/build/handoff]
set spef_file [setting_from_env HANDOFF_SPEF $handoff_dir/toroa_dtl_SS.spef]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
set stage [setting_from_env HANDOFF_STAGE 7_eco]
read_def $layout_dir/$stage.def

# The technology LEF gives the cuts no resistance. Sign-off extracts with the
# platform's via resistances, so they are set here too before extraction. A
# cell library gives the platform's units (ps, fF, kohm) to its RC script.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
source $platform_dir/setRC.tcl
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "via resistance [$layer getName] [$layer getResistance]"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
