source $::env(PROJECT_DIR)/flow/scan_common.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# scan flops by clock
set by_clock [dict create clk {} pclk {}]
# spare flops keep their scan pins tied and stay off the chains
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {![dict exists $by_clock $root]} {
    error "scan: [$inst getName] is clocked from '$root', which no chain takes"
  }
  lassign [$inst getLocation] x y
  dict lappend by_clock $root [list $x $y $inst]
}
if {[llength [dict get $by_clock pclk]] == 0} {
  error "scan: no pclk scan flops for the last chain"
}

# chain order
# the pclk flops form the last chain. The clk flops are cut into vertical stripes of equal
# count from west to east, one chain each, and every stripe is walked north and south in
# turn so that consecutive flops stay close.
set clk_flops [lsort -integer -index 0 [dict get $by_clock clk]]
set clk_chains [expr {$chains - 1}]
set per_chain [expr {([llength $clk_flops] + $clk_chains - 1) / $clk_chains}]
set order {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set stripe [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set direction [expr {$chain % 2 ? "-decreasing" : "-increasing"}]
  lappend order [lsort -integer -index 1 $direction $stripe]
}
lappend order [lsort -integer -index 1 [dict get $by_clock pclk]]

# stitch
# ASAP7 scan flops have only QN, so each chain inverts the data at every flop.
set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
set scan_output_buffers 0
puts $report "chain\tposition\tinstance\tclock"
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [expr {$chain == $chains - 1 ? "pclk" : "clk"}]
  set previous [port_net $block "scan_in\[$chain\]"]
  set position 0
  foreach entry [lindex $order $chain] {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $previous
    }
    puts $report "$chain\t$position\t[$inst getName]\t$clock"
    incr position
  }

  # the scan output drops the tie that synthesis put on it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set driver [$tie_net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tie_net
    }
  }

  # scan output buffer
  # Sign-off wants a buffer between every switching port and its logic. Where the chain's
  # last flop also drives logic, SCAN_OUTPUT_BUFFER gives the port a buffer of its own,
  # held from repair, in place of one that repair may or may not insert.
  if {[info exists ::env(SCAN_OUTPUT_BUFFER)] && [llength [$previous getITerms]] > 1} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUTPUT_BUFFER)] "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "scan_out_buffer_${chain}_port"]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $port_net setDoNotTouch 1
    incr scan_output_buffers
  }
}
close $report
if {$scan_output_buffers > 0} {
  global_connect
}
puts "scan: [llength $clk_flops] clk flops in $clk_chains chains of up to $per_chain, [llength [dict get $by_clock pclk]] pclk flops in chain [expr {$chains - 1}], $scan_output_buffers scan output buffers"
