# M6 reserve
# The SRAMs block M1 to M4, so wires that cross a context table or the tower band east to
# west have only M6, and the router's flat reserve of a quarter of the tracks left M6
# short beside the four context tables. M6 has no cell pins to reach, so it keeps a
# smaller reserve, or none.
set_global_routing_layer_adjustment M6 $::env(M6_ADJUSTMENT)
puts "route layers: M6 adjustment $::env(M6_ADJUSTMENT)"
