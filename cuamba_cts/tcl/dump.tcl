# ------------------------------------------------------------------
# dump.tcl  Writes the placed design as cuamba-design/1
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set session [cuamba::read_session]
cuamba::open_database [dict get $session database]
set block $cuamba::block
set tech  $cuamba::tech
set digest [cuamba::digest]

# ------------------------------------------------------------------
# Layer RC from the configured script
# ------------------------------------------------------------------
# set_layer_rc takes library units, so one Liberty file sets them. The
# calls are caught rather than run, since no corner is loaded here.
read_liberty [dict get $session units_liberty]
set resistance_scale  [sta::unit_scale resistance]
set capacitance_scale [expr {[sta::unit_scale capacitance] / 1e-15}]
array set layer_rc {}
rename set_layer_rc cuamba::kept_set_layer_rc
rename set_wire_rc  cuamba::kept_set_wire_rc
proc set_layer_rc {args} {
  array set option $args
  if {[info exists option(-layer)]} {
    set ::layer_rc($option(-layer)) [list $option(-resistance) $option(-capacitance)]
  }
}
proc set_wire_rc {args} {}
source [dict get $session rc_script]

# ------------------------------------------------------------------
# Trunk rule parasitics
# ------------------------------------------------------------------
# A straight probe wire of 100 um with the trunk rule is extracted on each
# trunk layer, because the doubled spacing leaves the rule's capacitance
# near 55% of the set_layer_rc figure. The database is never written here.
set rule_rc [dict create]
if {[dict get $session probe]} {
  source [file join [file dirname [info script]] edit_common.tcl]
  set probe_name cuamba_probe
  set probe [odb::dbNet_create $block $probe_name]
  cuamba::apply_rule $session [list $probe_name]
  set ndr [$block findNonDefaultRule cuamba_trunk]
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set probe_um 100.0
  set half [cuamba::dbu [expr {$probe_um / 2}]]
  foreach name [dict get $session layers] {
    set layer [$tech findLayer $name]
    if {[$probe getWire] != "NULL"} {
      odb::dbWire_destroy [$probe getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $probe]
    $encoder newPath $layer ROUTED [$ndr getLayerRule $layer]
    if {[$layer getDirection] == "HORIZONTAL"} {
      $encoder addPoint [expr {$centre_x - $half}] $centre_y
      $encoder addPoint [expr {$centre_x + $half}] $centre_y
    } else {
      $encoder addPoint $centre_x [expr {$centre_y - $half}]
      $encoder addPoint $centre_x [expr {$centre_y + $half}]
    }
    $encoder end
    extract_parasitics -ext_model_file [dict get $session rcx_rules]
    set spef [file join [file dirname [dict get $session out_json]] probe_$name.spef]
    write_spef -nets $probe_name $spef
    set stream [open $spef]
    set text [read $stream]
    close $stream
    if {![regexp {\*C_UNIT\s+(\S+)\s+(\S+)} $text _ c_scale c_unit] || $c_unit != "PF" ||
        ![regexp {\*R_UNIT\s+(\S+)\s+(\S+)} $text _ r_scale r_unit] || $r_unit != "OHM" ||
        ![regexp {\*D_NET\s+\S+\s+(\S+)} $text _ total]} {
      cuamba::fail "$spef: probe of the trunk rule on $name has no units or net in C_UNIT PF, R_UNIT OHM"
    }
    set resistance 0.0
    if {![regexp {\*RES\n(.*?)\*END} $text _ body]} {
      cuamba::fail "$spef: probe of the trunk rule on $name has no resistance"
    }
    foreach line [split [string trim $body] \n] {
      if {[llength $line] != 4} {
        cuamba::fail "$spef: unparsed resistor line: $line"
      }
      set resistance [expr {$resistance + [lindex $line 3] * $r_scale}]
    }
    dict set rule_rc $name [list [expr {$resistance / $probe_um}] \
                               [expr {$total * $c_scale * 1000.0 / $probe_um}]]
  }
}

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] != "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set r null
  set c null
  if {[info exists layer_rc($name)]} {
    lassign $layer_rc($name) r_value c_value
    set r [cuamba::jnum [expr {$r_value * $resistance_scale}] 6]
    set c [cuamba::jnum [expr {$c_value * $capacitance_scale}] 6]
  }
  set rule {}
  if {[dict exists $rule_rc $name]} {
    lassign [dict get $rule_rc $name] rule_r rule_c
    set rule [list rule_r_ohm_per_um [cuamba::jnum $rule_r 6] rule_c_ff_per_um [cuamba::jnum $rule_c 6]]
  }
  lappend layers [cuamba::jobject \
    name [cuamba::jstr $name] \
    direction [cuamba::jstr [string tolower [$layer getDirection]]] \
    pitch_um [cuamba::jnum [cuamba::um [$layer getPitch]]] \
    width_um [cuamba::jnum [cuamba::um [$layer getWidth]]] \
    r_ohm_per_um $r \
    c_ff_per_um $c \
    {*}$rule]
}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
set rows {}
set site null
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$site == "null"} {
    set master_site [$row getSite]
    set site [cuamba::jobject \
      name [cuamba::jstr [$master_site getName]] \
      width_um [cuamba::jnum [cuamba::um [$master_site getWidth]]] \
      height_um [cuamba::jnum [cuamba::um [$master_site getHeight]]]]
  }
  lappend rows [cuamba::jobject \
    x0 [cuamba::jnum [cuamba::um [$box xMin]]] \
    y0 [cuamba::jnum [cuamba::um [$box yMin]]] \
    x1 [cuamba::jnum [cuamba::um [$box xMax]]] \
    orient [cuamba::jstr [$row getOrient]]]
}

