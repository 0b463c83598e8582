source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/4_1_cts.odb
source $flow_dir/setup.tcl
source $flow_dir/reports.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Chains were stitched by place before the tree existed, so a chain stepped
# between clock leaves at almost every flop, and each such step needed hold
# buffers in shift. Each stretch of one clock domain is walked leaf by leaf.
source $flow_dir/scan_reorder.tcl

# Port budgets and the core_clk generated clock follow the tree, so the
# constraints are read in a session of their own once it is built. Read a
# second time over the first set, the clock groups missed core_clk.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $flow_dir/clock_balance.tcl
write_clock_report $layout_dir/4_cts_tree_clocks.rpt
write_timing_report $layout_dir/4_cts_tree_timing.rpt

# root cells at the slow corner, on the clock paths of each group's worst path
file delete $layout_dir/4_cts_root.rpt
foreach group {core_clk cfg_clk fab_clk pix_clk} {
  report_checks -path_delay max -corner slow -path_group $group -format full_clock_expanded >> $layout_dir/4_cts_root.rpt
}

# repair after the tree
repair_design
repair_timing -setup -setup_margin $setup_margin
set clock_gate_report 4_cts_clock_gates.rpt
source $flow_dir/clock_gates.tcl
repair_timing -hold -hold_margin [dict get $hold_margins 4_cts]
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
write_clock_report $layout_dir/4_cts_clocks.rpt
write_timing_report $layout_dir/4_cts_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded > $layout_dir/4_cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -format full_clock_expanded >> $layout_dir/4_cts_paths.rpt

write_db $layout_dir/4_cts.odb
write_def $layout_dir/4_cts.def
write_skew_report $layout_dir/4_cts_skew.rpt
