#!/usr/bin/env tclsh
# usage: check_floorplan.tcl PLACED.def SCAN_CHAINS.tsv FLOW_CONFIG.mk[,MORE.mk] LEF...
# Holds a placed layout and the flow's settings to the floorplan and scan targets, and exits
# with 1 on any miss.

lassign $argv def_file chains_file config_file
set lef_files [lrange $argv 3 end]
set misses {}

proc miss {text} {
  lappend ::misses $text
}

# cell sizes from LEF
set sizes [dict create]
foreach lef $lef_files {
  set channel [open $lef]
  set macro ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
    } elseif {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      dict set sizes $macro [list $width $height]
    }
  }
  close $channel
}

# flow settings
# a derivative's settings file comes after the block's and overrides it
set settings [dict create FLOORPLAN_ENGINES 4 WEST_PINS_BELOW_BAND 0]
foreach file [split $config_file ,] {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
}

# layout
set channel [open $def_file]
set section ""
set components [dict create]
set pins [dict create]
set blockages {}
set special_layers {}
set rows {}
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
  } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]
  } elseif {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+)} $line -> x y]} {
    lappend rows [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  } elseif {[regexp {^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) } $line -> section]} {
  } elseif {[regexp {^END (COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)} $line]} {
    set section ""
  } elseif {$section eq "COMPONENTS"} {
    if {[regexp {^\s*- (\S+) (\S+)} $line -> current master]} {
      dict set components $current [list $master]
    }
    if {[regexp {\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
      dict set components $current [list [lindex [dict get $components $current] 0] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
    }
  } elseif {$section eq "PINS"} {
    if {[regexp {^\s*- (\S+)} $line -> current]} {
      dict set pins $current {}
    }
    if {[regexp {\+ LAYER (\S+)} $line -> layer]} {
      dict set pins $current layer $layer
    }
    if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> status x y]} {
      dict set pins $current location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  } elseif {$section eq "BLOCKAGES"} {
    if {[regexp {PLACEMENT} $line]} {
      lappend blockages [list [expr {[regexp {SOFT|PARTIAL} $line] ? "low" : "hard"}]]
    }
    if {[regexp {RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1] && [llength $blockages]} {
      lset blockages end [concat [lindex $blockages end 0] [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]]
    }
  } elseif {$section eq "SPECIALNETS" && [regexp {(?:ROUTED|NEW) (M\d+) \d+ \+ SHAPE (?:STRIPE|FOLLOWPIN|RING) \( \S+ \S+ \) \(} $line -> layer]} {
    if {$layer ni $special_layers} {
      lappend special_layers $layer
    }
  }
}
close $channel
if {![info exists die] || [llength $rows] == 0} {
  puts "check_floorplan: $def_file has no die or rows"
  exit 1
}
lassign $die die_left die_bottom die_right die_top
set width [expr {$die_right - $die_left}]
set height [expr {$die_top - $die_bottom}]
set centre [expr {($die_left + $die_right) / 2}]

# core from the rows
set core_left [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
set core_bottom [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set core_top [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]] + 0.27}]
set core_right [expr {$die_right - ($core_left - $die_left)}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# outline
set aspect [expr {$width / $height}]
if {abs($aspect - [dict get $settings CORE_ASPECT]) > 0.15} {
  miss [format "outline %.1f x %.1f um is %.2f:1, not %s:1 with long edges north and south" $width $height $aspect [dict get $settings CORE_ASPECT]]
}

# utilization and macros
set cell_area 0.0
set macro_area 0.0
set banks [dict create]
set contexts [dict create]
dict for {name component} $components {
  lassign $component master x y orient
  if {![dict exists $sizes $master]} {
    miss "no LEF size for $master"
    continue
  }
  lassign [dict get $sizes $master] cell_width cell_height
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  if {[string match fake* $master]} {
    set macro_area [expr {$macro_area + $cell_width * $cell_height}]
    if {[regexp {g_engine\\?\[(\d+)\\?\]\.u_engine\.u_bank([01])\.u_ram} $name -> engine bank]} {
      dict set banks $engine $bank [list $x $y $orient $cell_width $cell_height]
    } elseif {[regexp {g_engine\\?\[(\d+)\\?\]\.u_engine\.u_context\.u_ram} $name -> engine]} {
      dict set contexts $engine [list $x $y $orient $cell_width $cell_height]
    } else {
      miss "macro $name belongs to no engine"
    }
  } else {
    set cell_area [expr {$cell_area + $cell_width * $cell_height}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [dict get $settings CORE_UTILIZATION_TARGET]
if {$utilization < $target - 5 || $utilization > $target + 10} {
  miss [format "utilization %.1f%% is not near the %s%% target" $utilization $target]
}

# tower band and context tables
# Each engine's banks face across the channel, the west bank mirrored (FN) and the east bank
# as drawn (N); the band is flush with the core's north edge; engines 0 and 1 lie west of the
# centre; each context table lies south of its channel.
dict for {engine pair} $banks {
  if {![dict exists $pair 0] || ![dict exists $pair 1]} {
    miss "engine $engine lacks a bank"
    continue
  }
  lassign [dict get $pair 0] west_x west_y west_orient bank_width bank_height
  lassign [dict get $pair 1] east_x east_y east_orient
  if {$west_orient ne "FN" || $east_orient ne "N"} {
    miss "engine $engine banks are $west_orient and $east_orient, not FN and N"
  }
  foreach y [list $west_y $east_y] {
    if {abs($y + $bank_height - $core_top) > 0.5} {
      miss "engine $engine bank is not flush with the north edge of the core"
    }
  }
  set channel_left [expr {$west_x + $bank_width}]
  if {$east_x - $channel_left < 19.0 || $east_x - $channel_left > 21.0} {
    miss [format "engine %s channel is %.1f um, not 20 um" $engine [expr {$east_x - $channel_left}]]
  }
  if {($engine < 2) != ($east_x + $bank_width <= $centre + 0.5)} {
    miss "engine $engine lies on the wrong side of the centre"
  }
  if {![dict exists $contexts $engine]} {
    miss "engine $engine has no context table"
    continue
  }
  lassign [dict get $contexts $engine] context_x context_y context_orient context_width context_height
  if {$context_orient ni {N FN S FS}} {
    miss "engine $engine context table is turned ($context_orient)"
  }
  if {$context_x < $channel_left || $context_x + $context_width > $east_x || $context_y + $context_height > $west_y} {
    miss "engine $engine context table is not south of its channel"
  }
}
set engines [dict get $settings FLOORPLAN_ENGINES]
set macro_count [expr {[dict size $banks] == 0 ? 0 : [llength [concat {*}[dict values $banks]]] / 2 + [dict size $contexts]}]
if {[dict size $banks] != $engines || [dict size $contexts] != $engines || $macro_count != 3 * $engines} {
  miss "[dict size $banks] engines with banks, [dict size $contexts] context tables and $macro_count macros, not $engines engines and [expr {3 * $engines}] macros"
}
if {[dict size $banks] > 2} {
  set back [expr {[lindex [dict get $banks 1 1] 0] + [lindex [dict get $banks 1 1] 3]}]
  if {abs($back - $centre) > 1.0 || abs([lindex [dict get $banks 2 0] 0] - $centre) > 1.0} {
    miss "the die centre is not on the backs of engine 1's east bank and engine 2's west bank"
  }
}

# keep-outs
set strip_found 0
foreach blockage $blockages {
  lassign $blockage kind x0 y0 x1 y1
  if {$kind eq "low" && $y0 <= $core_bottom + 0.5 && $y1 - $y0 >= 20.0 && $y1 - $y0 <= 30.0
      && $x0 <= $centre && $x1 >= $core_left + 2 * ($core_right - $core_left) / 3 + 30.0} {
    set strip_found 1
  }
}
if {!$strip_found} {
  miss "no low-density strip about 25 um high along the south edge from the centre past the eco pin group"
}

# pin sides
# Bus pins are centred on their edge and alternate between M5 and M7.
set sides {
  {^through_in_} north 1
  {^through_out_} south 1
  {^clk$} north 0
  {^(desc_in_|apb_|pclk$|presetn$|rst_n$|test_mode$|scan_)} west 0
  {^rel_out_} east 0
}
dict for {name pin} $pins {
  if {$name in {VDD VSS}} {
    continue
  }
  if {![dict exists $pin location]} {
    miss "pin $name is not placed"
    continue
  }
  lassign [dict get $pin location] x y
  set edge [expr {$y >= $die_top - 0.5 ? "north" : $y <= $die_bottom + 0.5 ? "south" : $x <= $die_left + 0.5 ? "west" : $x >= $die_right - 0.5 ? "east" : "inside"}]
  set matched 0
  foreach {pattern side centred} $sides {
    if {[regexp $pattern $name]} {
      set matched 1
      if {$edge ne $side} {
        miss "pin $name is on the $edge edge, not $side"
      }
      if {$centred} {
        dict lappend bus_pins $pattern [list $x [dict get $pin layer]]
      }
    }
  }
  if {!$matched} {
    miss "pin $name has no side"
  }
  if {[regexp {M(\d+)} [dict get $pin layer] -> level] && $level > 7} {
    miss "pin $name is on [dict get $pin layer], above the signal layers"
  }
}

# west pins below the band, where the band leaves too little room beside it
if {[dict get $settings WEST_PINS_BELOW_BAND] && [dict size $banks] > 0} {
  set band_bottom [tcl::mathfunc::min {*}[lmap pair [dict values $banks] {lindex [dict get $pair 0] 1}]]
  dict for {name pin} $pins {
    if {[regexp {^(desc_in_|apb_|pclk$|presetn$|rst_n$|test_mode$|scan_)} $name] && [dict exists $pin location]
        && [lindex [dict get $pin location] 1] >= $band_bottom} {
      miss "west pin $name is not below the band"
    }
  }
}

if {[info exists bus_pins]} {
  dict for {pattern entries} $bus_pins {
    set xs [lmap entry $entries {lindex $entry 0}]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    if {abs($middle - $centre) > 0.02 * $width} {
      miss [format "bus %s is centred at %.1f um, not at the centre %.1f um" $pattern $middle $centre]
    }
    set layers [lsort -unique [lmap entry $entries {lindex $entry 1}]]
    if {$layers ne {M5 M7}} {
      miss "bus $pattern is on $layers, not M5 and M7"
    }
  }
}

# routing layers
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  miss "signal routing is set to [dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER], not M2-M7"
}
foreach layer $special_layers {
  if {$layer ni {M1 M2 M8 M9}} {
    miss "supply wires on $layer, outside the rails and the M8 and M9 straps"
  }
}

# scan chains
# Every chain holds flops of one clock, the pclk chain is the last, and each listed flop is
# a scan cell of the layout.
set channel [open $chains_file]
gets $channel
set chain_clocks [dict create]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] chain position instance clock
  dict lappend chain_clocks $chain $clock
  set escaped [string map {[ \\[ ] \\]} $instance]
  if {![dict exists $components $instance] && ![dict exists $components $escaped]} {
    miss "scan flop $instance is not in the layout"
  }
}
close $channel
set chains [dict get $settings SCAN_CHAINS]
if {[dict size $chain_clocks] != $chains} {
  miss "[dict size $chain_clocks] scan chains, not $chains"
}
dict for {chain clocks} $chain_clocks {
  set distinct [lsort -unique $clocks]
  if {[llength $distinct] != 1} {
    miss "scan chain $chain mixes clocks $distinct"
  }
  if {($distinct eq "pclk") != ($chain == $chains - 1)} {
    miss "scan chain $chain holds $distinct registers"
  }
}

if {[llength $misses] > 0} {
  foreach text $misses {
    puts "check_floorplan: $text"
  }
  puts "check_floorplan: [llength $misses] misses"
  exit 1
}
puts [format "check_floorplan: %.1f x %.1f um, %.1f%% utilization, %d macros, %d pins, %d scan chains: all targets met" \
  $width $height $utilization [expr {[dict size $banks] * 2 + [dict size $contexts]}] [dict size $pins] [dict size $chain_clocks]]
