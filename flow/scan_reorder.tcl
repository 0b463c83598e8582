lassign $scan_flop_map plain_prefix scan_prefix
set block [ord::get_db_block]
set reorder_report [file join $layout_dir [setting_from_env SCAN_REORDER_REPORT 4_cts_scan_order.rpt]]

proc link_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# The next chain pin below a net, through the buffers that placement put on
# the link. The buffer in front of a scan output is the chain's end.
proc chain_target {net} {
  set targets {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match ${::scan_prefix}* $master]} {
        lappend targets [list flop $iterm]
      } elseif {$pin eq "D" && $master eq $::lockup_master} {
        lappend targets [list lockup $iterm]
      } elseif {[link_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set ports [lmap bterm [$output getBTerms] {
          if {![string match "${::scan_out_port}\\\[*" [$bterm getName]]} continue
          set bterm
        }]
        if {[llength $ports]} {
          lappend targets [list port $iterm]
        } else {
          lappend pending $output
        }
      }
    }
  }
  if {[llength $targets] != 1} {
    error "scan reorder: [llength $targets] chain pins below [$net getName]"
  }
  return [lindex $targets 0]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# A link net left without loads goes, with the buffers that fed only it.
proc drop_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver ne "NULL" && [link_buffer [$driver getInst]]} {
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr ::dropped_buffers
    drop_unloaded $input
  }
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc leaf_of {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

# Flops behind clock gates on one tree leaf share that leaf's arrival up to
# the gates, so the gates' input net groups them. The tree puts a buffer of
# its own behind most gates.
proc branch_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set level 0} {$level < 2} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [[[$inst findITerm CLK] getNet] getName]
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [[[$flop findITerm CLK] getNet] getName]
}

proc matches_sync {flop} {
  set name [string map {\\ ""} [$flop getName]]
  foreach pattern $::sync_first_stage_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# leaf changes and link length of a stretch, from its entry point
proc stretch_figures {start flops} {
  set branch_changes 0
  set leaf_changes 0
  set length 0
  set point $start
  set leaf ""
  set branch ""
  foreach flop $flops {
    set length [expr {$length + [distance $point [place_of $flop]]}]
    set point [place_of $flop]
    if {$leaf ne "" && [leaf_of $flop] ne $leaf} {
      incr leaf_changes
    }
    if {$branch ne "" && [branch_of $flop] ne $branch} {
      incr branch_changes
    }
    set leaf [leaf_of $flop]
    set branch [branch_of $flop]
  }
  return [list $branch_changes $leaf_changes $length]
}

# Flops of a stretch by tree leaf, then by gate below it: the group nearest
# the current point is walked next, its flops nearest first.
proc order_stretch {start flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [branch_of $flop] $flop
  }
  set order {}
  set point $start
  while {[dict size $groups]} {
    set best_key ""
    set best 1e18
    dict for {key members} $groups {
      foreach flop $members {
        set gap [distance $point [place_of $flop]]
        if {$gap < $best} {
          set best $gap
          set best_key $key
        }
      }
    }
    set members [order_leaves $point [dict get $groups $best_key]]
    dict unset groups $best_key
    lappend order {*}$members
    set point [place_of [lindex $members end]]
  }
  return $order
}

proc order_leaves {start flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [leaf_of $flop] $flop
  }
  set order {}
  set point $start
  while {[dict size $groups]} {
    set best_leaf ""
    set best 1e18
    dict for {leaf members} $groups {
      foreach flop $members {
        set gap [distance $point [place_of $flop]]
        if {$gap < $best} {
          set best $gap
          set best_leaf $leaf
        }
      }
    }
    set members [dict get $groups $best_leaf]
    dict unset groups $best_leaf
    while {[llength $members]} {
      set best_index 0
      set best 1e18
      for {set index 0} {$index < [llength $members]} {incr index} {
        set gap [distance $point [place_of [lindex $members $index]]]
        if {$gap < $best} {
          set best $gap
          set best_index $index
        }
      }
      set flop [lindex $members $best_index]
      set members [lreplace $members $best_index $best_index]
      lappend order $flop
      set point [place_of $flop]
    }
  }
  return $order
}

