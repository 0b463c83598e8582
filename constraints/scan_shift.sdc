# Shift holds scan_mode and scan_en high: scan_clk drives every root and the
# flops take their scan inputs.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester drives every clock pin with the shift clock. The PLL pins then
# clock only the clock-generation flops, which are not scanned.
create_clock -name scan_clk -period 10000.0 [get_ports {scan_clk fab_clk core_a_clk core_b_clk pix_clk}]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

set here [file dirname [info script]]
source $here/environment.sdc

# ports during shift
# No port has a budget in shift, so each is bounded to or from its register
# by a fifth of the shift period, with clock latency left out. The tester
# moves inputs and strobes outputs away from the shift edge, so hold is not
# checked at the ports.
set shift_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {scan_clk fab_clk core_a_clk core_b_clk pix_clk scan_mode scan_en}} {
    lappend shift_inputs $port
  }
}
set_max_delay -ignore_clock_latency -from $shift_inputs 2000.0
set_false_path -hold -from $shift_inputs
set_max_delay -ignore_clock_latency -to [all_outputs] 2000.0
set_false_path -hold -to [all_outputs]

# synchronizer first stages
# A synchronizer's first stage takes a foreign signal through its D pin. In
# shift its scan flop takes SI instead, and the clock generation's flops are
# not scanned, so the D pins carry nothing that the shift depends on. They keep
# the crossing bound of the functional modes, without a hold check.
set shift_first_stages {}
foreach cell [get_cells -hierarchical *stage*] {
  if {[regexp {^u_\w+(\.u_\w+)+\.stage\[0\]} [get_full_name $cell]]} {
    lappend shift_first_stages $cell
  }
}
set shift_first_pins [get_pins -of_objects $shift_first_stages -filter "lib_pin_name == D"]
set_max_delay -ignore_clock_latency -to $shift_first_pins 2000.0
set_false_path -hold -to $shift_first_pins
