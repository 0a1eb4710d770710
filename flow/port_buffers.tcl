# buffers at the ports
# Timing-driven placement can hang a critical gate on an input port's net beside the port
# buffer (rel_out_ready once fed an OR2 that way), and sign-off wants a buffer between
# every switching port and its logic. Other loads of an input port's net move behind its
# buffer, other loads of an output port's net move ahead of the buffer that drives it, and
# the port nets are then held from repair. Scan ports are left to the chain stitching.
set block [ord::get_db_block]
set held 0
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [string match scan_* [$bterm getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer NULL
    foreach iterm [$net getITerms] {
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
        break
      }
    }
    if {$buffer eq "NULL"} {
      continue
    }
    set inside [[$buffer findITerm Y] getNet]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set inside [[$buffer findITerm A] getNet]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer && ![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $inside
      incr moved
    }
  }
  $net setDoNotTouch 1
  incr held
}
puts "port buffers: $moved loads moved behind their port buffer, $held port nets held"
