proc area_of {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# standard cells with a signal pin, so neither macros nor taps, fillers and decaps
proc is_placed_cell {master} {
  if {[$master isBlock] || [$master isPad] || [$master isCover]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc is_tie {master} {
  return [string match CORE_TIE* [$master getType]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# sinks of a cell's output through buffers and inverters: a list of {kind name}
proc forward_sinks {inst} {
  set sinks {}
  set output [buffer_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return $sinks
  }
  set queue [list [$output getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list output_port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $load]} {
        set next [buffer_output $load]
        if {$next ne "NULL" && [$next getNet] ne "NULL"} {
          lappend queue [$next getNet]
        }
      } elseif {[$master isBlock]} {
        lappend sinks [list sram_input [$load getName]/$pin]
      } elseif {[string match ICG* [$master getName]]} {
        lappend sinks [list [expr {$pin eq "CLK" ? "logic" : "clock_gate_enable"}] [$load getName]/$pin]
      } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
        set kind [dict create D flop_d SI scan_in]
        lappend sinks [list [expr {[dict exists $kind $pin] ? [dict get $kind $pin] : "logic"}] [$load getName]/$pin]
      } else {
        lappend sinks [list logic [$load getName]/$pin]
      }
    }
  }
  return $sinks
}

# driver of a cell's input back through buffers and inverters: {kind name instance}
proc backward_source {inst} {
  set iterm [buffer_input $inst]
  for {set depth 0} {$depth < 128} {incr depth} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return [list none "" NULL]
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list input_port [$bterm getName] NULL]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none "" NULL]
    }
    set source [$driver getInst]
    if {![is_buffer $source]} {
      return [list cell [$source getName] $source]
    }
    set iterm [buffer_input $source]
  }
  return [list none "" NULL]
}

proc clock_net {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

# synthesized cells
# Synthesis leaves one tie cell of each kind, and the floorplan's tie repair replaces them by
# a cell per load, so every tie cell in the floorplan database counts as added by the flow.
set synth_db $::env(CELL_CAUSES_SYNTH_DB)
set layout_db $::env(CELL_CAUSES_DB)
read_db $synth_db
set synthesized [dict create]
set synthesized_area 0.0
set synthesized_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![is_placed_cell $master]} {
    continue
  }
  if {[is_tie $master]} {
    incr synthesized_ties
    continue
  }
  dict set synthesized [$inst getName] [list [$master getName] [area_of $master]]
  set synthesized_area [expr {$synthesized_area + [area_of $master]}]
}
set synthesized_count [dict size $synthesized]
if {$synthesized_count == 0} {
  error "cell causes: no cells in $synth_db"
}
puts "cell causes: $synthesized_count synthesized cells and $synthesized_ties tie cells in $synth_db"

# layout
# The floorplan database holds the libraries, so a DEF of the layout is read into it in
# place of its block.
odb::dbChip_destroy [[ord::get_db] getChip]
if {[file extension $layout_db] eq ".def"} {
  read_def $layout_db
} else {
  read_db $layout_db
}
set block [ord::get_db_block]

