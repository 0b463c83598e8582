set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $env(FLOW_HOME)/platforms/asap7
set mode $env(TIMING_MODE)
set corner $env(TIMING_CORNER)
set tag [dict get {slow SS fast FF} $corner]

# One corner a session, because with two loaded the latency of a generated
# clock takes the slow delays up to its gate.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
    set view asap7sc7p5t_[string map [list % ${vt}_$tag] $group]
    if {[info exists env(TIMING_VIEWS)] && [string match SEQ* $group]} {
      read_liberty $env(TIMING_VIEWS)/$view
    } else {
      read_liberty $platform_dir/lib/NLDM/$view
    }
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
read_def $env(TIMING_DEF)

# The kit has one set of extraction rules, so every corner reads one SPEF.
read_spef $env(TIMING_SPEF)
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "ERROR parasitic annotation report not read"
  exit 1
}
puts "NOTE $unannotated drivers without parasitics"

set ::clock_tree_built 1
read_sdc $project_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]
suppress_message STA 1010
