set mode func

# core clock
# CLOCK_PERIOD_PS selects the speed grade: 1204 ps for 830 MHz, 1000 ps for the 1 GHz grade
set clk_period_ps 1204
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
  set clk_period_ps $::env(CLOCK_PERIOD_PS)
}
create_clock -name clk -period $clk_period_ps [get_ports clk]
set_clock_uncertainty -setup 36 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# apb clock, unrelated to clk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# test pins
# both are held at 0 in functional mode. The layout flow sets TEST_PINS=free so that the
# scan paths, which only this SDC reaches there, still get hold repair.
if {![info exists ::env(TEST_PINS)] || $::env(TEST_PINS) ne "free"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

source constraints/funchal_tre_interfaces.sdc
