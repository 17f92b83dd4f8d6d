# ------------------------------------------------------------------
# edit_common.tcl  Recorded edits, routing and outputs of a stage
# ------------------------------------------------------------------

# Every edit is run through cuamba::do, so that the change list holds
# exactly the commands that built the written database.
set cuamba::recorded {}
set cuamba::rule {}

proc cuamba::do {line} {
  lappend ::cuamba::recorded $line
  if {[catch {uplevel #0 $line} message]} {
    cuamba::fail "edit failed: $line: $message"
  }
}

proc cuamba::open_stage {stage segment} {
  set property "cuamba_stage_${stage}_$segment"
  cuamba::do "set block \[ord::get_db_block\]"
  cuamba::do "set tech \[\[ord::get_db\] getTech\]"
  cuamba::do "if {\[odb::dbStringProperty_find \$block $property\] != \"NULL\"} {
  error \"cuamba-cts: stage $stage ($segment) of this change list is already applied\"
}"
  cuamba::do "odb::dbStringProperty_create \$block $property applied"
  cuamba::do "set encoder \[odb::dbWireEncoder\]"
  set names {}
  foreach layer [$::cuamba::tech getLayers] {
    if {[$layer getType] == "ROUTING"} {
      lappend names [$layer getName]
    }
  }
  cuamba::do "foreach name [list $names] {
  set layer(\$name) \[\$tech findLayer \$name\]
}"
}

# ------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------
proc cuamba::iterm_of {pin} {
  set iterm [$::cuamba::block findITerm $pin]
  if {$iterm == "NULL"} {
    cuamba::fail "pin $pin is not in the database"
  }
  return $iterm
}

proc cuamba::connect {pin net_name} {
  set iterm [cuamba::iterm_of $pin]
  set net [$iterm getNet]
  if {$net != "NULL" && [$net getName] == $net_name} {
    return
  }
  if {$net != "NULL"} {
    if {[$net isDoNotTouch]} {
      cuamba::fail "pin $pin is on dont_touch net [$net getName]"
    }
    cuamba::do "\[\$block findITerm [list $pin]\] disconnect"
  }
  cuamba::do "\[\$block findITerm [list $pin]\] connect \[\$block findNet [list $net_name]\]"
}

proc cuamba::create_cell {name master} {
  if {[$::cuamba::block findInst $name] != "NULL"} {
    cuamba::fail "cell $name already exists"
  }
  if {[$::cuamba::db findMaster $master] == "NULL"} {
    cuamba::fail "master $master of $name is not in the database"
  }
  cuamba::do "odb::dbInst_create \$block \[\[ord::get_db\] findMaster $master\] [list $name]"
}

proc cuamba::create_net {name} {
  if {[$::cuamba::block findNet $name] != "NULL"} {
    return
  }
  cuamba::do "\[odb::dbNet_create \$block [list $name]\] setSigType CLOCK"
}

proc cuamba::check_inst {name} {
  set inst [$::cuamba::block findInst $name]
  if {$inst == "NULL"} {
    cuamba::fail "instance $name is not in the database"
  }
  if {[$inst isDoNotTouch]} {
    cuamba::fail "instance $name is dont_touch"
  }
  return $inst
}

# Wanted location, lower-left corner in um; not recorded, since the
# legalized location is recorded afterwards
proc cuamba::place_wanted {name location {orient R0}} {
  set inst [$::cuamba::block findInst $name]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [cuamba::dbu [lindex $location 0]] [cuamba::dbu [lindex $location 1]]
}

# A routed database is filled, so no site is free for a resized or moved
# cell. Its fill cells are taken out before legalization and put back with
# the same masters once the placement is recorded.
proc cuamba::take_out_fill {} {
  set masters {}
  foreach inst [$::cuamba::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] == "CORE_SPACER" && [lsearch -exact $masters [$master getName]] < 0} {
      lappend masters [$master getName]
    }
  }
  if {$masters != {}} {
    cuamba::do "remove_fillers"
  }
  return [lsort $masters]
}

# The placer keeps its own grid within a session, and a replay applies
# every round in one session, so the grid is read again from the database
# (a placement with every cell locked) before the fill goes back.
proc cuamba::put_back_fill {masters} {
  if {$masters == {}} {
    return
  }
  cuamba::do "set locked {}
foreach inst \[\$block getInsts\] {
  if {\[\$inst getPlacementStatus\] == \"PLACED\"} {
    \$inst setPlacementStatus LOCKED
    lappend locked \$inst
  }
}"
  cuamba::do "detailed_placement"
  cuamba::do "foreach inst \$locked {
  \$inst setPlacementStatus PLACED
}"
  cuamba::do "filler_placement [list $masters]"
  cuamba::do "global_connect"
}

