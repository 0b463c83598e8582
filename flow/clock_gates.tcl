set gate_report [file join $layout_dir $clock_gate_report]

# registers behind a clock gate, through the tree's buffers
proc gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend registers $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $registers
}

# worst setup slack of the paths that the registers launch
proc launch_slack {registers} {
  set worst 1e9
  foreach register $registers {
    foreach iterm [$register getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name [string map {\\ ""} [$register getName]]/[[$iterm getMTerm] getName]
      set slack [get_property [get_pins $name] slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Gates that synthesis inferred are RVT, which the don't-use list keeps for
# every other cell. Where their registers launch paths under the limit at
# the slow corner, the gate takes the SLVT cell of the same outline and pins.
set block [ord::get_db_block]
set chosen {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] || [string match $clkgen_pattern [$inst getName]]} {
    continue
  }
  if {![dict exists $clock_gate_swaps $master]} {
    continue
  }
  set registers [gate_registers $inst]
  if {![llength $registers]} {
    continue
  }
  set slack [launch_slack $registers]
  if {$slack < $clock_gate_launch_limit} {
    lappend chosen [list $inst $master $slack $registers]
  }
}
foreach entry $chosen {
  lassign $entry inst master
  $inst swapMaster [[ord::get_db] findMaster [dict get $clock_gate_swaps $master]]
}

set report [open $gate_report w]
puts $report [format "%-48s %-22s %-22s %9s %10s %10s" gate from to registers before_ps after_ps]
foreach entry [lsort -real -index 2 $chosen] {
  lassign $entry inst master before registers
  puts $report [format "%-48s %-22s %-22s %9d %10.1f %10.1f" [string map {\\ ""} [$inst getName]] $master \
    [[$inst getMaster] getName] [llength $registers] $before [launch_slack $registers]]
}
puts $report "[llength $chosen] clock gates under $clock_gate_launch_limit ps at the slow corner"
close $report
puts [read [open $gate_report]]
