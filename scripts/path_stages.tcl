source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

# one path through the stages of a layout, at the slow corner alone
set stage [setting_from_env PATH_STAGE 3_place]
set path_sdc [setting_from_env PATH_SDC $sdc_file]
set path_spef [setting_from_env PATH_SPEF ""]
set path_group [setting_from_env PATH_GROUP core_a]
set report_file [setting_from_env PATH_REPORT $layout_dir/${stage}_path.rpt]

read_db $layout_dir/$stage.odb
source $flow_dir/setup.tcl

if {[setting_from_env PATH_TREE 0]} {
  set ::clock_tree_built 1
}
read_sdc $path_sdc
if {[setting_from_env PATH_TREE 0]} {
  set_propagated_clock [all_clocks]
}
if {$path_spef ne ""} {
  read_spef $path_spef
} else {
  estimate_parasitics -placement
}

# The worst path of the group whose start is no scan lockup latch, unless
# PATH_FROM and PATH_TO name one. Lockup latches join clock domains in shift
# only, so their paths in the functional constraints are not paths of the core.
set from [setting_from_env PATH_FROM ""]
set to [setting_from_env PATH_TO ""]
if {$from eq ""} {
  set paths [find_timing_paths -path_group $path_group -path_delay max -corner slow \
    -group_path_count 200 -endpoint_path_count 1]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    if {![string match scan_lockup_* $start]} {
      set from $start
      set to [get_full_name [get_property $path endpoint]]
      break
    }
  }
}
if {$from eq ""} {
  error "no path in group $path_group"
}

set report [open $report_file w]
puts $report "stage $stage"
puts $report "from $from"
puts $report "to $to"
close $report
sta::redirect_file_append_begin $report_file
report_checks -from [get_pins $from] -to [get_pins $to] -path_delay max -corner slow \
  -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 2
sta::redirect_file_end
puts [read [open $report_file]]
