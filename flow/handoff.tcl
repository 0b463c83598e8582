source [file join [file dirname [info script]] settings.tcl]

# One mode at one corner a session, because with several corners loaded the
# fast model would take slow clock-to-output delays.
set mode [setting_from_env HANDOFF_MODE perf]
set handoff_dir [setting_from_env HANDOFF_DIR $project_dir/build/handoff]
read_db $layout_dir/7_eco.odb
source $flow_dir/setup.tcl
set corner [lindex $report_corners 0]
set tag [dict get {slow SS fast FF} $corner]

set ::clock_tree_built 1
set ::timing_model_views 1
read_sdc $project_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Extracted wires of the hand-off SPEF at this corner, which is extracted from
# the routed DEF as sign-off extracts it.
read_spef $handoff_dir/toroa_dtl_$tag.spef

write_timing_model -corner $corner -library_name toroa_dtl_${mode}_$tag $handoff_dir/toroa_dtl_${mode}_$tag.lib
write_sdc $handoff_dir/toroa_dtl_${mode}_$tag.sdc
