# inputs and outputs
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set platform_dir [setting_from_env PLATFORM_DIR [setting_from_env FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set netlist_file [setting_from_env LAYOUT_NETLIST $project_dir/build/synth/toroa_dtl.v]
set sdc_file [setting_from_env LAYOUT_SDC $project_dir/constraints/flow.sdc]
set layout_dir [setting_from_env LAYOUT_DIR $project_dir/build/layout]
set top_module toroa_dtl
set thread_count 4

# libraries
set vt_tags {R L SL}
set macro_masters {fakeram7_256x256 fakeregfile_64x64}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* *_SL}

# floorplan
set start_utilization 0.52
# outline of the RTL freeze, 334.8 x 167.4 um
set frozen_rows 612
set die_aspect 2.0
set core_margin 1.08
set south_band 40.0
set north_corridor 37.0
set bank_master fakeram7_256x256
set fifo_master fakeregfile_64x64
set bank_channel 12.0
set bank_back_gap 2.0
set macro_halo_x 1.0
set macro_halo_y 1.0
set fifo_gap_extra 4.0
set macro_x_grid 0.054
set macro_y_grid 0.048

# placement regions
set passthru_pattern {u_passthru.*}
set passthru_inputs wb_in
set passthru_outputs wb_out
set passthru_column 10.8
set pixfifo_pattern {u_pixfifo.*}
set pixfifo_box {60.0 40.0}
set clkgen_pattern {u_clkgen.*}
set clkgen_box {20.0 16.0}
set regs_pattern {u_regs.*}
set regs_box {40.0 36.0}
set corridor_density 15

# pins
set pin_layer_south M5
set pin_layer_north M5
set pin_layers_bus {M4 M6}
set pin_pitch_tracks 4
set bus_pitch_tracks 2

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 2.0}
set m6_strap {0.288 0.096 10.8 2.0}
set m7_strap {0.544 0.096 10.8 4.0}
set m8_strap {2.0 1.0 10.8 3.0}
# M9 carries the bumps: with a strap of each rail every 6.25 um, every 16 um
# pad of the 50 um bump grid lies over two straps of its own rail.
set m9_strap {2.0 1.0 6.25 3.0}
set bank_m5_strap {0.12 0.072 4.32 1.0}
# The FIFO macros draw as much as a bank from a quarter of its width, and no
# core M7 strap need cross them, so their grid climbs to M7 by itself.
set fifo_m5_strap {0.12 0.072 1.08 0.7}
set fifo_m6_strap {0.288 0.096 2.16 0.5}
set fifo_m7_strap {0.544 0.096 2.16 0.3}
set macro_grid_halo 0.5
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# scan
set scan_chain_count 16
set scan_exclude_patterns [list $clkgen_pattern]
set sync_first_stage_patterns [list {*.stage\[0\]*}]
set scan_flop_map {DFFHQN SDFH}
set lockup_master DLLx1_ASAP7_75t_R
set lockup_pattern scan_lockup_*
# the buffer that a lockup latch clocking before every scan flop takes in
# front of its clock pin in the shift round (flow/lockup_clocks.tcl)
set lockup_clock_buffer BUFx2_ASAP7_75t_R
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_enable_fanout 32
set scan_enable_buffer BUFx4_ASAP7_75t_R

# routing layers
set signal_layers M2-M7
set clock_layers M5-M7
set supply_layers {M8 M9}

# placement
set place_density 0.62
set timing_corner slow
set max_utilization 0.70

# clock tree
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 40
# Leaves of up to 64 registers left a pixel FIFO leaf at 60.6 ps of slew at
# TT, so clusters are kept smaller and the slew is bounded at the slow corner.
set tree_options {-sink_clustering_size 40 -max_sink_slew 70}
set macro_clock_pins {clk wclk rclk}
set forwarded_clock_port cfg_clk_out
set fab_scan_pin {u_clkgen.u_fab_root.u_mux A1}
# A link of the tree that is taken out to bring a branch nearer its clock's
# mean at the fast corner may leave it this far before the mean at the slow
# corner (flow/clock_balance.tcl). In scan shift at SS the pass-through
# stage[0] flops of run R2-F clocked 19.5 ps after the earliest scan flop,
# so a branch may lose about one link's slow delay (20 ps) there at most.
set clock_balance_slow_limit 10.0

# clock gates
set clock_gate_launch_limit 50.0
set clock_gate_group_distance 40.0
set clock_gate_swaps {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL}

# timing repair
set setup_margin 0
# Each hold round repairs to the hold goal of 8 ps plus what its estimate
# reads above sign-off at FF, measured on release 1.3's layout: the median
# for the rounds before routing, the largest for the routed rounds, which
# nothing follows (run record Revision 2.0, section Hold margins).
set hold_margins {4_cts 8.5 5_1_grt 8.5 7_1_shift 8.6 7_eco 8.6}
# The functional round takes out a hold buffer only where the worst hold
# slack through it, less its delay, keeps the round's margin and this
# beside it (flow/hold_recovery.tcl).
set hold_recovery_guard 1.0
set report_corners {slow fast}

# global routing
set layer_adjustments {M2-M5 0.25 M6 0.15 M7 0.25}

# finishing
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# tool hooks
set hook_file [setting_from_env LAYOUT_HOOKS ""]
if {$hook_file ne ""} {
  source $hook_file
}
