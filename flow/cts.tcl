source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/3_place.odb
source $flow_dir/setup.tcl
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The tree builder puts SRAM clock pins on a tree of their own, which runs
# ahead of the registers and costs hold buffers. Their pins leave the clock
# nets here and hang on the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $macro_clocks] macro clock pins held back"

# The forwarded clock would stay at the gate output, a whole tree ahead of
# the registers that the AXI4-Lite master times against it. It leaves the
# net too and gets a buffer of its own on the last level of the cfg tree.
set forwarded_port [$block findBTerm $forwarded_clock_port]
set forwarded_root [$forwarded_port getNet]
$forwarded_port disconnect
$forwarded_root rename ${forwarded_clock_port}_root

# The root cells of the clock generation are put in at the smallest drive.
# Each is swapped for its strongest SLVT form before the tree is built: the
# core root passes a clock gate and the OR, and every picosecond there counts
# against the 350 ps insertion limit.
set root_sizes {ICGx1_ASAP7_75t_* ICGx4_ASAP7_75t_SL OR3x1_ASAP7_75t_* OR3x4_ASAP7_75t_SL AO22x1_ASAP7_75t_* AO22x2_ASAP7_75t_SL AO22x2_ASAP7_75t_* AO22x2_ASAP7_75t_SL}
foreach inst [$block getInsts] {
  if {![string match u_clkgen.* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  foreach {pattern stronger} $root_sizes {
    if {[string match $pattern $master] && $master ne $stronger} {
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      puts "clock root: [$inst getName] $master -> $stronger"
      break
    }
  }
}

# A clock gate whose registers lie in groups far apart gets a copy for
# each further group, placed among its registers. Synthesis of the
# rolled-in sources gave clockgate$_795 six registers at x = 127 um and
# more at x = 209 um, and the tree under it clocked the first six 70 ps
# after every other core register (run record Revision 2.0).
proc register_groups {registers limit} {
  set groups {}
  foreach register $registers {
    lassign [$register getLocation] x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign [$member getLocation] member_x member_y
        if {abs($member_x - $x) + abs($member_y - $y) <= $limit} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [concat $rest [list [concat $joined [list $register]]]]
  }
  return $groups
}

set gate_limit [ord::microns_to_dbu $clock_gate_group_distance]
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match $clkgen_pattern [$gate getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set registers {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend registers [$iterm getInst]
    }
  }
  set groups [register_groups $registers $gate_limit]
  if {[llength $groups] < 2} {
    continue
  }

  # the group nearest the gate keeps it
  lassign [$gate getLocation] gate_x gate_y
  set nearest 0
  set best 1e18
  for {set index 0} {$index < [llength $groups]} {incr index} {
    foreach member [lindex $groups $index] {
      lassign [$member getLocation] member_x member_y
      set gap [expr {abs($member_x - $gate_x) + abs($member_y - $gate_y)}]
      if {$gap < $best} {
        set best $gap
        set nearest $index
      }
    }
  }
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $nearest} {
      continue
    }
    set group [lindex $groups $index]
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$gate_copies"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gate getName]_copy_${gate_copies}_gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach member $group {
      set pin [$member findITerm CLK]
      $pin disconnect
      $pin connect $net
      lassign [$member getLocation] member_x member_y
      incr x $member_x
      incr y $member_y
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
    puts [format "clock gate: %s copied for %d of its %d registers" [$gate getName] [llength $group] [llength $registers]]
    incr gate_copies
  }
}
puts "clock gate: $gate_copies copies for register groups over $clock_gate_group_distance um apart"

# The tree uses SLVT buffers to keep the fab and core insertion under 350 ps.
# They are a few hundred cells, far below the SLVT share.
unset_dont_use $clock_buffers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options
set_dont_use $clock_buffers

# The tree builder buffers scan_clk on its way into the fab root mux, which
# only scan shift selects. That buffer made the fab branch the latest in
# shift, so the mux input takes the buffer's input net again.
lassign $fab_scan_pin mux_name mux_pin
set mux_input [[$block findInst $mux_name] findITerm $mux_pin]
set scan_driver [[$mux_input getNet] getFirstOutput]
if {$scan_driver ne "NULL" && [string match BUF* [[[$scan_driver getInst] getMaster] getName]]
    && [llength [[$mux_input getNet] getITerms]] == 2} {
  set scan_buffer [$scan_driver getInst]
  set buffered_net [$mux_input getNet]
  set scan_net [[$scan_buffer findITerm A] getNet]
  $mux_input disconnect
  puts "clock tree: [$scan_buffer getName] ([[$scan_buffer getMaster] getName]) in front of $mux_name/$mux_pin removed"
  odb::dbInst_destroy $scan_buffer
  odb::dbNet_destroy $buffered_net
  $mux_input connect $scan_net
} else {
  puts "clock tree: no buffer of its own in front of $mux_name/$mux_pin"
}