# The trunk's cells are written FIRM, since a later legalization with cell
# padding would otherwise move them off the ends of their wires. A FIRM
# cell refuses a new origin, so each record releases it first.
proc cuamba::record_placement {names} {
  foreach name $names {
    set inst [$::cuamba::block findInst $name]
    lassign [$inst getLocation] x y
    cuamba::do "set inst \[\$block findInst [list $name]\]"
    cuamba::do "\$inst setPlacementStatus PLACED"
    cuamba::do "\$inst setOrient [$inst getOrient]"
    cuamba::do "\$inst setLocation $x $y"
    cuamba::do "\$inst setPlacementStatus FIRM"
  }
}

# ------------------------------------------------------------------
# Trunk rule and routing
# ------------------------------------------------------------------
# The rule width on a layer with a width table is the widest legal width
# that does not exceed the requested one. A width off the table (twice the
# 0.032 um of M6 and M7 in ASAP7) breaks RECTONLY at every junction, and
# the router's repair passes then reroute those stretches off-guide on M3.
proc cuamba::apply_rule {session nets} {
  set block $::cuamba::block
  set tables [dict get $session width_tables]
  set widths {}
  set spacings {}
  set ::cuamba::rule {}
  foreach name [dict get $session layers] {
    set layer [$::cuamba::tech findLayer $name]
    set default [cuamba::um [$layer getWidth]]
    set requested [expr {[dict get $session ndr_width] * $default}]
    set width $requested
    if {[dict exists $tables $name]} {
      set width $default
      foreach legal [dict get $tables $name] {
        if {$legal <= $requested + 1e-6 && $legal > $width} {
          set width $legal
        }
      }
    }
    set spacing [expr {[dict get $session ndr_spacing] * [cuamba::um [$layer getSpacing]]}]
    lappend widths $name [format %.3f $width]
    lappend spacings $name [format %.3f $spacing]
    lappend ::cuamba::rule $name [cuamba::jobject \
      requested_width_um [cuamba::jnum $requested 4] \
      width_um [cuamba::jnum $width 4] \
      spacing_um [cuamba::jnum $spacing 4]]
  }

  if {[$block findNonDefaultRule cuamba_trunk] == "NULL"} {
    cuamba::do "create_ndr -name cuamba_trunk -width [list $widths] -spacing [list $spacings]"
  }
  foreach name $nets {
    set net [$block findNet $name]
    set rule [$net getNonDefaultRule]
    if {$rule == "NULL" || [$rule getName] != "cuamba_trunk"} {
      cuamba::do "assign_ndr -ndr cuamba_trunk -net [list $name]"
    }
  }
}

# Layer ranges of the two routers. The global router keeps to the trunk
# layers. The detailed router also gets the layers from M2 up, because
# register clock pins on M1 cannot all be reached by via stacks alone
# (DRT-0255). Stubs there are bounded by the off-range check.
proc cuamba::global_layers {session} {
  set layers [dict get $session layers]
  set range "[lindex $layers 0]-[lindex $layers end]"
  set_routing_layers -signal $range -clock $range
}

proc cuamba::detailed_layers {session} {
  set routing {}
  foreach layer [$::cuamba::tech getLayers] {
    if {[$layer getType] == "ROUTING"} {
      lappend routing [$layer getName]
    }
  }
  set layers [dict get $session layers]
  set bottom [lsearch -exact $routing [lindex $layers 0]]
  set access [lindex $routing [expr {min(1, $bottom)}]]
  set_routing_layers -signal "$access-[lindex $layers end]"
}

# Runs the detailed router and returns its error and log text, so that
# a caller can read the nets named by DRT-1231 or DRT-0206. With a list
# of nets, the router works only in a window around their guides.
#
# The router's own schedule begins with up to three passes over every
# gcell that holds a wire, and on a large die each pass takes minutes
# however few nets are open. For a new trunk (schedule short) one such
# pass is run, followed by the stock schedule's repair passes, which only
# visit the gcells around violations and keep to the guides. An edit round
# on a routed database keeps the stock schedule, because the short one
# left up to 148 um of a rerouted trunk net on M2 to M5 there.
set cuamba::repair_passes {
   0  8 32 16   -1  8 32 16   -2  8 32 16   -3  8 32 16
  -4  8 32 16   -5  8 32 16   -6  8 32 16    0 16 32 24
  -1 16 32 24   -2 16 32 24   -3 16 32 24   -4 16 32 24
  -5 16 32 32   -6 16 32 32
}

