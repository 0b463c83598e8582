source [file join [file dirname [info script]] timing_session.tcl]
set out_dir $env(TIMING_OUT)
file mkdir $out_dir

# worst setup paths of every group, one per endpoint
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {input_pin} -digits 1 > $out_dir/worst_setup.rpt

# decoder residual pointer loop
set pointer [get_cells u_decode.drain_pointer*]
report_checks -path_delay max -from $pointer -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {input_pin} -digits 1 > $out_dir/pointer_loop.rpt

# paths from and to the SRAM macros
set macros [get_cells -filter "ref_name =~ fake*"]
report_checks -path_delay max -from $macros -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {input_pin} -digits 1 > $out_dir/from_macros.rpt
report_checks -path_delay max -to $macros -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {input_pin} -digits 1 > $out_dir/to_macros.rpt

puts "worst_paths $mode $corner: done"
