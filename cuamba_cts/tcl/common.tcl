# ------------------------------------------------------------------
# common.tcl  Shared procedures of the cuamba-cts sessions
# ------------------------------------------------------------------

package require json
package require json::write

namespace eval cuamba {}

# ------------------------------------------------------------------
# Session input and errors
# ------------------------------------------------------------------
proc cuamba::fail {message} {
  puts stderr "cuamba-cts: $message"
  exit 1
}

proc cuamba::read_session {} {
  if {![info exists ::env(CUAMBA_SESSION)]} {
    cuamba::fail "CUAMBA_SESSION is not set"
  }
  set stream [open $::env(CUAMBA_SESSION)]
  set text [read $stream]
  close $stream
  return [json::json2dict $text]
}

proc cuamba::write_text {path text} {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

# ------------------------------------------------------------------
# JSON output
# ------------------------------------------------------------------
json::write indented 0
json::write aligned 0

proc cuamba::jstr {value} {
  return [json::write string $value]
}

proc cuamba::jnum {value {digits 4}} {
  if {$value == "" || ![string is double $value]} {
    return null
  }
  if {abs($value) > 1e20} {
    return null
  }
  set text [format "%.${digits}f" $value]
  if {[string first . $text] >= 0} {
    set text [string trimright [string trimright $text 0] .]
  }
  if {$text == "-0"} {
    set text 0
  }
  return $text
}

proc cuamba::jlist {items} {
  return [json::write array {*}$items]
}

proc cuamba::jstrings {items} {
  set result {}
  foreach item $items {
    lappend result [cuamba::jstr $item]
  }
  return [json::write array {*}$result]
}

proc cuamba::jobject {args} {
  return [json::write object {*}$args]
}

# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------
proc cuamba::um {dbu_value} {
  return [expr {double($dbu_value) / $::cuamba::dbu}]
}

proc cuamba::dbu {um_value} {
  return [expr {round($um_value * $::cuamba::dbu)}]
}

proc cuamba::jpoint {x y} {
  return [cuamba::jlist [list [cuamba::jnum [cuamba::um $x]] [cuamba::jnum [cuamba::um $y]]]]
}

proc cuamba::jbox {box} {
  set values {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend values [cuamba::jnum [cuamba::um $value]]
  }
  return [cuamba::jlist $values]
}

proc cuamba::open_database {path} {
  if {![file exists $path]} {
    cuamba::fail "$path: database does not exist"
  }
  read_db $path
  set ::cuamba::db    [ord::get_db]
  set ::cuamba::block [ord::get_db_block]
  set ::cuamba::tech  [$::cuamba::db getTech]
  set ::cuamba::dbu   [$::cuamba::block getDbUnitsPerMicron]
}

# Libraries, database, the mode's constraints and the layer RC of a
# timing session
proc cuamba::load_mode {session} {
  foreach path [dict get $session liberty] {
    read_liberty $path
  }
  cuamba::open_database [dict get $session database]
  foreach path [dict get $session sdc] {
    read_sdc $path
  }
  source [dict get $session rc_script]
}

# The flow's layer RC script, which also sets the via resistances that
# extraction reads. Its values are in the Liberty units, so a session
# without a library reads one first.
proc cuamba::source_layer_rc {session} {
  if {[get_libs -quiet *] == ""} {
    read_liberty [dict get $session units_liberty]
  }
  source [dict get $session rc_script]
}

# Sorted terminal names of a net, ports as PIN/NAME
proc cuamba::net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms "PIN/[$bterm getName]"
  }
  return [lsort $terms]
}

# ------------------------------------------------------------------
# Netlist, placement and routing digest
# ------------------------------------------------------------------
# Tcl's sha256 takes half a minute on a large netlist, so the digest is
# two C checksums of the canonical text with the object counts. Wires are
# read as shapes rather than raw ops, because a database written again
# may encode the same route differently.
proc cuamba::digest {} {
  set block $::cuamba::block
  set lines {}
  foreach inst [$block getInsts] {
    set location [$inst getLocation]
    lappend lines [list I [$inst getName] [[$inst getMaster] getName] \
                     {*}$location [$inst getOrient] [$inst getPlacementStatus]]
  }
  foreach net [$block getNets] {
    lappend lines [list N [$net getName] {*}[cuamba::net_terms $net]]
    if {[$net getWire] != "NULL"} {
      lappend lines [list W [$net getName] [zlib crc32 [lsort [cuamba::wire_shapes $net]]]]
    }
  }
  set text [join [lsort $lines] "\n"]
  set instances [llength [$block getInsts]]
  set nets [llength [$block getNets]]
  return [format "%d-%d-%08x-%08x" $instances $nets \
            [zlib crc32 $text] [zlib adler32 $text]]
}