proc cuamba::route_detailed {session schedule {nets {}}} {
  cuamba::detailed_layers $session
  set saved [cuamba::narrow_gcells $nets]
  set report [dict get $session drc_report]
  utl::teeStringBegin
  if {$schedule == "short"} {
    set failed [catch {
      ::detailed_route -output_drc $report -verbose 1 -single_step_dr
      drt::step_dr 7 0 3 8 0 8 0.95 1 1
      foreach {offset drc_cost marker_cost fixed_cost} $::cuamba::repair_passes {
        if {[detailed_route_num_drvs] == 0} {
          break
        }
        drt::step_dr 7 $offset 8 $drc_cost $marker_cost $fixed_cost 0.95 0 1
      }
      drt::step_end
    } message]
  } else {
    set failed [catch {::detailed_route -output_drc $report -verbose 1} message]
  }
  set text [utl::teeStringEnd]
  cuamba::restore_gcells $saved
  if {!$failed} {
    set message ""
  }
  return [list $failed $message $text]
}

# The detailed router runs its first passes on every gcell of the grid,
# and each pass costs about the same on a routed die however few nets
# lack wires. The grid is cut down to the window around the guides of the
# given nets for the run and set back after it. Each side of the window
# gets a margin of 30 gcells (17 um in ASAP7) for the repair passes.
set cuamba::window_margin 30

proc cuamba::grid_lines {values} {
  set count [llength $values]
  if {$count < 2} {
    return {}
  }
  set step [expr {[lindex $values 1] - [lindex $values 0]}]
  for {set index 1} {$index < $count} {incr index} {
    if {[lindex $values $index] - [lindex $values [expr {$index - 1}]] != $step} {
      return {}
    }
  }
  return [list [lindex $values 0] $count $step]
}

proc cuamba::window {lines low high} {
  lassign $lines origin count step
  set margin $::cuamba::window_margin
  set first [expr {max(0, ($low - $origin) / $step - $margin)}]
  set last [expr {min($count - 1, ($high - $origin) / $step + 1 + $margin)}]
  return [list [expr {$origin + $first * $step}] [expr {$last - $first + 1}] $step]
}

proc cuamba::narrow_gcells {nets} {
  set block $::cuamba::block
  set grid [$block getGCellGrid]
  if {$nets == {} || $grid == "NULL"} {
    return {}
  }
  set lines_x [cuamba::grid_lines [$grid getGridX]]
  set lines_y [cuamba::grid_lines [$grid getGridY]]
  if {$lines_x == {} || $lines_y == {}} {
    return {}
  }
  set box {}
  foreach name $nets {
    foreach guide [[$block findNet $name] getGuides] {
      set rect [$guide getBox]
      if {$box == {}} {
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
                      [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
      }
    }
  }
  if {$box == {}} {
    return {}
  }
  lassign $box x0 y0 x1 y1
  set window_x [cuamba::window $lines_x $x0 $x1]
  set window_y [cuamba::window $lines_y $y0 $y1]
  # The router stretches the outer gcells to the die edge, so the die is
  # cut to the window as well.
  set die [$block getDieArea]
  set saved_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  lassign $window_x origin_x count_x step
  lassign $window_y origin_y count_y step_y
  set area [odb::Rect]
  $area init $origin_x $origin_y [expr {min([$die xMax], $origin_x + $count_x * $step)}] \
    [expr {min([$die yMax], $origin_y + $count_y * $step_y)}]
  $block setDieArea $area
  $grid resetGrid
  $grid addGridPatternX {*}$window_x
  $grid addGridPatternY {*}$window_y
  puts "cuamba-cts: detailed routing window of [lindex $window_x 1] x [lindex $window_y 1] gcells,\
        grid [lindex $lines_x 1] x [lindex $lines_y 1]"
  return [list $lines_x $lines_y $saved_die]
}

proc cuamba::restore_gcells {saved} {
  if {$saved == {}} {
    return
  }
  set grid [$::cuamba::block getGCellGrid]
  set area [odb::Rect]
  $area init {*}[lindex $saved 2]
  $::cuamba::block setDieArea $area
  $grid resetGrid
  $grid addGridPatternX {*}[lindex $saved 0]
  $grid addGridPatternY {*}[lindex $saved 1]
}

# Routes the named nets alone with the trunk layers and rule
proc cuamba::route_nets {session names} {
  set block $::cuamba::block
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  cuamba::global_layers $session
  set_nets_to_route $names
  global_route
  lassign [cuamba::route_detailed $session short] failed message
  if {$failed} {
    cuamba::fail "detailed routing failed: $message"
  }
}

# Records the wires of the named nets. Each wire is then rebuilt from the
# recorded commands, so the database that is written is the one that a
# replay gives.
proc cuamba::record_wires {names} {
  set block $::cuamba::block
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] == "NULL"} {
      cuamba::fail "net $name was not routed"
    }
    set lines [cuamba::wire_commands $net]
    set raw [cuamba::wire_raw [$net getWire]]
    odb::dbWire_destroy [$net getWire]
    foreach line $lines {
      cuamba::do $line
    }
    if {[cuamba::wire_raw [$net getWire]] != $raw} {
      cuamba::fail "net $name: the recorded wire differs from the routed one"
    }
  }
}

