# timing name of an instance pin
proc clock_tree_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# walk of a clock tree from its root net
# Returns a dict with sinks, a list of {iterm gated}, and taps, a list of {net driver}
# for the ungated nets that carry the root's polarity. Buffers and inverters are walked
# through, clock gates too (their sinks are gated), and every other input is a sink.
proc clock_tree_walk {block root} {
  set sinks {}
  set taps {}
  set queue [list [list $root 0 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted gated
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|ICG)} $master -> kind]} {
        if {$kind eq "ICG" && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set next_inverted [expr {$kind eq "INV" ? !$inverted : $inverted}]
            set next_gated [expr {$gated || $kind eq "ICG"}]
            if {!$next_gated && !$next_inverted} {
              lappend taps [list [$output getNet] $output]
            }
            lappend queue [list [$output getNet] $next_inverted $next_gated]
          }
        }
      } else {
        lappend sinks [list $iterm $gated]
      }
    }
  }
  return [dict create sinks $sinks taps $taps]
}
