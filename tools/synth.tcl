set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, three thresholds, macros last
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ_%_SS_nldm_220123.lib INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Flops must map to DFFHQN, which the layout swaps for SDFH, so every flop
# without a scan twin is barred. The smallest drive strengths are barred as
# in the platform's own flow, and every clock gate but the one that is inferred.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use ICGx1_ASAP7_75t_R

# registers keep their names and count for the rtl check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# clock gates on register enables
set_clock_gating -cells ICGx1_ASAP7_75t_R

set_thread_count 4
read_rtl -top toroa_dtl $sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_hints $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
write_netlist $out_dir/toroa_dtl.v