# ------------------------------------------------------------------
# dont_touch objects
# ------------------------------------------------------------------
set dont_touch_nets [dict create]
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set dont_touch_nets [$net getName] 1
  }
}
foreach name [dict get $session dont_touch_nets] {
  if {[$block findNet $name] == "NULL"} {
    cuamba::fail "trunk.dont_touch_nets: net $name is not in the database"
  }
  dict set dont_touch_nets $name 1
}
set dont_touch_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set dont_touch_cells [$inst getName] 1
  }
}
set held_cells [dict create]
foreach name [dict keys $dont_touch_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set held_cells [[$iterm getInst] getName] 1
  }
}

# ------------------------------------------------------------------
# Partitions, macros and obstructions
# ------------------------------------------------------------------
set partition_masters [dict get $session partitions]
set blocks {}
set obstructions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set placed [expr {[lsearch {PLACED LOCKED FIRM COVER} $status] >= 0}]
  if {[$master isBlock]} {
    set kind macro
    if {[lsearch -exact $partition_masters [$master getName]] >= 0} {
      set kind partition
    }
    set box [$inst getBBox]
    lappend blocks [cuamba::jobject \
      name [cuamba::jstr $name] \
      master [cuamba::jstr [$master getName]] \
      kind [cuamba::jstr $kind] \
      origin [cuamba::jpoint [$box xMin] [$box yMin]] \
      orient [cuamba::jstr [$inst getOrient]] \
      bbox [cuamba::jbox $box] \
      placed [expr {$placed ? "true" : "false"}] \
      dont_touch [expr {[$inst isDoNotTouch] ? "true" : "false"}]]
  } elseif {$placed && [$master getType] != "CORE_SPACER"} {
    # Fill is taken out before an edit is legalized, so its sites are free
    set kind cell
    if {[dict exists $dont_touch_cells $name] || [dict exists $held_cells $name]} {
      set kind dont_touch
    }
    lappend obstructions [cuamba::jobject \
      bbox [cuamba::jbox [$inst getBBox]] \
      kind [cuamba::jstr $kind] \
      name [cuamba::jstr $name]]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstructions [cuamba::jobject \
    bbox [cuamba::jbox [$blockage getBBox]] \
    kind [cuamba::jstr blockage] \
    name [cuamba::jstr "blockage_[$blockage getId]"]]
}