# ------------------------------------------------------------------
# Trunk nets
# ------------------------------------------------------------------
# The root net, the merge outputs and every net driven by a trunk cell
proc cuamba::trunk_nets {session} {
  set block $::cuamba::block
  set names [list [dict get $session root_net]]
  foreach merge [dict get $session merges] {
    set iterm [$block findITerm "[dict get $merge instance]/[dict get $merge output]"]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  foreach net [$block getNets] {
    if {[string match cuamba_* [$net getName]]} {
      lappend names [$net getName]
    }
  }
  set result {}
  foreach name $names {
    if {[lsearch -exact $result $name] < 0} {
      lappend result $name
    }
  }
  return $result
}

# ------------------------------------------------------------------
# Wire recording
# ------------------------------------------------------------------
# Decoder op codes of dbWireDecoder::OpCode
array set cuamba::opcode {
  0 PATH 1 JUNCTION 2 SHORT 3 VWIRE 4 POINT 5 POINT_EXT 6 VIA 7 TECH_VIA
  8 RECT 9 ITERM 10 BTERM 11 RULE 12 END_DECODE
}

# Raw op codes and operands of a wire, for an exact comparison
proc cuamba::wire_raw {wire} {
  set raw {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend raw [$wire getOpcode $index] [$wire getData $index]
  }
  return $raw
}

# Returns the commands that rebuild the wire of a net with dbWireEncoder.
# Each getter of the decoder is only called for its own op code, because
# the others read past the op and crash the session.
proc cuamba::wire_commands {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return {}
  }

  # The decoder cannot return a patch rectangle in Tcl, so the patches are
  # read from the raw ops (RECT 14, then three operands). Mask colors
  # (ops 16 and 17) are not recorded, and a colored wire is refused.
  set rects {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set code [expr {[$wire getOpcode $index] & 31}]
    if {$code == 14} {
      set rect {}
      for {set offset 0} {$offset < 4} {incr offset} {
        lappend rect [$wire getData [expr {$index + $offset}]]
      }
      lappend rects $rect
    } elseif {($code == 16 || $code == 17) && [$wire getData $index] != 0} {
      cuamba::fail "net [$net getName]: colored wires cannot be recorded"
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set code [$decoder next]
    set op $::cuamba::opcode($code)
    switch $op {
      PATH {
        lappend ops [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      JUNCTION {
        lappend ops [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType]]
      }
      POINT {
        lappend ops [list POINT {*}[$decoder getPoint] [$decoder getJunctionId]]
      }
      POINT_EXT {
        lappend ops [list POINT_EXT {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      }
      TECH_VIA {
        lappend ops [list TECH_VIA [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      }
      VIA {
        lappend ops [list VIA [[$decoder getVia] getName] [$decoder getJunctionId]]
      }
      RECT {
        lappend ops [list RECT {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list ITERM "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      BTERM {
        lappend ops [list BTERM [[$decoder getBTerm] getName]]
      }
      RULE {
        set rule [$decoder getRule]
        lappend ops [list RULE [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      }
      END_DECODE {
        break
      }
      default {
        cuamba::fail "net [$net getName]: wire op $op cannot be recorded"
      }
    }
  }

  # Junctions that later paths start from
  set referenced {}
  foreach op $ops {
    if {[lindex $op 0] == "JUNCTION"} {
      dict set referenced [lindex $op 1] 1
    }
  }

  set name [$net getName]
  set lines [list "set net \[\$block findNet [list $name]\]" \
                  "if {\[\$net getWire\] != \"NULL\"} {odb::dbWire_destroy \[\$net getWire\]}" \
                  "set wire \[odb::dbWire_create \$net\]" \
                  "\$encoder begin \$wire"]
  set count [llength $ops]
  for {set index 0} {$index < $count} {incr index} {
    set op [lindex $ops $index]
    set next [lindex $ops [expr {$index + 1}]]
    set rule ""
    if {[lindex $next 0] == "RULE"} {
      set rule " \[\[\$block findNonDefaultRule [lindex $next 1]\] getLayerRule \$layer([lindex $next 2])\]"
    }
    switch [lindex $op 0] {
      PATH {
        lappend lines "\$encoder newPath \$layer([lindex $op 1]) [lindex $op 2]$rule"
      }
      JUNCTION {
        lappend lines "\$encoder newPath \$junction([lindex $op 1]) [lindex $op 2]$rule"
      }
      POINT {
        lassign $op _ x y id
        set command "\$encoder addPoint $x $y"
      }
      POINT_EXT {
        lassign $op _ x y ext id
        set command "\$encoder addPoint $x $y $ext"
      }
      TECH_VIA {
        lassign $op _ via id
        set command "\$encoder addTechVia \[\$tech findVia $via\]"
      }
      VIA {
        lassign $op _ via id
        set command "\$encoder addVia \[\$block findVia $via\]"
      }
      RECT {
        lappend lines "\$encoder addRect [lrange $op 1 end]"
      }
      ITERM {
        lappend lines "\$encoder addITerm \[\$block findITerm [list [lindex $op 1]]\]"
      }
      BTERM {
        lappend lines "\$encoder addBTerm \[\$block findBTerm [list [lindex $op 1]]\]"
      }
    }
    if {[lsearch {POINT POINT_EXT TECH_VIA VIA} [lindex $op 0]] >= 0} {
      if {[dict exists $referenced $id]} {
        lappend lines "set junction($id) \[$command\]"
      } else {
        lappend lines $command
      }
    }
  }
  lappend lines "\$encoder end"
  return $lines
}

# Geometry of a wire as sorted segment and via records, for comparison
proc cuamba::wire_shapes {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return {}
  }
  set rects {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      set rect {}
      for {set offset 0} {$offset < 4} {incr offset} {
        lappend rect [$wire getData [expr {$index + $offset}]]
      }
      lappend rects $rect
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer ""
  set rule ""
  set last {}
  while {1} {
    set op $::cuamba::opcode([$decoder next])
    switch $op {
      PATH {
        set layer [[$decoder getLayer] getName]
        set rule ""
        set last {}
      }
      JUNCTION - SHORT - VWIRE {
        set layer [[$decoder getLayer] getName]
        set rule ""
        set last {}
      }
      RULE {
        set rule [[[$decoder getRule] getNonDefaultRule] getName]
      }
      POINT - POINT_EXT {
        if {$op == "POINT"} {
          set point [$decoder getPoint]
        } else {
          set point [lrange [$decoder getPoint_ext] 0 1]
        }
        if {$last != {} && $last != $point} {
          set ends [lsort [list $last $point]]
          lappend shapes [list SEG $layer {*}[lindex $ends 0] {*}[lindex $ends 1] $rule]
        }
        set last $point
      }
      TECH_VIA {
        set via [$decoder getTechVia]
        lappend shapes [list VIA [$via getName] {*}$last]
        set layer [[$decoder getLayer] getName]
      }
      VIA {
        set via [$decoder getVia]
        lappend shapes [list VIA [$via getName] {*}$last]
        set layer [[$decoder getLayer] getName]
      }
      RECT {
        lappend shapes [list RECT $layer {*}$last {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      ITERM - BTERM {
      }
      END_DECODE {
        break
      }
    }
  }
  return [lsort $shapes]
}

# ------------------------------------------------------------------
# Legalization of new and changed cells
# ------------------------------------------------------------------
# Every other cell is LOCKED around detailed_placement and set back after
# it, so only the named cells can move.
proc cuamba::legalize {names} {
  set block $::cuamba::block
  set moving [dict create]
  foreach name $names {
    dict set moving $name 1
  }
  set restore {}
  foreach inst [$block getInsts] {
    if {[dict exists $moving [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend restore $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $restore {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    cuamba::fail "legalization failed: $message"
  }
}

# ------------------------------------------------------------------
# Worst inter-partition paths
# ------------------------------------------------------------------
# Setup and hold slack of each ordered pair of partition instances that
# has a path, as a list of JSON objects (from, to, setup_ps, hold_ps).
#
# Each pair is queried on its own, from the launching instance's clock pin
# to the capturing instance's input pins, and only the first path of each
# endpoint is read. Paths enumerated into one input pin behind a worse path
# from another launch can lose their clock pessimism removal or be dropped.
#
# The database escapes the brackets of a generated instance name
# (g_parser\[1\].u_parser), and every record names an instance that way.
proc cuamba::partition_paths {session} {
  set block $::cuamba::block
  set partitions [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact [dict get $session partitions] $master] >= 0} {
      dict set partitions [$inst getName] $master
    }
  }

  # Launch clock pins and capture input pins
  set clock_pins [dict create]
  set input_pins [dict create]
  foreach {name master} $partitions {
    set clock_pin [dict get [dict get $session clock_pins] $master]
    set inputs {}
    foreach iterm [[$block findInst $name] getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm getNet] == "NULL" || [$mterm getIoType] != "INPUT"} {
        continue
      }
      if {[$mterm getName] == $clock_pin} {
        dict set clock_pins $name [get_pins "$name/$clock_pin"]
      } else {
        lappend inputs [get_pins "$name/[$mterm getName]"]
      }
    }
    dict set input_pins $name $inputs
  }

  # One query per ordered pair and check
  set path_records {}
  foreach launch [lsort [dict keys $clock_pins]] {
    foreach capture [lsort [dict keys $input_pins]] {
      if {$capture == $launch || [dict get $input_pins $capture] == {}} {
        continue
      }
      set slacks [dict create setup null hold null]
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -from [dict get $clock_pins $launch] \
                    -to [dict get $input_pins $capture] -path_delay $delay \
                    -group_path_count 1 -endpoint_path_count 1]
        set worst ""
        foreach end $ends {
          set slack [sta::time_sta_ui [$end slack]]
          if {$worst == "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst != ""} {
          dict set slacks $check [cuamba::jnum $worst 3]
        }
      }
      if {[dict get $slacks setup] == "null" && [dict get $slacks hold] == "null"} {
        continue
      }
      lappend path_records [cuamba::jobject \
        from [cuamba::jstr $launch] to [cuamba::jstr $capture] \
        setup_ps [dict get $slacks setup] hold_ps [dict get $slacks hold]]
    }
  }
  return $path_records
}
