set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)

# placement view
# The supply straps and their pins would hide the cells, and display settings do not reach an image drawn
# without the GUI, so this session drops their wires before drawing, unless LAYOUT_SUPPLIES is keep.
if {![info exists ::env(LAYOUT_SUPPLIES)] || $::env(LAYOUT_SUPPLIES) ne "keep"} {
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# LAYOUT_NETS (a pattern) draws the wires of the matching nets alone
if {[info exists ::env(LAYOUT_NETS)] && $::env(LAYOUT_NETS) ne ""} {
  foreach net [[ord::get_db_block] getNets] {
    if {![string match $::env(LAYOUT_NETS) [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# LAYOUT_AREA (x0 y0 x1 y1 in um) draws a part of the die
if {[info exists ::env(LAYOUT_AREA)] && $::env(LAYOUT_AREA) ne ""} {
  set resolution 0.02
  if {[info exists ::env(LAYOUT_RESOLUTION)]} {
    set resolution $::env(LAYOUT_RESOLUTION)
  }
  save_image -area $::env(LAYOUT_AREA) -resolution $resolution $::env(LAYOUT_PICTURE)
} else {
  save_image -resolution 0.25 $::env(LAYOUT_PICTURE)
}
