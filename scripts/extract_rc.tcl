set platform_dir $env(FLOW_HOME)/platforms/asap7
set def_file $env(CHECK_DEF)
set spef_file $env(CHECK_SPEF)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $def_file

# An unrouted layout has nothing to extract and must not pass as one.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "extract: $routed nets with routing"
if {$routed == 0} {
  puts "ERROR $def_file has no routed net"
  exit 1
}

# The technology LEF gives the cuts no resistance. The platform's RC script
# sets them, as sign-off's extraction does, and takes its units from a cell
# library, so one is read first.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
source $platform_dir/setRC.tcl
if {[[[ord::get_db_tech] findLayer V1] getResistance] <= 0} {
  puts "ERROR the cut layers have no resistance"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
