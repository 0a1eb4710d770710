set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach family {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# slow corner, ideal clocks
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end -path_group clk