set report [open $reorder_report w]
puts $report [format "%-6s %6s %9s %15s %14s %13s %12s %16s %15s" chain flops stretches tree_steps_before tree_steps_after leaf_steps_before leaf_steps_after length_before_um length_after_um]
set dropped_buffers 0
set totals {0 0 0 0 0 0 0}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan reorder: no net on $scan_in_port\[$chain\]"
  }

  # the chain as stitched, cut into stretches at the lockup latches
  set stretches {}
  set flops {}
  set net [$port getNet]
  set driver [$net getFirstOutput]
  set entries [list ""]
  if {$driver ne "NULL"} {
    set entries [list [place_of [$driver getInst]]]
  }
  while 1 {
    lassign [chain_target $net] kind iterm
    set inst [$iterm getInst]
    if {$kind eq "flop"} {
      lappend flops $inst
      set net [output_net $inst QN]
    } elseif {$kind eq "lockup"} {
      lappend stretches [list $flops $iterm]
      set flops {}
      lappend entries [place_of $inst]
      set net [output_net $inst Q]
    } else {
      lappend stretches [list $flops $iterm]
      break
    }
  }

  set figures {0 0 0 0 0 0}
  foreach stretch $stretches entry $entries {
    lassign $stretch flops sink
    if {[llength $flops] == 0} {
      error "scan reorder: chain $chain has an empty stretch"
    }
    if {$entry eq ""} {
      set entry [place_of [lindex $flops 0]]
    }
    set order [order_stretch $entry $flops]

    # A synchronizer's first stage never ends a chain or a stretch: in
    # front of a lockup latch it would feed a latch beside its second stage.
    if {[matches_sync [lindex $order end]]} {
      for {set at [expr {[llength $order] - 2}]} {$at >= 0} {incr at -1} {
        if {![matches_sync [lindex $order $at]]} {
          break
        }
      }
      if {$at < 0} {
        error "scan reorder: a stretch of chain $chain holds synchronizer first stages only"
      }
      set swap [lindex $order $at]
      lset order $at [lindex $order end]
      lset order end $swap
    }

    lassign [stretch_figures $entry $flops] branch_steps leaf_steps length
    lset figures 0 [expr {[lindex $figures 0] + $branch_steps}]
    lset figures 2 [expr {[lindex $figures 2] + $leaf_steps}]
    lset figures 4 [expr {[lindex $figures 4] + $length}]
    lassign [stretch_figures $entry $order] branch_steps leaf_steps length
    lset figures 1 [expr {[lindex $figures 1] + $branch_steps}]
    lset figures 3 [expr {[lindex $figures 3] + $leaf_steps}]
    lset figures 5 [expr {[lindex $figures 5] + $length}]

    # rewire the stretch in its new order
    set source [[[lindex $flops 0] findITerm SI] getNet]
    set old_nets {}
    foreach flop $flops {
      set si [$flop findITerm SI]
      lappend old_nets [[$si getNet] getName]
      $si disconnect
    }
    lappend old_nets [[$sink getNet] getName]
    $sink disconnect
    set previous $source
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
    }
    $sink connect $previous
    foreach name [lsort -unique $old_nets] {
      set old [$block findNet $name]
      if {$old ne "NULL" && $old ne $source} {
        drop_unloaded $old
      }
    }
  }
  set flop_count [llength [join [lmap stretch $stretches {lindex $stretch 0}]]]
  lassign $figures tree_before tree_after leaf_before leaf_after length_before length_after
  puts $report [format "%-6d %6d %9d %15d %14d %13d %12d %16.1f %15.1f" $chain $flop_count [llength $stretches] \
    $tree_before $tree_after $leaf_before $leaf_after [ord::dbu_to_microns $length_before] [ord::dbu_to_microns $length_after]]
  lset totals 0 [expr {[lindex $totals 0] + $flop_count}]
  for {set index 0} {$index < 6} {incr index} {
    lset totals [expr {$index + 1}] [expr {[lindex $totals [expr {$index + 1}]] + [lindex $figures $index]}]
  }
}
lassign $totals flop_total tree_before tree_after leaf_before leaf_after length_before length_after
puts $report [format "%-6s %6d %9s %15d %14d %13d %12d %16.1f %15.1f" total $flop_total - $tree_before $tree_after \
  $leaf_before $leaf_after [ord::dbu_to_microns $length_before] [ord::dbu_to_microns $length_after]]
puts $report "buffers dropped from reordered links: $dropped_buffers"
close $report
puts [read [open $reorder_report]]
