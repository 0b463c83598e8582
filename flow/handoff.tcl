source [file join [file dirname [info script]] settings.tcl]

# One mode at one corner a session, because with several corners loaded the
# fast model would take slow clock-to-output delays.
set mode [setting_from_env HANDOFF_MODE perf]
set handoff_dir [setting_from_env HANDOFF_DIR $project_dir/build/handoff]
set work_dir [setting_from_env HANDOFF_WORK $handoff_dir/work]
read_db $layout_dir/7_eco.odb
source $flow_dir/setup.tcl
set corner [lindex $report_corners 0]
set tag [dict get {slow SS fast FF} $corner]
set name toroa_dtl_${mode}_$tag

# The hand-off SPEF is extracted as sign-off extracts it, and is read ahead
# of the constraints as in sign-off, and again after them for the port loads.
set spef_file $handoff_dir/toroa_dtl_$tag.spef
read_spef $spef_file
set ::clock_tree_built 1
set ::timing_model_views 1
read_sdc $project_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

write_timing_model -corner $corner -library_name $name $work_dir/$name.lib
