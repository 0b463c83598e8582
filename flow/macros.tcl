proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Macros go on the site grid in x. In y their origin stays on a multiple of
# the M4 pitch, which puts every signal pin of both masters on an M4 track.
proc put_macro {inst x y orientation} {
  set x [snap_up $x $::macro_x_grid]
  set y [snap_up $y $::macro_y_grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return $x
}

# bank row
set banks [macros_of $bank_master]
if {[llength $banks] != 8} {
  error "expected 8 instances of $bank_master, found [llength $banks]"
}
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_width [expr {4 * $pair_width + 3 * $bank_back_gap}]
set bank_y [expr {$core_top - $north_corridor - $macro_halo_y - $bank_height}]
set south_band_height [expr {$bank_y - $macro_halo_y - $core_bottom}]
if {$south_band_height < $south_band} {
  error [format "south band %.1f um is below %.1f um" $south_band_height $south_band]
}

# Each pair faces a shared channel: the west bank is mirrored so that its
# pins, on the west edge in R0, come to its east edge.
set pair_step [snap_up [expr {$pair_width + $bank_back_gap}] $macro_x_grid]
set east_offset [snap_up [expr {$bank_width + $bank_channel}] $macro_x_grid]
set x [snap_up [expr {$center_x - $row_width / 2}] $macro_x_grid]
foreach {west east} $banks {
  put_macro $west $x $bank_y MY
  put_macro $east [expr {$x + $east_offset}] $bank_y R0
  set x [expr {$x + $pair_step}]
}

# read-beat FIFO beside the AXI4 read pins
set fifos [macros_of $fifo_master]
if {[llength $fifos] != 2} {
  error "expected 2 instances of $fifo_master, found [llength $fifos]"
}
set fifo [[ord::get_db] findMaster $fifo_master]
set fifo_width [ord::dbu_to_microns [$fifo getWidth]]
set axi_read_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] m_axi_*]]
set south_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $pin_layer_south] getPitch]]
set pin_pitch [expr {$pin_pitch_tracks * $south_pitch}]
set axi_read_span [expr {$axi_read_ports * $pin_pitch}]
set fifo_gap [expr {$axi_read_span + 2 * $fifo_gap_extra}]
set fifo_west_x [put_macro [lindex $fifos 0] [expr {$center_x - $fifo_gap / 2 - $fifo_width}] $core_bottom MY]
set fifo_east_x [put_macro [lindex $fifos 1] [expr {$center_x + $fifo_gap / 2}] $core_bottom R0]

# clock generation and registers east of the FIFO
set clkgen_left [expr {$fifo_east_x + $fifo_width + $macro_halo_x + $fifo_gap_extra}]
set regs_left [expr {$clkgen_left + [lindex $clkgen_box 0]}]
set test_right [expr {$fifo_west_x - $macro_halo_x - $fifo_gap_extra}]
