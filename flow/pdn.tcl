# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 rails on every row, M9 straps over the whole die, and via stacks from every M9
# strap straight down to the rails it crosses. The M9 pitch puts a strap of each supply over
# every context table, which is only 8.4 um wide.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 7.2 -offset 1.0 -spacing 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}

# macro grids
# the SRAMs carry their supplies on horizontal M4 stripes, which the M9 straps reach by via
# stacks. M8 straps join the M9 straps across the tower band only, because an M8 strap over
# the rows would cut every rail of the other supply below it off the stacks.
define_pdn_grid -name banks -macro -cells {fakeram7_256x256} -voltage_domains CORE
add_pdn_stripe -grid banks -layer M8 -width 1.6 -pitch 14.4 -offset 3.6 -spacing 5.6
add_pdn_connect -grid banks -layers {M4 M9} -cut_pitch {0.114 0.114}
# pdngen's default cut arrays between M8 and M9 break the deck's cut spacing
add_pdn_connect -grid banks -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name contexts -macro -cells {fakeregfile_64x64} -voltage_domains CORE
add_pdn_connect -grid contexts -layers {M4 M9} -cut_pitch {0.114 0.114}