# register leaves below a clock net, through the buffers and inverters of the tree
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]}]
}

proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential]} {
        set has_register 1
      }
    }
    if {$has_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# clock arrival at every register pin, from the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrival [dict create]
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
    dict set register_arrival [get_full_name $pin] $arrival
  }
}

proc leaf_arrival {net} {
  set latest ""
  foreach iterm [$net getITerms] {
    set key [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {[dict exists $::register_arrival $key]} {
      set arrival [dict get $::register_arrival $key]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

# Leaves of one root differ in depth and load. A copy of a shallow leaf's
# driver clocked two SRAMs 45 ps ahead of every register, and copies fed from
# a leaf 67 um away came 20 ps after its registers. So the leaf is chosen by
# its registers' arrival plus about 0.3 ps a micrometre of wire to the pin,
# aimed at the median arrival of the root, and the leaves are listed before
# the first copy joins the tree.
set wire_ps_per_um 0.3
set timed_leaves [dict create]
proc timed_leaves_of {root} {
  set name [$root getName]
  if {[dict exists $::timed_leaves $name]} {
    return [dict get $::timed_leaves $name]
  }
  set timed {}
  foreach net [leaf_nets $root] {
    set arrival [leaf_arrival $net]
    if {$arrival ne ""} {
      lappend timed [list $net $arrival]
    }
  }
  if {![llength $timed]} {
    error "no timed register leaf below $name"
  }
  set sorted [lsort -real -index 1 $timed]
  set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
  puts [format "clock tree: %s has %d leaves, median arrival %.1f ps" $name [llength $timed] $median]
  dict set ::timed_leaves $name [list $median $timed]
  return [list $median $timed]
}

# Distance from a point to the nearest register pin of a leaf, where the
# router will join a new load.
proc sink_distance {net x y} {
  set best 1e12
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found} {
      set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
  }
  return $best
}

proc nearest_leaf {root x y} {
  lassign [timed_leaves_of $root] median timed
  set best NULL
  set best_distance 1e12
  set best_cost 1e12
  foreach leaf $timed {
    lassign $leaf net arrival
    set distance [sink_distance $net $x $y]
    set estimate [expr {$arrival + $::wire_ps_per_um * [ord::dbu_to_microns $distance]}]
    set cost [expr {abs($estimate - $median)}]
    if {$cost < $best_cost - 1.0 || ($cost < $best_cost + 1.0 && $distance < $best_distance)} {
      set best $net
      set best_distance $distance
      set best_cost $cost
      set best_estimate $estimate
    }
  }
  return [list $best $best_distance $best_estimate]
}

# A copy of the leaf driver nearest a point, fed from the same net and
# placed at the point, drives a load of its own at the depth of the registers.
proc add_leaf_copy {root x y name} {
  set block [ord::get_db_block]
  lassign [nearest_leaf $root $x $y] leaf distance estimate
  if {$leaf eq "NULL"} {
    error "no register leaf below [$root getName] for $name"
  }
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set driver [odb::dbInst_create $block [$leaf_driver getMaster] ${name}_driver]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm [$leaf_driver getITerms] {
    set copy [$driver findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      $copy connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      $copy connect $net
    }
  }
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  puts [format "clock tree: %s from the input of %s, %.1f um away, about %.1f ps" $name [$leaf_driver getName] \
    [ord::dbu_to_microns $distance] $estimate]
  return $net
}

# The SRAM clock pins carry 25 fF each and sit at the far end of their
# macro from the registers, so each gets a copy instead of a share of a leaf.
foreach pair $macro_clocks {
  lassign $pair iterm root
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  set name [string map {. _ [ _ ] _ \\ ""} [$inst getName]]_[[$iterm getMTerm] getName]
  $iterm connect [add_leaf_copy $root $x $y $name]
}

# forwarded clock at the depth of the registers
set port_box [[lindex [$forwarded_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
$forwarded_port connect [add_leaf_copy $forwarded_root $port_x [[$block getCoreArea] yMin] $forwarded_clock_port]
detailed_placement
global_connect

write_db $layout_dir/4_1_cts.odb
write_def $layout_dir/4_1_cts.def
