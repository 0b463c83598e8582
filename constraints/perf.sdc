set core_source core_a
set pix_period 2777.8

# Functional modes hold the test pins and scan_clk low, which selects the
# PLL clocks at every root and the synchronized resets.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

set here [file dirname [info script]]
source $here/clocks.sdc
source $here/environment.sdc
source $here/ports.sdc
source $here/crossings.sdc
source $here/test.sdc
