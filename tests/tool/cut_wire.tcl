# ------------------------------------------------------------------
# cut_wire.tcl  Copy of a routed database with one trunk wire broken
# ------------------------------------------------------------------

read_db $::env(CUT_DB)
set block [ord::get_db_block]
set mode  $::env(CUT_MODE)

# ==================================================================
# Wire paths
# ==================================================================

# getRect takes its results by reference, which the Tcl wrapper cannot
# pass, so the four deltas are read from the wire's own data after the
# RECT opcode. The opcodes are checked (low five bits: 14 RECT, 11 operand)
# so that a change of encoding stops the script instead of moving a patch.
proc rect_deltas {wire index} {
  set codes {}
  set deltas {}
  for {set i $index} {$i < $index + 4} {incr i} {
    lappend codes [expr {[$wire getOpcode $i] & 31}]
    lappend deltas [$wire getData $i]
  }
  if {$codes ne {14 11 11 11}} {
    error "patch at wire index $index has opcodes $codes"
  }
  return $deltas
}

# Every path is re-encoded on its own, without junctions, so that no
# junction id has to be renumbered. The shapes stay where they were.
proc decode {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_VWIRE} {
      error "virtual wire in [[$wire getNet] getName] not handled"
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                    $odb::dbWireDecoder_SHORT]} {
      if {$path ne ""} {
        lappend paths $path
      }
      set layer [$decoder getLayer]
      set path [dict create layer $layer type [$decoder getWireType] rule "" items {}]
      if {$op != $odb::dbWireDecoder_PATH} {
        dict lappend path items [list point $layer {*}[$decoder getPoint]]
      }
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      dict lappend path items [list point [$decoder getLayer] {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      dict lappend path items [list point_ext [$decoder getLayer] {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      dict lappend path items [list via [$decoder getVia]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      dict lappend path items [list tech_via [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      dict lappend path items [list rect {*}[rect_deltas $wire [$decoder getJunctionId]]]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      dict lappend path items [list iterm [$decoder getITerm]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      dict lappend path items [list bterm [$decoder getBTerm]]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      dict set path rule [$decoder getRule]
    } else {
      error "opcode $op not handled"
    }
  }
  if {$path ne ""} {
    lappend paths $path
  }
  return $paths
}

# Segments as {path item layer x0 y0 x1 y1 length}, item being the point
# that ends the segment
proc segments {paths} {
  set found {}
  set p 0
  foreach path $paths {
    set last {}
    set i 0
    foreach item [dict get $path items] {
      if {[lindex $item 0] in {point point_ext}} {
        lassign $item kind layer x y
        if {$last ne ""} {
          lassign $last x0 y0
          set length [expr {abs($x - $x0) + abs($y - $y0)}]
          if {$length > 0} {
            lappend found [list $p $i [$layer getName] $x0 $y0 $x $y $length]
          }
        }
        set last [list $x $y]
      }
      incr i
    }
    incr p
  }
  return $found
}

proc start_path {encoder path layer} {
  if {[dict get $path rule] ne ""} {
    $encoder newPath $layer [dict get $path type] [dict get $path rule]
  } else {
    $encoder newPath $layer [dict get $path type]
  }
}

# Writes paths back into wire, starting a fresh path at the point that ends
# segment cut, so that segment alone is left out
proc encode {wire paths cut} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set p 0
  foreach path $paths {
    set last {}
    set i 0
    foreach item [dict get $path items] {
      set kind [lindex $item 0]
      if {$kind in {point point_ext}} {
        lassign $item kind layer x y ext
        if {$last eq "" || [list $p $i] eq $cut} {
          start_path $encoder $path $layer
        } elseif {$last eq [list $x $y]} {
          incr i
          continue
        }
        if {$kind eq "point_ext"} {
          $encoder addPoint $x $y $ext
        } else {
          $encoder addPoint $x $y
        }
        set last [list $x $y]
      } elseif {$kind eq "via"} {
        $encoder addVia [lindex $item 1]
      } elseif {$kind eq "tech_via"} {
        $encoder addTechVia [lindex $item 1]
      } elseif {$kind eq "rect"} {
        $encoder addRect {*}[lrange $item 1 4]
      } elseif {$kind eq "iterm"} {
        $encoder addITerm [lindex $item 1]
      } elseif {$kind eq "bterm"} {
        $encoder addBTerm [lindex $item 1]
      }
      incr i
    }
    incr p
  }
  $encoder end
}

proc total_length {segments} {
  set total 0
  foreach segment $segments {
    incr total [lindex $segment end]
  }
  return $total
}

# ==================================================================
# Trunk net and its damage
# ==================================================================

set routed {}
foreach net [$block getNets] {
  if {[string match cuamba_* [$net getName]] && [$net getWire] ne "NULL"} {
    dict set routed [$net getName] $net
  }
}
if {[dict size $routed] == 0} {
  error "no routed trunk net in $::env(CUT_DB)"
}

if {$mode eq "destroy"} {
  set name [lindex [lsort [dict keys $routed]] 0]
  odb::dbWire_destroy [[dict get $routed $name] getWire]
  set removed null
  set lengths "null, null"
} elseif {$mode eq "cut"} {
  # longest segment of any trunk net, first net by name on a tie
  set best {}
  foreach name [lsort [dict keys $routed]] {
    set paths [decode [[dict get $routed $name] getWire]]
    foreach segment [segments $paths] {
      if {$best eq "" || [lindex $segment end] > [lindex $best 1 end]} {
        set best [list $name $segment $paths]
      }
    }
  }
  if {$best eq ""} {
    error "no trunk wire has a segment"
  }
  lassign $best name segment paths
  set wire [[dict get $routed $name] getWire]
  set before [total_length [segments $paths]]
  encode $wire $paths [lrange $segment 0 1]
  set after [total_length [segments [decode $wire]]]
  lassign $segment p i layer x0 y0 x1 y1
  set removed "\[\"$layer\", $x0, $y0, $x1, $y1\]"
  set lengths "$before, $after"
} else {
  error "CUT_MODE must be destroy or cut, not $mode"
}

write_db $::env(CUT_OUT)

set out [open $::env(CUT_JSON) w]
puts $out [format {{"net": "%s", "mode": "%s", "segment": %s, "length_before_after": [%s]}} \
  $name $mode $removed $lengths]
close $out
