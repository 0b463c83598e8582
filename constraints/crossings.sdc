# Every crossing and asynchronous input is bounded by one core_a period
# (the fastest clock in both rate modes), with clock latency left
# out. A Gray pointer's bits then arrive within one period of any source
# clock, and a held word settles long before the synchronized flag that
# qualifies it. Hold is not checked on these paths because the receiving
# side samples them asynchronously.
set crossing_bound $core_a_period

# asynchronous inputs
# The select and the resets are asynchronous pins. They get a zero input
# delay only so that their paths are clocked, and the bound replaces it.
set_input_delay 0.0 -clock fab_clk [get_ports fab_rst_n]
set_input_delay 0.0 -clock pix_clk [get_ports pix_rst_n]
set_input_delay 0.0 -clock $core_source [get_ports {core_rst_n core_clk_sel}]
set_input_delay 0.0 -clock $idle_source -add_delay [get_ports {core_rst_n core_clk_sel}]

# The pins reach synchronizer first stages and, through the scan bypass of
# the reset synchronizers, the reset logic of their own domain.
set async_inputs [get_ports {core_clk_sel fab_rst_n core_rst_n pix_rst_n}]
set_max_delay -ignore_clock_latency -from $async_inputs $crossing_bound
set_false_path -hold -from $async_inputs

# synchronizer first stages
# Every dtl_sync takes a foreign signal into its first stage (stage[0]). Its
# instances sit inside a unit, which keeps the pass-through bus's own stage[0]
# registers out of the match.
set first_stages {}
foreach cell [get_cells -hierarchical *stage*] {
  if {[regexp {^u_\w+(\.u_\w+)+\.stage\[0\]} [get_full_name $cell]]} {
    lappend first_stages $cell
  }
}
set first_stage_pins [get_pins -of_objects $first_stages -filter "lib_pin_name == D"]
set_max_delay -ignore_clock_latency -to $first_stage_pins $crossing_bound
set_false_path -hold -to $first_stage_pins

# held words
# A descriptor FIFO entry is read in the core domain only after the
# synchronized write pointer has passed it, two core cycles after the write.
set descriptor_words [get_cells u_descfifo.memory*]
set_max_delay -ignore_clock_latency -from $descriptor_words -to [get_clocks $core_clock] $crossing_bound
set_false_path -hold -from $descriptor_words -to [get_clocks $core_clock]

# A pixel FIFO entry is read in the pix domain only after the synchronized
# write pointer has passed it, two pix_clk cycles after the write.
set pixel_words [get_cells u_pixfifo.storage*]
set_max_delay -ignore_clock_latency -from $pixel_words -to [get_clocks pix_clk] $crossing_bound
set_false_path -hold -from $pixel_words -to [get_clocks pix_clk]

# The walker copies the active configuration set only after it has seen the
# synchronized acknowledge, and the set stays still until its next request.
set active_set [get_cells u_regs.active*]
set_max_delay -ignore_clock_latency -from $active_set -to [get_clocks fab_clk] $crossing_bound
set_false_path -hold -from $active_set -to [get_clocks fab_clk]

# scan lockup latches
# A chain changes clock domain only through a lockup latch, and the path from
# the latch to the next scan input carries data only in shift, where one
# clock drives both sides. The latches exist once the chains are stitched.
set lockups [get_cells -quiet -hierarchical -filter "ref_name =~ DLL*"]
if {[llength $lockups]} {
  set_max_delay -ignore_clock_latency -from $lockups -to $functional_clocks $crossing_bound
  set_false_path -hold -from $lockups -to $functional_clocks
}
