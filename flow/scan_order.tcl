source $::env(PROJECT_DIR)/flow/scan_common.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# scan flops reached from a net through buffers
proc scan_successors {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# buffer on a port: the only cell on the port's net, or NULL
# The chain keeps the buffers that repair put next to its ports.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return NULL
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
    return $inst
  }
  return NULL
}

# chains as stitched
set members {}
set heads {}
set tails {}
set protected {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set head [$in_port getNet]
  set in_buffer [port_buffer $in_port]
  if {$in_buffer ne "NULL"} {
    set head [[$in_buffer findITerm Y] getNet]
    dict set protected [$in_buffer getName] 1
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_buffer [port_buffer $out_port]
  set tail $out_port
  if {$out_buffer ne "NULL"} {
    dict set protected [$out_buffer getName] 1
    set tail [$out_buffer findITerm A]
  }
  set flops {}
  set net $head
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "scan order: chain $chain forks at [$net getName]"
    }
    set flop [lindex $next 0]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    error "scan order: chain $chain is empty"
  }
  lappend members $flops
  lappend heads $head
  lappend tails $tail
}

# clock arrival of every register
set arrival_sum 0.0
set arrival_count 0
foreach flops $members {
  foreach flop $flops {
    set arrival [get_property [get_pins "[$flop getName]/CLK"] arrival_min_rise]
    dict set arrivals [$flop getName] $arrival
    set arrival_sum [expr {$arrival_sum + $arrival}]
    incr arrival_count
  }
}
set arrival_mean [expr {$arrival_sum / $arrival_count}]

# nearest neighbour walk over a list of {x y item}, from a start point
proc walk {points x y} {
  set order {}
  while {[llength $points] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set point [lindex $points $best]
    set points [lreplace $points $best $best]
    lappend order [lindex $point 2]
    lassign $point x y
  }
  return $order
}

# order by clock leaf
# Flops that hang on one leaf net follow each other, so that a scan hop meets hold without
# skew to cover, and the chain moves to the nearest leaf next. Each chain begins and ends
# on the leaves whose arrival lies nearest the mean, because its first and last flops are
# port registers.
set orders {}
foreach flops $members {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set groups {}
  dict for {leaf leaf_flops} $leaves {
    set x_sum 0.0
    set y_sum 0.0
    set offset 0.0
    foreach flop $leaf_flops {
      lassign [$flop getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      set offset [expr {$offset + abs([dict get $arrivals [$flop getName]] - $arrival_mean)}]
    }
    set count [llength $leaf_flops]
    lappend groups [list [expr {$x_sum / $count}] [expr {$y_sum / $count}] $leaf_flops [expr {$offset / $count}]]
  }
  set groups [lsort -real -index 3 $groups]
  set first [lindex $groups 0]
  set last [expr {[llength $groups] > 1 ? [lindex $groups 1] : ""}]
  set middle [lrange $groups 2 end]

  # end flops nearest the mean within the end leaves
  set by_offset {}
  foreach flop [lindex $first 2] {
    lappend by_offset [list [expr {abs([dict get $arrivals [$flop getName]] - $arrival_mean)}] $flop]
  }
  set head_flop [lindex [lsort -real -index 0 $by_offset] 0 1]

  set points {}
  foreach group $middle {
    lappend points [list [lindex $group 0] [lindex $group 1] $group]
  }
  set group_order [list $first {*}[walk $points [lindex $first 0] [lindex $first 1]]]
  if {$last ne ""} {
    lappend group_order $last
  }

  set order {}
  lassign [$head_flop getLocation] x y
  foreach group $group_order {
    set group_flops [lindex $group 2]
    if {$group eq $first} {
      set group_flops [lsearch -all -inline -not -exact $group_flops $head_flop]
      lappend order $head_flop
    }
    set tail_flop ""
    if {$group eq $last} {
      set by_offset {}
      foreach flop $group_flops {
        lappend by_offset [list [expr {abs([dict get $arrivals [$flop getName]] - $arrival_mean)}] $flop]
      }
      set tail_flop [lindex [lsort -real -index 0 $by_offset] 0 1]
      set group_flops [lsearch -all -inline -not -exact $group_flops $tail_flop]
    }
    set points {}
    foreach flop $group_flops {
      lappend points [list {*}[$flop getLocation] $flop]
    }
    lappend order {*}[walk $points $x $y]
    if {$tail_flop ne ""} {
      lappend order $tail_flop
    }
    lassign [[lindex $order end] getLocation] x y
  }
  if {[llength $order] != [llength $flops]} {
    error "scan order: [llength $order] flops ordered of [llength $flops]"
  }
  lappend orders $order
}

# unstitch
set loose {}
foreach flops $members {
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend loose [$si getNet]
    $si disconnect
  }
}
foreach tail $tails {
  lappend loose [$tail getNet]
  $tail disconnect
}

# buffers left without loads go, back to the first net that still has one
set removed 0
foreach net $loose {
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [dict exists $protected [$inst getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains_cts.tsv w]
puts $report "chain\tposition\tinstance\tleaf"
set hops 0
set leaf_changes 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [lindex $heads $chain]
  set previous_leaf ""
  set position 0
  foreach flop [lindex $orders $chain] {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
      $output connect $previous
    }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$position > 0} {
      incr hops
      if {$leaf ne $previous_leaf} {
        incr leaf_changes
      }
    }
    set previous_leaf $leaf
    puts $report "$chain\t$position\t[$flop getName]\t$leaf"
    incr position
  }
  [lindex $tails $chain] connect $previous
}
close $report
puts [format "scan order: %d hops, %d of them between leaves; %d buffers removed; mean arrival %.1f" \
  $hops $leaf_changes $removed $arrival_mean]