# cause of every placed cell
set rows {
  kept "synthesized, master kept"
  threshold "synthesized, threshold voltage changed"
  resized "synthesized, resized"
  hold_scan "hold repair, scan hops"
  hold_shared "hold repair, scan hops shared with functional loads"
  hold_flop_d "hold repair, flop D pins"
  hold_sram_input "hold repair, SRAM inputs"
  hold_clock_gate_enable "hold repair, clock gate enables"
  hold_logic "hold repair, logic gate inputs"
  hold_port "hold repair, port paths"
  hold_none "hold repair, no path found"
  setup_buffer "setup repair, buffers (rebuffer, split, clone)"
  setup_logic "setup repair, rebuilt logic"
  design_buffer "design repair, buffers (slew, cap, fanout, length)"
  clock_tree "clock tree buffers and inverters"
  clock_root "clock root buffer"
  sram_clock "SRAM clock buffers"
  tie "tie cells"
  port_buffer "port buffers"
  other "other"
}
set count [dict create]
set area [dict create]
set change [dict create]
foreach {key label} $rows {
  dict set count $key 0
  dict set area $key 0.0
  dict set change $key 0.0
}
set others {}
set hold_cells {}
set placed 0
set placed_area 0.0
set present [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_placed_cell $master]} {
    continue
  }
  set name [$inst getName]
  set cell_area [area_of $master]
  incr placed
  set placed_area [expr {$placed_area + $cell_area}]
  set delta $cell_area
  if {[is_tie $master]} {
    set key tie
  } elseif {[dict exists $synthesized $name]} {
    dict set present $name 1
    lassign [dict get $synthesized $name] old_master old_area
    set key resized
    if {$old_master eq [$master getName]} {
      set key kept
    } elseif {[regsub {_[A-Z]+$} $old_master ""] eq [regsub {_[A-Z]+$} [$master getName] ""]} {
      set key threshold
    }
    set delta [expr {$cell_area - $old_area}]
  } elseif {[regexp {^hold\d+$} $name]} {
    set key hold
    lappend hold_cells $inst
  } elseif {[regexp {^(rebuffer|split|clone|gate_clone)\d+$} $name]} {
    set key setup_buffer
  } elseif {[regexp {^remap\d+$} $name]} {
    set key setup_logic
  } elseif {[regexp {^(load_slew|slew|wire|max_cap|max_length|fanout)\d+$} $name]} {
    set key design_buffer
  } elseif {[regexp {^(clkbuf|clkinv|clkload)_} $name]} {
    set key clock_tree
  } elseif {$name eq "clock_root_buffer"} {
    set key clock_root
  } elseif {[regexp {^sram_clock_buffer_\d+$} $name]} {
    set key sram_clock
  } elseif {[regexp {^(input|output)\d+$} $name]} {
    set key port_buffer
  } else {
    set key other
    lappend others "$name ([$master getName])"
  }
  if {$key eq "hold"} {
    continue
  }
  dict incr count $key
  dict set area $key [expr {[dict get $area $key] + $cell_area}]
  dict set change $key [expr {[dict get $change $key] + $delta}]
}

# path of each hold cell
# A cell on a net from an input port or to an output port is on a port path. Otherwise a
# cell whose sinks, through buffers and inverters, are all scan inputs sits on a scan hop.
# Repair sometimes pads a register's whole fanout, scan input and functional loads alike,
# and such cells get a row of their own. A functional path is named by its most telling
# sink, a register's D pin ahead of an SRAM input, a clock gate enable and a logic gate.
foreach inst $hold_cells {
  set sinks [forward_sinks $inst]
  lassign [backward_source $inst] source_kind source_name source
  set kinds [lsort -unique [lmap sink $sinks { lindex $sink 0 }]]
  if {$source_kind eq "input_port" || "output_port" in $kinds} {
    set key hold_port
  } elseif {[llength $kinds] == 0} {
    set key hold_none
  } elseif {$kinds eq "scan_in"} {
    set key hold_scan
  } elseif {"scan_in" in $kinds} {
    set key hold_shared
  } else {
    foreach kind {flop_d sram_input clock_gate_enable logic} {
      if {$kind in $kinds} {
        set key hold_$kind
        break
      }
    }
  }
  set cell_area [area_of [$inst getMaster]]
  dict incr count $key
  dict set area $key [expr {[dict get $area $key] + $cell_area}]
  dict set change $key [expr {[dict get $change $key] + $cell_area}]
}

# synthesized cells removed
set removed 0
set removed_area 0.0
dict for {name entry} $synthesized {
  if {![dict exists $present $name]} {
    incr removed
    set removed_area [expr {$removed_area + [lindex $entry 1]}]
  }
}

# scan hops
# Every scan input is traced back to the register that launches it, and the hop is counted
# by whether the two registers' clock pins sit on one net.
set hop_table [dict create]
foreach group {same other} {
  dict set hop_table $group [dict create hops 0 padded 0 cells 0]
}
set unlaunched 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set hold_count 0
  set iterm $si
  set launch NULL
  for {set depth 0} {$depth < 128} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getFirstOutput] eq "NULL"} {
      break
    }
    set driver [[$net getFirstOutput] getInst]
    if {![is_buffer $driver]} {
      set launch $driver
      break
    }
    if {[regexp {^hold\d+$} [$driver getName]]} {
      incr hold_count
    }
    set iterm [buffer_input $driver]
  }
  if {$launch eq "NULL" || [$launch findITerm SI] eq "NULL"} {
    incr unlaunched
    continue
  }
  set group [expr {[clock_net $launch] eq [clock_net $inst] ? "same" : "other"}]
  dict with hop_table $group {
    incr hops
    incr cells $hold_count
    if {$hold_count > 0} {
      incr padded
    }
  }
}

