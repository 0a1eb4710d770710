set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# libraries
# the first library sets the time unit (ps), so the macros, in ns, are read last.
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach family {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# cells
# DFFHQx4 and the low-phase flops have no scan twin, and the scan cells come in after the
# floorplan. SLVT is kept to logic gates, so that flops and clock gates stay R or L.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}
set_dont_use {DFF*_SL ICG*_SL TIE*_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# design
# the SRAMs stay library cells, also where a simulation model of them is among the sources
read_rtl -top $top -blackbox fakeram7_256x256 -blackbox fakeregfile_64x64 {*}$::env(DESIGN_FILES)

# registers
# registers keep their names and stored polarity, and equal or constant ones are not merged,
# so that the register-by-register checks against the RTL hold.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