# ------------------------------------------------------------------
# Clock root, merges and sinks
# ------------------------------------------------------------------
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [cuamba::jpoint [expr {([$box xMin] + [$box xMax]) / 2}] \
                         [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set root_name [dict get $session root_net]
set root_net [$block findNet $root_name]
if {$root_net == "NULL"} {
  cuamba::fail "clocks.root_net: net $root_name is not in the database"
}
set driver null
set driver_location null
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [cuamba::jstr [pin_name $iterm]]
    set driver_location [pin_centre $iterm]
  }
}
foreach bterm [$root_net getBTerms] {
  if {[$bterm getIoType] == "INPUT"} {
    set driver [cuamba::jstr "PIN/[$bterm getName]"]
    set box [$bterm getBBox]
    set driver_location [cuamba::jpoint [expr {([$box xMin] + [$box xMax]) / 2}] \
                                        [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set root_master null
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_master [cuamba::jstr [[[$iterm getInst] getMaster] getName]]
  }
}
set root [cuamba::jobject net [cuamba::jstr $root_name] driver $driver \
            location $driver_location master $root_master]

set divider_pins [dict create]
foreach divider [dict get $session dividers] {
  dict set divider_pins "[dict get $divider instance]/[dict get $divider clock_pin]" 1
}
set merge_inputs [dict create]
set merges {}
set sink_nets [list $root_net]
foreach merge [dict get $session merges] {
  set name [dict get $merge instance]
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    cuamba::fail "clocks.merge: instance $name is not in the database"
  }
  set output [$inst findITerm [dict get $merge output]]
  if {$output == "NULL" || [$output getNet] == "NULL"} {
    cuamba::fail "clocks.merge: $name/[dict get $merge output] is not a connected pin"
  }
  set inputs {}
  foreach {mode pin} [dict get $merge inputs] {
    dict set merge_inputs "$name/$pin" 1
    lappend inputs $mode [cuamba::jstr $pin]
  }
  lappend merges [cuamba::jobject \
    instance [cuamba::jstr $name] \
    inputs [cuamba::jobject {*}$inputs] \
    output_net [cuamba::jstr [[$output getNet] getName]] \
    location [pin_centre $output]]
  lappend sink_nets [$output getNet]
}

set sinks {}
foreach net $sink_nets {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] == "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [pin_name $iterm]
    if {[lsearch -exact $partition_masters [$master getName]] >= 0} {
      set kind partition
    } elseif {[dict exists $divider_pins $pin]} {
      set kind divider
    } elseif {[dict exists $merge_inputs $pin]} {
      set kind merge
    } elseif {[$master isSequential] || [[$iterm getMTerm] getSigType] == "CLOCK"} {
      set kind register
    } else {
      set kind other
    }
    lappend sinks [cuamba::jobject \
      pin [cuamba::jstr $pin] \
      instance [cuamba::jstr [$inst getName]] \
      master [cuamba::jstr [$master getName]] \
      kind [cuamba::jstr $kind] \
      location [pin_centre $iterm] \
      net [cuamba::jstr [$net getName]]]
  }
}

# ------------------------------------------------------------------
# Partition masters, trunk cells and nets, library cells
# ------------------------------------------------------------------
set masters {}
set library_cells {}
foreach lib [$cuamba::db getLibs] {
  foreach master [$lib getMasters] {
    lappend library_cells [$master getName]
    if {![$master isBlock] || [lsearch -exact $partition_masters [$master getName]] < 0} {
      continue
    }
    set pins {}
    foreach mterm [$master getMTerms] {
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer == "NULL"} {
            continue
          }
          set values [list [cuamba::jstr [$layer getName]]]
          foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            lappend values [cuamba::jnum [cuamba::um $value]]
          }
          lappend shapes [cuamba::jlist $values]
        }
      }
      lappend pins [$mterm getName] [cuamba::jlist $shapes]
    }
    lappend masters [$master getName] [cuamba::jobject \
      size [cuamba::jlist [list [cuamba::jnum [cuamba::um [$master getWidth]]] \
                                [cuamba::jnum [cuamba::um [$master getHeight]]]]] \
      pins [cuamba::jobject {*}$pins]]
  }
}

set trunk_cells {}
foreach inst [$block getInsts] {
  if {![string match cuamba_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend trunk_cells [cuamba::jobject \
    name [cuamba::jstr [$inst getName]] \
    master [cuamba::jstr [[$inst getMaster] getName]] \
    location [cuamba::jlist [list $x $y]] \
    orient [cuamba::jstr [$inst getOrient]]]
}
set trunk_net_pins {}
foreach name [cuamba::trunk_nets $session] {
  lappend trunk_net_pins $name [cuamba::jstrings [cuamba::net_terms [$block findNet $name]]]
}

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------
set die [$block getDieArea]
set core [$block getCoreArea]
set design [cuamba::jobject \
  format [cuamba::jstr cuamba-design/1] \
  generated_by [cuamba::jstr "cuamba-cts [dict get $session version] dump.tcl"] \
  dbu_per_um $cuamba::dbu \
  die [cuamba::jbox $die] \
  core [cuamba::jbox $core] \
  site $site \
  rows [cuamba::jlist $rows] \
  blocks [cuamba::jlist $blocks] \
  obstructions [cuamba::jlist $obstructions] \
  root $root \
  sinks [cuamba::jlist $sinks] \
  merges [cuamba::jlist $merges] \
  layers [cuamba::jlist $layers] \
  masters [cuamba::jobject {*}$masters] \
  trunk_cells [cuamba::jlist $trunk_cells] \
  trunk_nets [cuamba::jobject {*}$trunk_net_pins] \
  library_cells [cuamba::jstrings [lsort -unique $library_cells]] \
  dont_touch [cuamba::jstrings [lsort [concat [dict keys $dont_touch_nets] [dict keys $dont_touch_cells]]]] \
  digest [cuamba::jstr $digest]]
cuamba::write_text [dict get $session out_json] "$design\n"
