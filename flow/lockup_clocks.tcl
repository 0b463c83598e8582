# Edits of the shift round: a lockup latch that clocks before every scan
# flop takes a buffer in front of its clock pin, and then the round repairs
# hold.
#
# A lockup latch needs no place in the tree's balance: it passes data from
# one stretch of a chain to the next on the low phase, and its paths keep
# hundreds of ps in every mode. In run R2-F the fab stretch's latch clocked
# 7.6 ps before the earliest scan flop at SS once routed (251.5 against
# 259.1 ps), and so set scan_clk's skew at 63.2 ps against the project's
# 60 ps key; the tree stage had estimated it among the flops. At FF it came
# 1.9 ps after the earliest flop, so the test is made at the slow corner, by
# a session of its own on this round's extraction (scripts/lockup_arrivals.tcl,
# file 7_1_shift_lockups.txt), while the round times the fast corner.

set lockup_file [file join $layout_dir ${eco_stage}_lockups.txt]
set lockup_report [file join $layout_dir ${eco_stage}_lockup_clocks.rpt]

set channel [open $lockup_file]
set lockup_lines [split [string trim [read $channel]] \n]
close $channel
set earliest ""
set lockup_arrivals {}
foreach line $lockup_lines {
  switch -- [lindex $line 0] {
    earliest {
      lassign $line - earliest earliest_name flops
    }
    lockup {
      lappend lockup_arrivals [lindex $line 1] [lindex $line 2]
    }
    default {
      error "lockup clocks: line not understood in $lockup_file: $line"
    }
  }
}
if {$earliest eq "" || ![llength $lockup_arrivals]} {
  error "lockup clocks: $lockup_file names no earliest flop or no lockup"
}

set report [open $lockup_report w]
puts $report [format "earliest of %d scan flops at SS in scan_shift: %.1f ps at %s" $flops $earliest $earliest_name]
puts $report [format "%-16s %12s  %s" lockup SS_rise_ps decision]
set buffered 0
foreach {name arrival} $lockup_arrivals {
  if {[[ord::get_db_block] findInst $name] eq "NULL"} {
    error "lockup clocks: no instance $name"
  }
  if {$arrival eq "none"} {
    puts $report [format "%-16s %12s  %s" $name - "kept: no rise arrival of scan_clk"]
    continue
  }
  if {$arrival >= $earliest} {
    puts $report [format "%-16s %12.1f  %s" $name $arrival kept]
    continue
  }
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  insert_buffer -buffer_cell $lockup_clock_buffer -load_pins [get_pins $name/CLK] -location $location \
    -buffer_name ${name}_clock -net_name ${name}_clock
  incr buffered
  puts $report [format "%-16s %12.1f  %s" $name $arrival "buffered: $lockup_clock_buffer in front of CLK"]
}
puts $report "$buffered lockup latches buffered"
close $report
puts "lockup clocks: $buffered lockup latches buffered (report [file tail $lockup_report])"

repair_timing -hold -hold_margin [dict get $hold_margins $eco_stage]
