# Links of the clock tree, weighed at both corners.
#
# The tree builder balances its branches at the slow corner on placement
# estimates. A branch whose delay lies much in long wires then runs late at
# the fast corner, where cell delays shrink and wire delays do not. In run
# R2-F the pass-through stage[0] flops, behind 19 and 18 ps of wire from
# the fab root (about 290 um), clocked 15 ps after the fab mean at FF by
# the tree stage's estimate (+11 ps at SS), and hold repair put about 1,200
# buffers on their wb_in inputs; the estimate of those wires equals their
# routed delay within 0.4 ps. The builder evens such a branch with links,
# tree buffers that drive one other tree buffer alone, stacked in one
# place. A link goes where taking it out brings its registers' mean arrival
# at the fast corner nearer their clock's mean, and leaves that mean no more
# than clock_balance_slow_limit ps before the clock's mean at the slow
# corner, where the scan_clk skew key counts. Each arrival is midway between
# early and late, as the port reference takes it; the report lists every
# link with the figures it was judged by.

set balance_report [file join $layout_dir 4_cts_clock_balance.rpt]

proc balance_tree_buffer {inst} {
  return [string match clkbuf_* [$inst getName]]
}

# rising-edge arrival of a pin at a corner for the first clock other than
# scan_clk, midway between early and late, and that clock's name
proc balance_arrival {pin_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} [string trim $line] -> clock early late]} {
      if {$clock ne "scan_clk"} {
        return [list $clock [expr {($early + $late) / 2.0}]]
      }
    }
  }
  return {}
}

# register clock pins below a net, through the tree's buffers
proc balance_registers {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[balance_tree_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend pins "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# links: tree buffers whose output net has one load, another tree buffer
proc balance_links {} {
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![balance_tree_buffer $inst]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [balance_tree_buffer [lindex $loads 0]]} {
      lappend links $inst
    }
  }
  return $links
}

# figures of a link: registers, their clock, and at each corner the
# registers' offset from the clock's mean and the link's delay
proc balance_figures {inst} {
  set name [string map {\\ ""} [$inst getName]]
  set registers [balance_registers [[$inst findITerm Y] getNet]]
  set figures [dict create name $name registers [llength $registers]]
  if {![llength $registers]} {
    return $figures
  }
  foreach corner {fast slow} {
    set sum 0.0
    set count 0
    set clock ""
    foreach pin $registers {
      set found [balance_arrival $pin $corner]
      if {[llength $found]} {
        lassign $found clock arrival
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    if {!$count} {
      return $figures
    }
    set in [lindex [balance_arrival $name/A $corner] 1]
    set out [lindex [balance_arrival $name/Y $corner] 1]
    if {$in eq "" || $out eq ""} {
      return $figures
    }
    dict set figures clock $clock
    dict set figures offset_$corner [expr {$sum / $count - [mean_clock_arrival $clock $corner]}]
    dict set figures delay_$corner [expr {$out - $in}]
  }
  return $figures
}

proc balance_remove {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  foreach iterm $loads {
    $iterm connect $in_net
  }
}

# verdict on a link from its figures: the gain at the fast corner, or a
# reason to keep it
proc balance_verdict {figures} {
  if {![dict exists $figures offset_slow]} {
    return [list 0 "kept: not timed"]
  }
  set fast [dict get $figures offset_fast]
  set slow_after [expr {[dict get $figures offset_slow] - [dict get $figures delay_slow]}]
  set gain [expr {abs($fast) - abs($fast - [dict get $figures delay_fast])}]
  if {$gain <= 0} {
    return [list 0 kept]
  }
  if {$slow_after < -$::clock_balance_slow_limit} {
    return [list 0 [format "kept: would end %.1f ps before the mean at the slow corner" [expr {-$slow_after}]]]
  }
  return [list $gain removed]
}

proc balance_line {figures decision} {
  if {![dict exists $figures offset_slow]} {
    return [format "%-32s %9d %-10s %9s %9s %9s %9s  %s" [dict get $figures name] [dict get $figures registers] - - - - - $decision]
  }
  return [format "%-32s %9d %-10s %+9.1f %9.1f %+9.1f %9.1f  %s" [dict get $figures name] [dict get $figures registers] \
    [dict get $figures clock] [dict get $figures offset_fast] [dict get $figures delay_fast] \
    [dict get $figures offset_slow] [dict get $figures delay_slow] $decision]
}

# One link a round, the one that gains most, since a removal moves the
# arrivals of its branch and the clock's mean.
set report [open $balance_report w]
puts $report "Links of the clock tree (buffers that drive one tree buffer alone). Offset: the registers' mean"
puts $report "arrival less their clock's mean, in ps; delay: the link's own, in ps; slow limit $clock_balance_slow_limit ps"
puts $report [format "%-32s %9s %-10s %9s %9s %9s %9s  %s" link registers clock off_fast delay_fast off_slow delay_slow decision]
set removed 0
for {set round 1} {$round <= 64} {incr round} {
  set best {}
  set best_gain 0
  foreach inst [balance_links] {
    set figures [balance_figures $inst]
    lassign [balance_verdict $figures] gain
    if {$gain > $best_gain} {
      set best_gain $gain
      set best [list $inst $figures]
    }
  }
  if {![llength $best]} {
    break
  }
  lassign $best inst figures
  puts $report [balance_line $figures "removed in round $round"]
  balance_remove $inst
  incr removed
  estimate_parasitics -placement
}
foreach inst [balance_links] {
  set figures [balance_figures $inst]
  puts $report [balance_line $figures [lindex [balance_verdict $figures] 1]]
}
puts $report "$removed links removed"
close $report
puts "clock balance: $removed links removed (report [file tail $balance_report])"
