source $::env(PROJECT_DIR)/flow/scan_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [port_net $block scan_en]

# flops with a scan twin
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# synchronizer first stages
# A flop whose data pin is driven by a flop of the other clock, through no more than buffers
# and inverters, is the first stage of a synchronizer. It keeps its plain cell, so that nothing but the next stage reads it.
set first_stages {}
foreach inst $flops {
  set source [pin_source [$inst findITerm D]]
  if {$source ne "NULL" && [[$source getMaster] isSequential] && [clock_root $source] ne [clock_root $inst]} {
    lappend first_stages [$inst getName]
  }
}

# swap
# the scan cell has the same clock, data and QN pins, so the flop's nets move over unchanged
# and the test pins are added: enable now, scan input at stitching.
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  if {$name in $first_stages} {
    continue
  }
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour
  set scan_cell [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_cell findITerm $pin] connect $net
    }
  }
  [$scan_cell findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan_cell rename $name
  incr swapped
}

# clock gate test enables
# gates whose test enable was left tied would stop the clock in shift, so they take scan_en.
set tied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[[$net getFirstOutput] getInst] getMaster]
    if {![string match TIE* [$driver getName]]} {
      continue
    }
  }
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect $scan_en
  incr tied
}

puts "scan: $swapped flops swapped to scan cells, [llength $first_stages] synchronizer first stages kept plain, $tied clock gate test enables tied to scan_en"
