set core_source core_a
set pix_period 2777.8

set here [file dirname [info script]]
source $here/clocks.sdc

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# scan_clk reaches the registers only through the root muxes, where the static
# scan_mode pin picks it instead of the PLL clocks, so it never meets them on
# a path. The test pins stay free here so that shift paths get hold repair.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group $functional_clocks

source $here/environment.sdc
source $here/ports.sdc
source $here/crossings.sdc

# scan chains and shift enable
set scan_reference [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan_reference -max 2000.0 $scan_inputs
set_input_delay {*}$scan_reference -min 0.0 $scan_inputs
set_output_delay {*}$scan_reference -max 2000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0.0 [get_ports {scan_out[*]}]

# scan_mode only changes while every clock is stopped. It takes the clocks of
# the two gates that it enables directly, so that their checks are timed, and
# the bound replaces any relation between those clocks and the registers
# behind the reset bypass.
set_input_delay 0.0 -clock scan_clk [get_ports scan_mode]
set_input_delay 0.0 -clock $core_source -add_delay [get_ports scan_mode]
set_max_delay -ignore_clock_latency -from [get_ports scan_mode] 2000.0
set_false_path -hold -from [get_ports scan_mode]

# The select arcs of the fab and pix root muxes are cut, because the static
# scan_mode would otherwise start data paths that end at the macros' clock pins.
foreach root {u_clkgen.u_fab_root u_clkgen.u_pix_root} {
  set_disable_timing -from A2 -to Y [get_cells $root.u_mux]
  set_disable_timing -from B2 -to Y [get_cells $root.u_mux]
}

# The forwarded clock is timed against the AXI4-Lite pins as a generated
# clock. The endpoint check still counts its port as an output, so it gets
# a bound of one shift period, which no tree comes near.
set_max_delay -to [get_ports cfg_clk_out] 10000.0
