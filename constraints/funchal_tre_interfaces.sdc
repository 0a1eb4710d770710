set clk_period [get_property [get_clocks clk] period]
set pclk_period [get_property [get_clocks pclk] period]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so their cell delays take a 10% derate in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drive and load of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets are shares of the port's clock period, counted from the mean clock arrival
# at the registers. PORT_BUDGETS=eco times the layout against the tighter eco values.
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

set budgets base
if {[info exists ::env(PORT_BUDGETS)]} {
  set budgets $::env(PORT_BUDGETS)
}
if {$mode eq "shift"} {
  set desc_share 0.50
  set rel_share 0.50
} elseif {$budgets eq "eco"} {
  set desc_share 0.50
  set rel_share 0.55
} else {
  set desc_share 0.40
  set rel_share 0.45
}

# descriptors in, west edge
set desc_inputs [get_ports {desc_in_valid desc_in_data[*]}]
set_input_delay {*}$clk_arrival -max [expr {$desc_share * $clk_period}] $desc_inputs
set_input_delay {*}$clk_arrival -min 0 $desc_inputs
set_output_delay {*}$clk_arrival -max [expr {$desc_share * $clk_period}] [get_ports desc_in_ready]
set_output_delay {*}$clk_arrival -min 0 [get_ports desc_in_ready]

# released descriptors out, east edge
set rel_outputs [get_ports {rel_out_valid rel_out_data[*]}]
set_output_delay {*}$clk_arrival -max [expr {$rel_share * $clk_period}] $rel_outputs
set_output_delay {*}$clk_arrival -min 0 $rel_outputs
set_input_delay {*}$clk_arrival -max [expr {$rel_share * $clk_period}] [get_ports rel_out_ready]
set_input_delay {*}$clk_arrival -min 0 [get_ports rel_out_ready]

# through bus, north to south
set through_inputs [get_ports {through_in_valid through_in_data[*]}]
set through_outputs [get_ports {through_out_valid through_out_data[*]}]
set_input_delay {*}$clk_arrival -max [expr {0.50 * $clk_period}] $through_inputs
set_input_delay {*}$clk_arrival -min 0 $through_inputs
set_output_delay {*}$clk_arrival -max [expr {0.50 * $clk_period}] $through_outputs
set_output_delay {*}$clk_arrival -min 0 $through_outputs

# apb, west edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_arrival -max [expr {0.50 * $pclk_period}] $apb_inputs
set_input_delay {*}$pclk_arrival -min 0 $apb_inputs
set_output_delay {*}$pclk_arrival -max [expr {0.50 * $pclk_period}] $apb_outputs
set_output_delay {*}$pclk_arrival -min 0 $apb_outputs

# scan, west edge
# chains never mix clocks. The stitching puts the pclk registers on the last chain, so its
# ports are timed against pclk and the other fifteen against clk, with the shift budget in
# both modes.
set clk_scan_ports {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
  lappend clk_scan_ports "scan_in\[$chain\]"
}
set clk_scan_inputs [get_ports $clk_scan_ports]
set clk_scan_outputs [get_ports [string map {scan_in scan_out} $clk_scan_ports]]
set_input_delay {*}$clk_arrival -max [expr {0.50 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_scan_inputs
set_output_delay {*}$clk_arrival -max [expr {0.50 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_arrival -max [expr {0.50 * $pclk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_arrival -max [expr {0.50 * $pclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_arrival -min 0 [get_ports {scan_out[15]}]

# test pins left free in the layout flow
set test_pins_free [expr {[info exists ::env(TEST_PINS)] && $::env(TEST_PINS) eq "free"}]
if {$mode eq "func" && $test_pins_free} {
  set test_pins [get_ports {scan_en test_mode}]
  set_input_delay {*}$clk_arrival -max [expr {0.50 * $clk_period}] $test_pins
  set_input_delay {*}$clk_arrival -min 0 $test_pins
  # the test pins are constant in func and switch at the 10 ns shift clock, so their
  # setup is not held to the core clock. Hold stays, for the scan paths.
  set_false_path -setup -from $test_pins
}

# resets
# both resets assert asynchronously and are released through their two-flop synchronizers.
# the raw inputs are bounded to one core period and have no hold requirement. The bound is
# 1.2 ns at 830 MHz, the period rounded down, and the period itself at 1 GHz, in both modes.
set crossing_bound 1200
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
  set crossing_bound [expr {min(1200, $::env(CLOCK_PERIOD_PS))}]
}
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossings
# the APB request and acknowledge cross through synchronizers, and the data words they
# qualify are held stable while the other side reads them. Each crossing is bounded to one
# core period so the handshake stays in step, and has no hold requirement.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