# checks
set failures {}
set row_sum 0
foreach {key label} $rows {
  incr row_sum [dict get $count $key]
}
if {$row_sum != $placed} {
  lappend failures "the rows sum to $row_sum cells, and the layout places $placed"
}
set kept_or_resized [expr {[dict get $count kept] + [dict get $count threshold] + [dict get $count resized]}]
if {$kept_or_resized + $removed != $synthesized_count} {
  lappend failures "$kept_or_resized synthesized cells kept or resized and $removed removed, against $synthesized_count"
}
set scan_hold_cells 0
dict for {group entry} $hop_table {
  incr scan_hold_cells [dict get $entry cells]
}
set scan_fed [expr {[dict get $count hold_scan] + [dict get $count hold_shared]}]
if {$scan_hold_cells != $scan_fed} {
  lappend failures "the scan hops carry $scan_hold_cells hold cells, and $scan_fed hold cells feed scan inputs"
}
if {[info exists ::env(CELL_CAUSES_EXPECT)] && $::env(CELL_CAUSES_EXPECT) ne ""} {
  lassign $::env(CELL_CAUSES_EXPECT) expected_cells expected_area
  set compared "equal to the sign-off figures ($expected_cells cells, $expected_area um2)"
  if {$placed != $expected_cells || abs($placed_area - $expected_area) > 0.01} {
    lappend failures [format "the layout places %d cells of %.3f um2, and sign-off counted %d of %.3f um2" \
      $placed $placed_area $expected_cells $expected_area]
    set compared "not equal to the sign-off figures ($expected_cells cells, $expected_area um2)"
  }
} else {
  set compared "not compared with sign-off figures"
}

# table
proc table_rule {widths} {
  return [join [lmap width $widths { string repeat = $width }] "  "]
}
proc table_line {widths cells} {
  set line {}
  foreach width $widths cell $cells {
    lappend line [format "%-${width}s" $cell]
  }
  return [string trimright [join $line "  "]]
}
set widths {52 8 12 12}
set lines {}
lappend lines [table_rule $widths]
lappend lines [table_line $widths {Cells Count {Area (um2)} {Change (um2)}}]
lappend lines [table_rule $widths]
foreach {key label} $rows {
  lappend lines [table_line $widths [list $label [dict get $count $key] \
    [format %.3f [dict get $area $key]] [format %+.3f [dict get $change $key]]]]
}
set added_area [expr {$placed_area - $synthesized_area + $removed_area}]
lappend lines [table_line $widths [list "placed cells" $placed [format %.3f $placed_area] [format %+.3f $added_area]]]
lappend lines [table_line $widths [list "synthesized, removed" $removed [format %.3f $removed_area] \
  [format %+.3f [expr {-$removed_area}]]]]
lappend lines [table_rule $widths]
lappend lines ""
lappend lines [format "Placed cells are the standard cells with a signal pin, so macros, taps, fillers and\
decaps are left out. Synthesized cells are the %d cells of the floorplan database other\
than its %d tie cells, %.3f um2. The layout keeps %d of them and adds %d cells, so\
%d - %d + %d = %d placed cells of %.3f + %.3f - %.3f = %.3f um2. The total is %s." \
  $synthesized_count $synthesized_ties $synthesized_area $kept_or_resized [expr {$placed - $kept_or_resized}] \
  $synthesized_count $removed [expr {$placed - $kept_or_resized}] $placed \
  $synthesized_area $added_area $removed_area $placed_area $compared]
lappend lines ""
set hop_widths {40 8 16 12}
lappend lines [table_rule $hop_widths]
lappend lines [table_line $hop_widths {{Scan hops} Hops {With hold cells} {Hold cells}}]
lappend lines [table_rule $hop_widths]
foreach {group label} {same "launch and capture on one clock net" other "launch and capture on two clock nets"} {
  set entry [dict get $hop_table $group]
  lappend lines [table_line $hop_widths [list $label [dict get $entry hops] [dict get $entry padded] [dict get $entry cells]]]
}
lappend lines [table_rule $hop_widths]
if {$unlaunched > 0} {
  lappend lines ""
  lappend lines "$unlaunched scan inputs are fed from a port or from no register."
}
set text [join $lines \n]
puts $text
set out [open $::env(CELL_CAUSES_OUT) w]
puts $out $text
close $out

foreach entry $others {
  puts "cell causes: other: $entry"
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "cell causes: FAIL: $failure"
  }
  exit 1
}
puts "cell causes: rows sum to $placed placed cells"
