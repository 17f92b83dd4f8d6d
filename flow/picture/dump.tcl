# ------------------------------------------------------------------
# dump.tcl  Placement and clock trunk of a database as JSON
# ------------------------------------------------------------------

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

proc box {rect} {
  return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]"
}

proc centre {rect} {
  return "\[[um [expr {([$rect xMin] + [$rect xMax]) / 2}]], [um [expr {([$rect yMin] + [$rect yMax]) / 2}]]\]"
}

# Names keep no Verilog escapes, so g\[0\].u_x reads as g[0].u_x.
proc name {object} {
  return [string map {\\ {} \" {}} [$object getName]]
}

proc nets_of {inst io} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] == $io && [$iterm getNet] != "NULL"
        && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc any_on_trunk {nets} {
  global trunk
  foreach net $nets {
    if {[dict exists $trunk [name $net]]} {
      return 1
    }
  }
  return 0
}

# ==================================================================
# Trunk nets
# ==================================================================

set trunk [dict create]
set selection cuamba
foreach inst [$block getInsts] {
  if {[regexp {^cuamba_(buf|dly)_} [name $inst]]} {
    foreach net [concat [nets_of $inst INPUT] [nets_of $inst OUTPUT]] {
      dict set trunk [name $net] $net
    }
  }
}
foreach net [$block getNets] {
  if {[string match cuamba_net_* [name $net]]} {
    dict set trunk [name $net] $net
  }
}

# Stock tree: nets into block clock pins, then back through buffers
if {[dict size $trunk] == 0} {
  set selection clock_network
  set queue {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[[$inst getMaster] getType] == "BLOCK" && [$iterm getNet] != "NULL"
          && ([$mterm getName] == "clk" || [$mterm getSigType] == "CLOCK")} {
        lappend queue [$iterm getNet]
      }
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $trunk [name $net]]} {
      continue
    }
    dict set trunk [name $net] $net
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm getIoType] == "OUTPUT" && [llength [nets_of $driver INPUT]] == 1
          && [llength [nets_of $driver OUTPUT]] == 1} {
        lappend queue {*}[nets_of $driver INPUT]
      }
    }
  }
}

# Nets named by the caller, such as the port net ahead of a root mux
set patterns {}
if {[info exists ::env(PICTURE_NETS)]} {
  set patterns $::env(PICTURE_NETS)
}
foreach net [$block getNets] {
  foreach pattern $patterns {
    if {[string match $pattern [name $net]]} {
      dict set trunk [name $net] $net
    }
  }
}

if {[dict size $trunk] == 0} {
  puts stderr "dump.tcl: no trunk or clock net found in $::env(PICTURE_DB)"
  exit 1
}

# ==================================================================
# Instances
# ==================================================================

set blocks {}
set cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type == "BLOCK"} {
    lappend blocks [format {{"name": "%s", "master": "%s", "box": %s, "orient": "%s"}} \
      [name $inst] [[$inst getMaster] getName] [box [$inst getBBox]] [$inst getOrient]]
  } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
    # A trunk cell sits between two trunk nets.
    set on_trunk [expr {[regexp {^cuamba_(buf|dly)_} [name $inst]]
      || ([any_on_trunk [nets_of $inst INPUT]] && [any_on_trunk [nets_of $inst OUTPUT]])}]
    lappend cells [format {{"box": %s, "trunk": %s}} [box [$inst getBBox]] \
      [expr {$on_trunk ? "true" : "false"}]]
  }
}

# ==================================================================
# Wires and flight lines
# ==================================================================

set wires {}
set flights {}
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
dict for {net_name net} $trunk {
  if {[$net getWire] != "NULL"} {
    set walker [odb::dbWirePathItr]
    $walker begin [$net getWire]
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $shape]} {
        set rect [$shape cget -shape]
        if {![$rect isVia]} {
          lappend wires [format {{"net": "%s", "layer": "%s", "box": %s}} \
            $net_name [[$rect getTechLayer] getName] [box $rect]]
        }
      }
    }
    continue
  }

  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      set driver [centre [$iterm getBBox]]
    } else {
      lappend loads [centre [$iterm getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      set driver [centre [$bterm getBBox]]
    } else {
      lappend loads [centre [$bterm getBBox]]
    }
  }
  foreach load [expr {$driver == {} ? {} : $loads}] {
    lappend flights [format {{"net": "%s", "from": %s, "to": %s}} $net_name $driver $load]
  }
}

# ==================================================================
# JSON
# ==================================================================

set out [open $::env(PICTURE_JSON) w]
puts $out "{\"generator\": \"flow/picture/dump.tcl\","
puts $out " \"selection\": \"$selection\","
puts $out " \"die\": [box [$block getDieArea]],"
puts $out " \"nets\": \[[join [lmap net [dict keys $trunk] {format {"%s"} $net}] {, }]\],"
puts $out " \"blocks\": \[\n  [join $blocks ",\n  "]\],"
puts $out " \"cells\": \[\n  [join $cells ",\n  "]\],"
puts $out " \"wires\": \[\n  [join $wires ",\n  "]\],"
puts $out " \"flights\": \[\n  [join $flights ",\n  "]\]}"
close $out
