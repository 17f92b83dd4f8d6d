# ------------------------------------------------------------------
# held_supplies.tcl  Top database with its held cells' supplies joined
# ------------------------------------------------------------------
# IN_ODB=... OUT_ODB=... openroad -exit signoff/held_supplies.tcl

# global_connect skips dont_touch cells (ODB-0383). The top flow marks its
# channel repeaters dont_touch before the flow joins the supply pins of the
# cells that placement added, so those pins stay on no net although the
# cells stand on the rails. The copy joins them, for the IR-drop check only.
read_db $::env(IN_ODB)
set block [ord::get_db_block]

proc rail_boxes {block name} {
  set boxes {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M1"} { lappend boxes $box }
    }
  }
  return $boxes
}

proc touches {pin_box boxes} {
  foreach box $boxes {
    if {[$box xMin] <= [$pin_box xMax] && [$pin_box xMin] <= [$box xMax] &&
        [$box yMin] <= [$pin_box yMax] && [$pin_box yMin] <= [$box yMax]} { return 1 }
  }
  return 0
}

# ------------------------------------------------------------------
# Loose supply pins
# ------------------------------------------------------------------

set rails [dict create VDD [rail_boxes $block VDD] VSS [rail_boxes $block VSS]]
set held {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
    if {![$inst isDoNotTouch]} {
      error "held_supplies.tcl: [$inst getName] has a loose supply pin and is not dont_touch"
    }
    set name [[$iterm getMTerm] getName]
    if {![dict exists $rails $name] || ![touches [$iterm getBBox] [dict get $rails $name]]} {
      error "held_supplies.tcl: [$inst getName]/$name lies on no M1 rail of its net"
    }
    lappend held $inst
  }
}
set held [lsort -unique $held]

# ------------------------------------------------------------------
# Join and write
# ------------------------------------------------------------------

foreach inst $held { $inst setDoNotTouch 0 }
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
foreach inst $held { $inst setDoNotTouch 1 }

foreach inst $held {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "held_supplies.tcl: [$inst getName] still has a loose supply pin"
    }
  }
}
file mkdir [file dirname $::env(OUT_ODB)]
write_db $::env(OUT_ODB)
puts "held_supplies.tcl: supply pins of [llength $held] dont_touch cells joined: [lmap inst $held {$inst getName}]"
