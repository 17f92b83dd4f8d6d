# ------------------------------------------------------------------
# fill.tcl  Fill around the edits of stages eco and eco_final
# ------------------------------------------------------------------

# None of these steps is recorded in the change list. The edit session and
# a replay of the stage both end with cuamba::settle_fill on the same fill
# cells and gaps, so both give the same fill.

proc cuamba::is_fill {inst} {
  return [expr {[[$inst getMaster] getType] == "CORE_SPACER"}]
}

proc cuamba::inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc cuamba::boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Trunk cells with their master and box, before a stage's edits
proc cuamba::trunk_cell_boxes {} {
  set result [dict create]
  foreach inst [$::cuamba::block getInsts] {
    if {[string match cuamba_* [$inst getName]]} {
      dict set result [$inst getName] [list [[$inst getMaster] getName] [cuamba::inst_box $inst]]
    }
  }
  return $result
}

# Box of a master placed with its lower-left corner at a point in um,
# grown by margin um on every side
proc cuamba::wanted_box {master location margin} {
  set master [$::cuamba::db findMaster $master]
  set x [cuamba::dbu [expr {[lindex $location 0] - $margin}]]
  set y [cuamba::dbu [expr {[lindex $location 1] - $margin}]]
  set grow [cuamba::dbu [expr {2.0 * $margin}]]
  return [list $x $y [expr {$x + [$master getWidth] + $grow}] [expr {$y + [$master getHeight] + $grow}]]
}

