# clock root of a register: the port reached backwards through clock gates and buffers
proc clock_root {inst} {
  foreach pin {CLK clk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      break
    }
  }
  if {$iterm eq "NULL"} {
    return ""
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set iterm [$gate findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$gate findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# net of a port, made if synthesis left the port unconnected
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the register or port that drives a pin, looked for backwards through buffers and inverters
proc pin_source {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return NULL
    }
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
  return NULL
}
