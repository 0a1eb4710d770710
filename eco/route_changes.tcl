# Nets that keep their wires are marked special while both routers run, and normal again
# after. The detailed router otherwise moves routed wires to make way for new ones (r10's eco
# redrew 11 such nets, two clock nets among them), and neither dont-touch nor wire type FIXED
# holds them.
proc hold_routed_nets {block} {
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net setSpecial
      lappend held $net
    }
  }
  return $held
}

# global and detailed route of the nets that have lost their wires, with every other net held
proc route_changes {block stage} {
  global rerouted
  set routed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend routed [$net getName]
      dict set rerouted [$net getName] 1
    }
  }
  set held [hold_routed_nets $block]
  puts "eco route $stage: [llength $routed] nets to route, [llength $held] held"
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/eco_route_${stage}_drc.rpt
  detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  foreach net $held {
    $net clearSpecial
  }
  foreach name $routed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "eco: net $name has no wire after the $stage route"
    }
  }
  if {[file size $report] > 0} {
    error "eco: violations left after the $stage route, see $report"
  }

  # the whole layout again, with the held nets back to normal
  set report $::env(REPORTS_DIR)/eco_route_${stage}_check.rpt
  drt::check_drc -output_file $report
  if {[file size $report] > 0} {
    error "eco: violations after the $stage route with every net normal, see $report"
  }
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}