# Takes out every fill cell that overlaps one of the boxes, and returns
# each as {name master x y orient status}
proc cuamba::take_out_fill_at {boxes} {
  set noted {}
  if {$boxes == {}} {
    return $noted
  }
  lassign [lindex $boxes 0] low_x low_y high_x high_y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set low_x [expr {min($low_x, $x0)}]
    set low_y [expr {min($low_y, $y0)}]
    set high_x [expr {max($high_x, $x1)}]
    set high_y [expr {max($high_y, $y1)}]
  }
  foreach inst [$::cuamba::block getInsts] {
    if {![cuamba::is_fill $inst]} {
      continue
    }
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set x1 [$bbox xMax]
    set y1 [$bbox yMax]
    if {$x0 >= $high_x || $x1 <= $low_x || $y0 >= $high_y || $y1 <= $low_y} {
      continue
    }
    foreach wanted $boxes {
      if {[cuamba::boxes_overlap [list $x0 $y0 $x1 $y1] $wanted]} {
        lappend noted [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                         [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  return $noted
}

# Takes out the fill cells that the trunk cells overlap, as a replayed
# stage leaves them. Trunk cells are one row high, so they are looked up
# by the row that each fill cell stands in.
proc cuamba::take_out_covered_fill {} {
  set cells [dict create]
  set fill {}
  foreach inst [$::cuamba::block getInsts] {
    if {[cuamba::is_fill $inst]} {
      lappend fill $inst
    } elseif {[string match cuamba_* [$inst getName]]} {
      set box [cuamba::inst_box $inst]
      dict lappend cells [lindex $box 1] $box
    }
  }
  set noted {}
  foreach inst $fill {
    set bbox [$inst getBBox]
    set row [$bbox yMin]
    if {![dict exists $cells $row]} {
      continue
    }
    set box [list [$bbox xMin] $row [$bbox xMax] [$bbox yMax]]
    foreach cell [dict get $cells $row] {
      if {[cuamba::boxes_overlap $box $cell]} {
        lappend noted [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                         [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  return $noted
}

# Puts back each noted fill cell that overlaps no cell, under its own name,
# and fills the gaps left where fill was taken out and where a trunk cell
# of the stage was removed, moved or made narrower, with the noted masters
# under the prefix. A database without fill gets none.
proc cuamba::settle_fill {noted before prefix} {
  set block $::cuamba::block
  set regions {}
  foreach item $noted {
    lassign $item name master x y orient status
    set width [[$::cuamba::db findMaster $master] getWidth]
    set height [[$::cuamba::db findMaster $master] getHeight]
    lappend regions [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  }
  dict for {name entry} $before {
    lassign $entry master box
    set inst [$block findInst $name]
    if {$inst == "NULL" || [cuamba::inst_box $inst] != $box} {
      lappend regions $box
    }
  }
  if {$regions == {}} {
    return
  }

  # Cells in the regions, and the fill masters of the database
  lassign [lindex $regions 0] low_x low_y high_x high_y
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set low_x [expr {min($low_x, $x0)}]
    set low_y [expr {min($low_y, $y0)}]
    set high_x [expr {max($high_x, $x1)}]
    set high_y [expr {max($high_y, $y1)}]
  }
  set area [list $low_x $low_y $high_x $high_y]
  set occupied {}
  set masters {}
  set highest 0
  foreach inst [$block getInsts] {
    if {[cuamba::is_fill $inst]} {
      set master [[$inst getMaster] getName]
      if {[lsearch -exact $masters $master] < 0} {
        lappend masters $master
      }
    }
    if {[regexp "^${prefix}(\\d+)$" [$inst getName] _ number]} {
      set highest [expr {max($highest, $number)}]
    }
    set box [cuamba::inst_box $inst]
    if {[cuamba::boxes_overlap $box $area]} {
      foreach region $regions {
        if {[cuamba::boxes_overlap $box $region]} {
          lappend occupied $box
          break
        }
      }
    }
  }
  set masters [lsort $masters]
  # Noted fill that overlaps no cell goes back as it was, and the masters
  # of the rest fill the gaps
  set changed 0
  set lost {}
  foreach item $noted {
    lassign $item name master x y orient status
    set width [[$::cuamba::db findMaster $master] getWidth]
    set height [[$::cuamba::db findMaster $master] getHeight]
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set free 1
    foreach other $occupied {
      if {[cuamba::boxes_overlap $box $other]} {
        set free 0
        break
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block [$::cuamba::db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      lappend occupied $box
      set changed 1
    } elseif {[lsearch -exact $lost $master] < 0} {
      lappend lost $master
    }
  }
  if {$lost != {}} {
    set masters [lsort $lost]
  }
  if {$masters == {}} {
    return
  }

  # Widest master first, by its width in sites
  set by_width {}
  foreach master $masters {
    lappend by_width [list [[$::cuamba::db findMaster $master] getWidth] $master]
  }
  set by_width [lsort -integer -decreasing -index 0 $by_width]

  # Regions in one order whichever way they were found
  set keys {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    lappend keys [format "%012d %012d %012d %012d" $y0 $x0 $y1 $x1]
  }
  foreach key [lsort -unique $keys] {
    scan $key "%d %d %d %d" y0 x0 y1 x1
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] >= $y1 || [$row_box yMax] <= $y0} {
        continue
      }
      set site [[$row getSite] getWidth]
      set origin [$row_box xMin]
      set first [expr {max(0, ($x0 - $origin) / $site)}]
      set last [expr {min(([$row_box xMax] - $origin) / $site, ($x1 - $origin + $site - 1) / $site)}]
      set ry0 [$row_box yMin]
      set ry1 [$row_box yMax]
      set taken {}
      foreach other $occupied {
        lassign $other ox0 oy0 ox1 oy1
        if {$oy0 < $ry1 && $oy1 > $ry0 && $ox0 < $origin + $last * $site && $ox1 > $origin + $first * $site} {
          lappend taken [list [expr {($ox0 - $origin) / $site}] [expr {($ox1 - $origin + $site - 1) / $site}]]
        }
      }
      set index $first
      while {$index < $last} {
        set blocked 0
        foreach span $taken {
          if {$index >= [lindex $span 0] && $index < [lindex $span 1]} {
            set blocked [lindex $span 1]
            break
          }
        }
        if {$blocked} {
          set index $blocked
          continue
        }
        set run 1
        while {$index + $run < $last} {
          set next [expr {$index + $run}]
          set hit 0
          foreach span $taken {
            if {$next >= [lindex $span 0] && $next < [lindex $span 1]} {
              set hit 1
              break
            }
          }
          if {$hit} {
            break
          }
          incr run
        }
        set placed 0
        foreach entry $by_width {
          lassign $entry width master
          set sites [expr {$width / $site}]
          if {$sites <= $run && $sites > 0} {
            incr highest
            set inst [odb::dbInst_create $block [$::cuamba::db findMaster $master] "$prefix$highest"]
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {$origin + $index * $site}] $ry0
            $inst setPlacementStatus PLACED
            set box [cuamba::inst_box $inst]
            lappend occupied $box
            lappend taken [list $index [expr {$index + $sites}]]
            set index [expr {$index + $sites}]
            set placed 1
            set changed 1
            break
          }
        }
        if {!$placed} {
          set index [expr {$index + $run}]
        }
      }
    }
  }
  if {$changed && [$block getGlobalConnects] != {}} {
    global_connect
  }
}