# Wire length per layer, and the length outside the trunk layers against
# its limit. The limit is a pin access stub per pin of the net.
proc cuamba::wire_summary {session names} {
  set block $::cuamba::block
  set layers [dict get $session layers]
  set per_pin [dict get $session off_range_per_pin_um]
  set lengths_by_net {}
  set off_range {}
  set errors {}
  foreach name $names {
    set net [$block findNet $name]
    set lengths [dict create]
    set outside 0.0
    foreach shape [cuamba::wire_shapes $net] {
      if {[lindex $shape 0] != "SEG"} {
        continue
      }
      lassign $shape _ layer x0 y0 x1 y1
      set length [cuamba::um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      if {[lsearch -exact $layers $layer] < 0} {
        set outside [expr {$outside + $length}]
      }
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set limit [expr {$per_pin * $pins}]
    if {$outside > $limit} {
      lappend errors [format "net %s: %.2f um outside %s, over the limit of %.2f um for %d pins" \
                        $name $outside [join $layers /] $limit $pins]
    }
    set items {}
    foreach {layer length} $lengths {
      lappend items $layer [cuamba::jnum $length 3]
    }
    lappend lengths_by_net $name [cuamba::jobject {*}$items]
    lappend off_range $name [cuamba::jobject \
      um [cuamba::jnum $outside 3] pins $pins limit_um [cuamba::jnum $limit 3]]
  }
  return [list [cuamba::jobject {*}$lengths_by_net] [cuamba::jobject {*}$off_range] $errors]
}

# ------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------
proc cuamba::drc_count {path} {
  if {![file exists $path]} {
    return 0
  }
  set stream [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

proc cuamba::write_outputs {session digest trunk_nets routed moved errors extra} {
  # Extraction re-encodes the wires it reads, so the database and DEF are
  # written first to keep them equal to the change list.
  set written [cuamba::digest]
  write_db [dict get $session out_db]
  write_def [dict get $session out_def]
  # On the routed database every net is written, so that the next timing
  # round reads the edited trunk and the flow's wires from one SPEF. The
  # layer RC script sets the via resistances, as it does in the flow.
  cuamba::source_layer_rc $session
  extract_parasitics -ext_model_file [dict get $session rcx_rules]
  if {[lsearch {final eco eco_final} [dict get $session stage]] >= 0} {
    write_spef [dict get $session out_spef]
  } else {
    write_spef -nets [join $trunk_nets] [dict get $session out_spef]
  }
  cuamba::write_text [dict get $session out_stage] "[join $::cuamba::recorded \n]\n"

  lassign [cuamba::wire_summary $session $routed] wires off_range off_errors
  set drc [cuamba::drc_count [dict get $session drc_report]]
  set summary [cuamba::jobject \
    format [cuamba::jstr cuamba-realize/1] \
    stage [cuamba::jstr [dict get $session stage]] \
    digest [cuamba::jstr $digest] \
    written_digest [cuamba::jstr $written] \
    trunk_nets [cuamba::jstrings $trunk_nets] \
    routed_nets [cuamba::jstrings $routed] \
    moved_cells [cuamba::jobject {*}$moved] \
    rule [cuamba::jobject {*}$::cuamba::rule] \
    wire_um $wires \
    off_range_per_pin_um [cuamba::jnum [dict get $session off_range_per_pin_um]] \
    off_range $off_range \
    drc_violations $drc \
    {*}$extra \
    errors [cuamba::jstrings [concat $errors $off_errors]]]
  cuamba::write_text [dict get $session out_summary] "$summary\n"
}

# Legalization displacement of the named cells from their wanted places
proc cuamba::displacement {wanted} {
  set result {}
  foreach {name location} $wanted {
    lassign [[$::cuamba::block findInst $name] getLocation] x y
    set distance [expr {abs([cuamba::um $x] - [lindex $location 0]) + \
                        abs([cuamba::um $y] - [lindex $location 1])}]
    lappend result $name [cuamba::jnum $distance 3]
  }
  return $result
}
