source [file join [file dirname [info script]] settings.tcl]

# One mode at one corner a session, because with several corners loaded the
# fast model would take slow clock-to-output delays.
set mode [setting_from_env HANDOFF_MODE perf]
set handoff_dir [setting_from_env HANDOFF_DIR $project_dir/build/handoff]
set work_dir [setting_from_env HANDOFF_WORK $handoff_dir/work]
set stage [setting_from_env HANDOFF_STAGE 7_eco]
read_db $layout_dir/$stage.odb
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

# Sign-off's slews at outputs that a held input meets, from the block
# session (flow/handoff_ports.tcl), where the two timers differ.
set channel [open $work_dir/$name.slews]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 5} {
    error "handoff: slew line not understood: $line"
  }
  lassign $line name_of_pin max_rise max_fall min_rise min_fall
  set pin [get_pins $name_of_pin]
  set_assigned_transition -rise -max $max_rise $pin
  set_assigned_transition -fall -max $max_fall $pin
  set_assigned_transition -rise -min $min_rise $pin
  set_assigned_transition -fall -min $min_fall $pin
}
close $channel

write_timing_model -corner $corner -library_name $name $work_dir/$name.lib
