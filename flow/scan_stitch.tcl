lassign $scan_flop_map plain_prefix scan_prefix
set block [ord::get_db_block]

proc matches_any {name patterns} {
  set name [string map {\\ ""} $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc net_of {block inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# A tie cell and the buffers that placement put behind it go once the port
# that they held low is taken by its chain.
proc remove_dangling {net} {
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
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  if {[string match TIE* [[$inst getMaster] getName]] || [llength $inputs] == 1} {
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

# The clock domain of a flop is the net where its clock leaves clock
# generation or enters at a port. Buffers, inverters and clock gates on the
# way are passed through.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match $::clkgen_pattern [$inst getName]]} {
      return [$net getName]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [$net getName]
    }
  }
  error "clock of [$flop getName] does not reach a root"
}

# scan flops by domain, each in a serpentine over rows of 10 um
set stripe [ord::microns_to_dbu 10.0]
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match ${scan_prefix}* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $stripe}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend domains [clock_root $inst] [list $band $key $inst]
}

set order {}
set domain_of [dict create]
foreach root [lsort [dict keys $domains]] {
  set flops [lsort -integer -index 1 [dict get $domains $root]]
  foreach entry [lsort -integer -index 0 $flops] {
    lappend order [lindex $entry 2]
    dict set domain_of [lindex $entry 2] $root
  }
  puts [format "scan domain %s: %d flops" $root [llength $flops]]
}

# balanced cut into chains
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $scan_chain_count}]
  lappend chains [lrange $order $start [expr {$end - 1}]]
  set start $end
}

# A synchronizer's first stage never ends a chain: it trades places with the
# nearest flop before it that is not one.
set fixed_chains {}
foreach flops $chains {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![matches_any [[lindex $flops $index] getName] $sync_first_stage_patterns]} {
      break
    }
  }
  if {$index < 0} {
    error "a chain holds only synchronizer first stages"
  }
  set swap [lindex $flops $index]
  lset flops $index [lindex $flops $last]
  lset flops $last $swap
  lappend fixed_chains $flops
}

# stitch
set lockup [[ord::get_db] findMaster $lockup_master]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}
set lockups 0
set chain 0
foreach flops $fixed_chains {
  set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
  if {[$in_port getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $in_port connect $net
  }
  set previous_net [$in_port getNet]
  set previous_flop "NULL"
  foreach flop $flops {
    if {$previous_flop ne "NULL" && [dict get $domain_of $flop] ne [dict get $domain_of $previous_flop]} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$flop findITerm SI] connect $previous_net
    set previous_net [net_of $block $flop QN]
    set previous_flop $flop
  }

  # the output was tied low until now
  set tie_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous_net
  remove_dangling $tie_net
  puts [format "scan chain %d: %d flops" $chain [llength $flops]]
  incr chain
}
puts "scan stitch: $total flops in $scan_chain_count chains, $lockups lockup latches"

# Scan enable gets a tree by location: sinks are split in halves across the
# wider side until a group fits one buffer, and the buffers become the sinks
# of the next level.
proc split_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

set sinks {}
foreach inst [$block getInsts] {
  if {[string match ${scan_prefix}* [[$inst getMaster] getName]]} {
    lappend sinks [list {*}[$inst getLocation] [$inst findITerm SE]]
  }
}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm]
  }
}
# Clock gates that synthesis put in hold their test enable low. In shift it
# must open them, or the flops behind a closed gate drop out of their chain,
# so each such pin joins the scan_en tree. The clock generation's own gates
# stay as the RTL wires them.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clkgen.* [$inst getName]]} {
    lappend sinks [list {*}[$inst getLocation] [$inst findITerm SE]]
    incr gates
  }
}
puts "scan enable: $gates inferred clock gates opened in shift"

set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set buffers 0
while {[llength $sinks] > $scan_enable_fanout} {
  set next {}
  foreach group [split_groups $sinks $scan_enable_fanout] {
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_$buffers"]
    set net [odb::dbNet_create $block "scan_enable_net_$buffers"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach sink $group {
      lassign $sink sink_x sink_y iterm
      $iterm disconnect
      $iterm connect $net
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr buffers
  }
  set sinks $next
}
foreach sink $sinks {
  set iterm [lindex $sink 2]
  $iterm disconnect
  $iterm connect $scan_enable
}
puts "scan enable: $buffers buffers, at most $scan_enable_fanout loads each"
