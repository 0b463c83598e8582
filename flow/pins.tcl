proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# bus bits in order, then the single pins in the order given
proc ordered_ports {patterns} {
  set ordered {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [ports_matching [list $pattern $pattern\\\[*]]] {
      if {[lsearch -exact $ordered $name] < 0} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}

proc track_origin {layer_name axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set coordinates [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [ord::dbu_to_microns [lindex $coordinates 0]]
}

proc track_pitch {layer_name} {
  return [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer_name] getPitch]]
}

# Pins of one group go side by side on every n-th track, centred on x.
proc place_edge_row {names layer center_x edge_y tracks} {
  set pitch [expr {$tracks * [track_pitch $layer]}]
  set origin [track_origin $layer x]
  set start [expr {$center_x - ([llength $names] - 1) * $pitch / 2.0}]
  set start [expr {$origin + round(($start - $origin) / [track_pitch $layer]) * [track_pitch $layer]}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $start $edge_y] -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}

# south edge
set axi_read [ordered_ports {m_axi_araddr m_axi_arlen m_axi_arcache m_axi_arprot m_axi_arqos
  m_axi_arvalid m_axi_arready m_axi_rdata m_axi_rresp m_axi_rlast m_axi_rvalid m_axi_rready}]
place_edge_row $axi_read $pin_layer_south $center_x 0 $pin_pitch_tracks

set clock_control [ordered_ports {fab_clk core_a_clk core_b_clk pix_clk scan_clk cfg_clk_out
  core_clk_sel fab_rst_n core_rst_n pix_rst_n}]
place_edge_row $clock_control $pin_layer_south [expr {$clkgen_left + [lindex $clkgen_box 0] / 2}] 0 $pin_pitch_tracks

set axi_lite [ordered_ports {s_axil_awaddr s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb
  s_axil_wvalid s_axil_wready s_axil_bresp s_axil_bvalid s_axil_bready s_axil_araddr
  s_axil_arvalid s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready irq}]
place_edge_row $axi_lite $pin_layer_south [expr {$regs_left + [lindex $regs_box 0] / 2}] 0 $pin_pitch_tracks

set test [ordered_ports {scan_mode scan_en scan_in scan_out}]
set test_width [expr {[llength $test] * $pin_pitch_tracks * [track_pitch $pin_layer_south]}]
place_edge_row $test $pin_layer_south [expr {$test_right - $test_width / 2}] 0 $pin_pitch_tracks

# north edge
set pixel [ordered_ports {pix_data pix_valid pix_sof pix_eol pix_ready}]
place_edge_row $pixel $pin_layer_north $center_x $die_height $pin_pitch_tracks

# Pass-through bit i enters west and leaves east at the same height, so the
# copies of the block abut. Even bits use the first layer, odd bits the second.
# Heights under a supply strap of the same layer are skipped, because the
# wire from such a pin could not run straight into the core.
proc under_strap {y layer} {
  set name [string tolower $layer]_strap
  if {![info exists ::$name]} {
    return 0
  }
  lassign [set ::$name] width spacing pitch offset
  set clearance [expr {[track_pitch $layer] / 2.0}]
  set low [expr {$::core_bottom + $offset - $width / 2.0 - $clearance}]
  set span [expr {2.0 * $width + $spacing + 2.0 * $clearance}]
  set phase [expr {fmod($y - $low, $pitch)}]
  return [expr {$phase >= 0 && $phase < $span}]
}

set bus_in [ordered_ports $passthru_inputs]
set bus_width [llength $bus_in]
set free_heights {}
foreach layer $pin_layers_bus {
  set step [track_pitch $layer]
  set origin [track_origin $layer y]
  set heights {}
  set y [expr {$origin + ceil(($corridor_bottom - $origin) / $step) * $step}]
  while {$y <= $core_top} {
    if {[under_strap $y $layer]} {
      set y [expr {$y + $step}]
    } else {
      lappend heights $y
      set y [expr {$y + $bus_pitch_tracks * $step}]
    }
  }
  lappend free_heights $heights
}

# The second layer takes every other bit as far as its heights go, and the
# first layer the rest, spread evenly over the bus.
set second_bits [expr {min($bus_width / 2, [llength [lindex $free_heights 1]])}]
set layer_bits [list {} {}]
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set second [expr {($bit + 1) * $second_bits / $bus_width - $bit * $second_bits / $bus_width}]
  lset layer_bits $second [concat [lindex $layer_bits $second] $bit]
}
foreach layer $pin_layers_bus heights $free_heights bits $layer_bits {
  if {[llength $heights] < [llength $bits]} {
    error "north corridor holds [llength $heights] pins on $layer, [llength $bits] needed"
  }
  set index [expr {([llength $heights] - [llength $bits]) / 2}]
  foreach bit $bits {
    set y [lindex $heights $index]
    place_pin -pin_name ${passthru_inputs}\[$bit\] -layer $layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name ${passthru_outputs}\[$bit\] -layer $layer -location [list $die_width $y] -force_to_die_boundary
    incr index
  }
}

# every port has a place
set grouped [concat $axi_read $clock_control $axi_lite $test $pixel \
  [ordered_ports $passthru_inputs] [ordered_ports $passthru_outputs]]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $grouped [$bterm getName]] < 0} {
    error "port [$bterm getName] has no pin group"
  }
}
