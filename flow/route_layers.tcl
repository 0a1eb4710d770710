# M6 reserve
# The SRAMs block M1 to M4, so wires that cross a context table or the tower band east to
# west have only M6, and the router's flat reserve of a quarter of the tracks left M6
# short beside the four context tables. M6 has no cell pins to reach, so it keeps a
# smaller reserve, or none.
set_global_routing_layer_adjustment M6 $::env(M6_ADJUSTMENT)
puts "route layers: M6 adjustment $::env(M6_ADJUSTMENT)"

# port nets held again
# Repair after placement can hang logic on an input port whose only load was an inverter,
# which the placement stage leaves free (rel_out_ready fed an OR2 beside its buffer in the
# 1 GHz grade of run r17). With PORT_NETS_AT_ROUTE=1 the port buffer stage runs again
# before global routing.
if {[info exists ::env(PORT_NETS_AT_ROUTE)] && $::env(PORT_NETS_AT_ROUTE) eq "1"} {
  source $::env(PROJECT_DIR)/flow/port_buffers.tcl
  if {$inserted > 0} {
    detailed_placement
    check_placement -verbose
  }
}
