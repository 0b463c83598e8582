# scan chain ports in functional modes
# The scan flops take D while scan_en is low, so nothing that enters a chain
# is captured and scan_out is not read. The ports have no budget outside test
# and are bounded only once the chains are stitched, before which they drive
# and carry nothing.
set chain_loads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}] -filter "direction == input"]
if {[llength $chain_loads]} {
  set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] 2000.0
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] 2000.0
  set_false_path -hold -to [get_ports {scan_out[*]}]
}
