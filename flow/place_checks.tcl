set block [ord::get_db_block]
set faults {}

# endpoints
utl::teeStringBegin
check_setup -unconstrained_endpoints
set text [utl::teeStringEnd]
if {[regexp -nocase {unconstrained} $text]} {
  lappend faults "unconstrained endpoints"
}

# macros
# every macro is fixed, inside the core, turned only by mirroring, and clear of the others.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend faults "macro [$inst getName] is not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "macro [$inst getName] is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supplies
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  lappend faults "$open_pins supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "grid of $net: $message"
  }
}

# constraints
# both modes' files are read once more with the messages caught, and any name that matches
# nothing fails the stage.
foreach sdc [list $::env(PROJECT_DIR)/constraints/funchal_tre_shift.sdc $::env(FUNC_SDC)] {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  foreach line [split $text \n] {
    if {[regexp {not found|matches nothing|is empty} $line]} {
      lappend faults "[file tail $sdc]: $line"
    }
  }
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "place check: $fault"
  }
  error "place checks failed: [llength $faults] faults"
}
puts "place checks: endpoints constrained, [llength $macros] macros legal, supplies connected, constraints all matched"
