source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# physical views
if {[ord::get_db_block] eq "NULL"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# timing views, slow and fast
# A session that must time a divided clock as sign-off does loads one corner
# only, because with both loaded its latency at the fast corner takes the slow
# delays up to its gate.
set report_corners [setting_from_env LAYOUT_CORNERS $report_corners]
define_corners {*}$report_corners
set lib_dir $platform_dir/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
  if {$corner ni $report_corners} {
    continue
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$tag] $group]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# wire parasitics
source $platform_dir/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops any drop
# analysis of the mesh, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# The platform prices clock wires at about 2.7 times the resistance of M5,
# where the clock nets are routed, so they are estimated with M5.
set_wire_rc -clock -layer M5
