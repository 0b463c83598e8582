# pin clocks, or root cells for synthesis
set fab_source [get_ports fab_clk]
set core_a_source [get_ports core_a_clk]
set pix_source [get_ports pix_clk]
if {[info exists clocks_at_roots]} {
  set fab_source [get_pins u_clkgen.u_fab_root.u_mux/Y]
  set core_a_source [get_pins u_clkgen.u_coremux.u_clk_or/Y]
  set pix_source [get_pins u_clkgen.u_pix_root.u_mux/Y]
}

create_clock -name fab_clk -period 1000.0 $fab_source
set_clock_uncertainty -setup 30.0 [get_clocks fab_clk]
set_clock_uncertainty -hold 8.0 [get_clocks fab_clk]

# The core_a period comes from CORE_A_PERIOD where a speed grade sets it.
# Every period and bound of the core root below follows from it.
set core_a_period 888.9
if {[info exists ::env(CORE_A_PERIOD)]} {
  set core_a_period $::env(CORE_A_PERIOD)
}
create_clock -name core_a -period $core_a_period $core_a_source
set_clock_uncertainty -setup [expr {ceil(3.0 * $core_a_period) / 100.0}] [get_clocks core_a]
set_clock_uncertainty -hold 8.0 [get_clocks core_a]

create_clock -name core_b -period 1777.8 [get_ports core_b_clk]
set_clock_uncertainty -setup 53.34 [get_clocks core_b]
set_clock_uncertainty -hold 8.0 [get_clocks core_b]

create_clock -name pix_clk -period $pix_period $pix_source
set_clock_uncertainty -setup [expr {0.03 * $pix_period}] [get_clocks pix_clk]
set_clock_uncertainty -hold 8.0 [get_clocks pix_clk]

# core root
set core_period [expr {$core_source eq "core_a" ? $core_a_period : 1777.8}]
set core_mux u_clkgen.u_coremux
set idle_source [expr {$core_source eq "core_a" ? "core_b" : "core_a"}]
set idle_gate [expr {$core_source eq "core_a" ? "u_gate_b" : "u_gate_a"}]

# The deselected source's gate is closed in this mode, so its output is held
# low. Case analysis on core_clk_sel cannot pass the select synchronizers;
# without this both sources would reach every core register behind the mux,
# and the mux's OR would take a clock-gating check against the idle input.
set_case_analysis 0 [get_pins $core_mux.$idle_gate.u_cell/GCLK]

# core_clk is created on the mux output only once the tree is built, so that
# the tree builder traces the source clocks through the mux. The output pin is
# found from the gate that feeds it, because synthesis maps the mux gate and
# gives it no fixed name.
set core_clock $core_source
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set gate_net [get_nets -of_objects [get_pins $core_mux.u_gate_a.u_cell/GCLK]]
  set mux_cell [get_cells -of_objects [get_pins -of_objects $gate_net -filter "direction == input"]]
  set core_root [get_pins -of_objects $mux_cell -filter "direction == output"]
  # A mux gate built as a NOR and an inverter ends at the inverter.
  set root_loads [get_pins -of_objects [get_nets -of_objects $core_root] -filter "direction == input"]
  if {[llength $root_loads] == 1 && [string match INV* [get_property [get_cells -of_objects $root_loads] ref_name]]} {
    set core_root [get_pins -of_objects [get_cells -of_objects $root_loads] -filter "direction == output"]
  }
  create_generated_clock -name core_clk -combinational -source [get_ports ${core_source}_clk] -master_clock $core_source $core_root
  set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
  set_clock_uncertainty -hold 8.0 [get_clocks core_clk]
  set core_clock core_clk
}

# cfg_clk is the core clock through a gate that opens on alternate cycles,
# so it is high for one core phase in every two core periods.
set cfg_period [expr {2.0 * $core_period}]
set cfg_gate u_clkgen.u_cfg_gate.u_cell
if {[info exists clocks_at_roots]} {
  create_clock -name cfg_clk -period $cfg_period -waveform [list 0.0 [expr {$core_period / 2.0}]] [get_pins $cfg_gate/GCLK]
} else {
  create_generated_clock -name cfg_clk -source [get_pins $cfg_gate/CLK] -master_clock $core_clock -edges {1 2 5} [get_pins $cfg_gate/GCLK]
}
set_clock_uncertainty -setup [expr {0.03 * $cfg_period}] [get_clocks cfg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks cfg_clk]

create_generated_clock -name cfg_clk_out -source [get_pins $cfg_gate/GCLK] -master_clock cfg_clk -combinational [get_ports cfg_clk_out]
set_clock_uncertainty -setup [expr {0.03 * $cfg_period}] [get_clocks cfg_clk_out]
set_clock_uncertainty -hold 8.0 [get_clocks cfg_clk_out]

# every clock so far runs in functional operation
set functional_clocks [all_clocks]
