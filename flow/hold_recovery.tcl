# Edits of the functional round: hold repair, then hold buffers that the
# earlier rounds put in beyond need are taken out again.
#
# The rounds before routing repair on estimates of wires and slews that the
# routed layout does not keep. In run R2-F sign-off read the pass-through
# inputs (u_passthru.stage[*]/D) at +48.4 ps of hold slack at FF in the
# median, +19.9 ps at the worst, against the goal of +8 ps: a BUFx4 that
# the tree round had put beside the flops took 47 ps once the input buffer
# at the pin drove it through a routed wire of 64 ps slew. This round times
# OpenROAD's extraction, equal to sign-off's, so here a hold buffer goes
# when the worst hold slack through it, less its own delay, still keeps the
# round's margin and hold_recovery_guard beside it. A removal joins the
# buffer's two nets; the joined net has no extracted wire until it is
# routed, which reads hold earlier than it is. Each pass takes at most one
# buffer from the chains below one driver, since a removal moves the slack
# of its whole chain, and passes repeat until none goes. The report lists
# each buffer taken out with the figures it was judged by.

# The input delays take the register nearest the mean clock arrival as their
# reference. With both corners loaded this session takes one that clocks up
# to 5.9 ps later at FF than the one of sign-off's single-corner sessions
# (run F1: u_passthru.stage[262]/D read at +10.5 ps here and at +5.35 ps by
# sign-off), so the round times input data 6 ps earlier.
set input_hold_guard 6.0
foreach {clock ports} [list fab_clk {wb_in[*] m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid} \
    pix_clk {pix_ready}] {
  set reference [at_mean_arrival $clock]
  puts "hold recovery: inputs of $clock timed from $reference, $input_hold_guard ps early"
  set_input_delay {*}$reference -min [expr {-$input_hold_guard}] [get_ports $ports]
}

set margin [dict get $hold_margins $eco_stage]
repair_timing -hold -hold_margin $margin

set recovery_report [file join $layout_dir ${eco_stage}_hold_recovery.rpt]
set block [ord::get_db_block]

proc recovery_is_hold_buffer {inst} {
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

# the first driver above a chain of hold buffers, which names the chain
proc recovery_chain_root {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set upper [$driver getInst]
    if {![recovery_is_hold_buffer $upper]} {
      return [$net getName]
    }
    set inst $upper
  }
  return [$net getName]
}

# whether every pin that the buffer reaches through further hold buffers is
# a register input: a macro pin's hold requirement grows with the slew that
# a removal changes, which the joined net's missing wire hides (a trial took
# out buffers in front of SRAM data pins that sign-off then read at +3.0 to
# +6.8 ps), and a gate leads on to endpoints of either kind
proc recovery_registers_only {inst} {
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[recovery_is_hold_buffer $load]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[[$load getMaster] isBlock] || ![[$load getMaster] isSequential]} {
        return 0
      }
    }
  }
  return 1
}

proc recovery_value {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

set report [open $recovery_report w]
puts $report "Hold buffers taken out: worst hold slack through the buffer and its delay, in ps, at the pass's timing;"
puts $report "a buffer goes when slack less delay is at least [format %.1f [expr {$margin + $hold_recovery_guard}]] ps (margin $margin, guard $hold_recovery_guard)"
puts $report [format "%-5s %-16s %-22s %9s %9s" pass buffer master slack_ps delay_ps]
set removed 0
for {set pass 1} {$pass <= 12} {incr pass} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![recovery_is_hold_buffer $inst]} {
      continue
    }
    set a_net [[$inst findITerm A] getNet]
    set y_net [[$inst findITerm Y] getNet]
    if {$a_net eq "NULL" || $y_net eq "NULL" || [llength [$a_net getBTerms]] || [llength [$y_net getBTerms]]
        || ![recovery_registers_only $inst]} {
      continue
    }
    set name [$inst getName]
    set slack [recovery_value [get_property [get_pins $name/Y] slack_min]]
    if {$slack eq ""} {
      continue
    }
    set delay 0.0
    foreach edge {rise fall} {
      set in [recovery_value [get_property [get_pins $name/A] arrival_min_$edge]]
      set out [recovery_value [get_property [get_pins $name/Y] arrival_min_$edge]]
      if {$in eq "" || $out eq ""} {
        set delay ""
        break
      }
      set delay [expr {max($delay, $out - $in)}]
    }
    if {$delay eq "" || $slack - $delay < $margin + $hold_recovery_guard} {
      continue
    }
    lappend candidates [list [expr {$slack - $delay}] $name $inst $slack $delay]
  }
  set chains [dict create]
  set taken 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate spare name inst slack delay
    set root [recovery_chain_root $inst]
    if {[dict exists $chains $root]} {
      continue
    }
    dict set chains $root 1
    set master [[$inst getMaster] getName]
    set a_net [[$inst findITerm A] getNet]
    set y_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$y_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $y_net
    foreach iterm $loads {
      $iterm connect $a_net
    }
    puts $report [format "%-5d %-16s %-22s %9.1f %9.1f" $pass $name $master $slack $delay]
    incr taken
  }
  incr removed $taken
  if {!$taken} {
    break
  }
}
puts $report "$removed hold buffers taken out"
close $report
puts "hold recovery: $removed hold buffers taken out (report [file tail $recovery_report])"
