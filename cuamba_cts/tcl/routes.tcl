# ------------------------------------------------------------------
# routes.tcl  Wire and pin geometry of the trunk nets
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set session [cuamba::read_session]
cuamba::open_database [dict get $session database]
set block $cuamba::block
set tech $cuamba::tech

proc cuamba::via_layers {name} {
  set via [$::cuamba::tech findVia $name]
  if {$via == "NULL"} {
    set via [$::cuamba::block findVia $name]
  }
  if {$via == "NULL"} {
    cuamba::fail "via $name is neither a technology nor a block via"
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc cuamba::box_list {layer box} {
  return [cuamba::jlist [list [cuamba::jstr $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# Pins
# Instance pins are given in the master's frame with the instance's
# origin and orientation, and transformed by the reader.
set nets {}
foreach name [cuamba::trunk_nets $session] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    cuamba::fail "trunk net $name is not in the database"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] != "NULL"} {
          lappend shapes [cuamba::box_list [[$box getTechLayer] getName] $box]
        }
      }
    }
    lassign [$inst getOrigin] x y
    lappend pins [cuamba::jobject \
      pin [cuamba::jstr "[$inst getName]/[[$iterm getMTerm] getName]"] \
      origin [cuamba::jlist [list $x $y]] \
      orient [cuamba::jstr [$inst getOrient]] \
      shapes [cuamba::jlist $shapes]]
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [cuamba::box_list [[$box getTechLayer] getName] $box]
      }
    }
    lappend pins [cuamba::jobject \
      pin [cuamba::jstr "PIN/[$bterm getName]"] \
      origin [cuamba::jlist {0 0}] \
      orient [cuamba::jstr R0] \
      shapes [cuamba::jlist $shapes]]
  }

  # Wire
  set segments {}
  set vias {}
  set patches {}
  foreach shape [cuamba::wire_shapes $net] {
    switch [lindex $shape 0] {
      SEG {
        lassign $shape _ layer x0 y0 x1 y1
        set width [[$tech findLayer $layer] getWidth]
        lappend segments [cuamba::jlist [list [cuamba::jstr $layer] $x0 $y0 $x1 $y1 $width]]
      }
      VIA {
        lassign $shape _ via x y
        lassign [cuamba::via_layers $via] bottom top
        lappend vias [cuamba::jlist [list [cuamba::jstr $bottom] [cuamba::jstr $top] $x $y]]
      }
      RECT {
        lassign $shape _ layer x y dx0 dy0 dx1 dy1
        lappend patches [cuamba::jlist [list [cuamba::jstr $layer] \
          [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]]
      }
    }
  }
  lappend nets $name [cuamba::jobject \
    routed [expr {[$net getWire] == "NULL" ? "false" : "true"}] \
    pins [cuamba::jlist $pins] \
    segments [cuamba::jlist $segments] \
    vias [cuamba::jlist $vias] \
    patches [cuamba::jlist $patches]]
}

cuamba::write_text [dict get $session out_json] [cuamba::jobject \
  format [cuamba::jstr cuamba-routes/1] \
  database [cuamba::jstr [dict get $session database]] \
  dbu_per_um $cuamba::dbu \
  nets [cuamba::jobject {*}$nets]]
