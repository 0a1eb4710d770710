# buffers at the ports
# Timing-driven placement can hang a critical gate on an input port's net beside the port
# buffer (rel_out_ready once fed an OR2 that way), and sign-off wants a buffer between
# every switching port and its logic. Other loads of an input port's net move behind its
# buffer, other loads of an output port's net move ahead of the buffer that drives it, and
# the port nets are then held from repair. Scan ports are left to the chain stitching.
set block [ord::get_db_block]
set held 0
set moved 0
set unbuffered {}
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
      set logic 0
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![regexp {^(BUF|HB|INV)} [$master getName]]} {
          set logic 1
        }
      }
      if {$logic} {
        lappend unbuffered $bterm
      }
      continue
    }
    set buffer_master [$buffer getMaster]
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
# Timing-driven placement can also take a port's buffer away (rel_out_ready lost its own in
# the first placement with spare cells), so such an input gets a buffer of the kind that the
# other inputs have, at its pin, for detailed placement to legalize.
set inserted 0
foreach bterm $unbuffered {
  set net [$bterm getNet]
  # no brackets in the names, which the parasitics could not match
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$name"]
  set inside [odb::dbNet_create $block "port_buffer_${name}_out"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inside
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inside
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
  incr inserted
  incr held
}

puts "port buffers: $moved loads moved behind their port buffer, $inserted buffers inserted, $held port nets held"
