source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/1_floorplan.odb
source $flow_dir/setup.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set [string tolower $layer]_strap] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default via arrays break the cut spacing rules of V6 and V8, so these two
# connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Macro grids keep a narrower halo than the rows, so that the core straps
# still reach the last rail below and above each macro.
set macro_halo [lrepeat 4 $macro_grid_halo]

# line banks
lassign $bank_m5_strap width spacing pitch offset
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -orient {R0 MY} -halo $macro_halo
add_pdn_stripe -grid banks -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# read-beat FIFO macros, up to the M8 straps
define_pdn_grid -name fifos -voltage_domains CORE -macro -cells $fifo_master -orient {R0 MY} -halo $macro_halo
foreach layer {M5 M6 M7} {
  lassign [set fifo_[string tolower $layer]_strap] width spacing pitch offset
  add_pdn_stripe -grid fifos -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}
add_pdn_connect -grid fifos -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid fifos -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/2_pdn.odb
write_def $layout_dir/2_pdn.def
