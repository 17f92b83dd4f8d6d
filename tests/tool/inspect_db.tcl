# ------------------------------------------------------------------
# inspect_db.tcl  Instances, pins and nets of a database as JSON
# ------------------------------------------------------------------

read_db $::env(INSPECT_DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  global dbu
  return [format %.4f [expr {$value / $dbu}]]
}

proc box {rect} {
  return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]"
}

# Escaped names keep their backslashes, which JSON must double
proc json_name {name} {
  return [string map {\\ \\\\ \" \\\"} $name]
}

# A wire's decoded path, as its count of entries and a checksum of its
# operations and points, the same in every session
proc wire_print {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set entries 0
  set sum 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    incr entries
    set sum [expr {($sum * 31 + $op) % 2147483647}]
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      foreach value [$decoder getPoint] {
        set sum [expr {($sum * 31 + $value) % 2147483647}]
      }
    }
  }
  return "$entries:$sum"
}

proc centre {rect} {
  global dbu
  set x [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}]
  set y [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}]
  return "\[[format %.4f $x], [format %.4f $y]\]"
}

# Instances and the centres of their connected pins
set items {}
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] == "NULL"} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] == "POWER" || [$mterm getSigType] == "GROUND"} {
      continue
    }
    lappend pins "\"[$mterm getName]\": [centre [$iterm getBBox]]"
  }
  set location [$inst getLocation]
  lappend items [format {{"name": "%s", "master": "%s", "orient": "%s", "status": "%s", "dont_touch": %s, "location": [%s, %s], "bbox": %s, "pins": {%s}}} \
    [json_name [$inst getName]] [[$inst getMaster] getName] [$inst getOrient] \
    [$inst getPlacementStatus] [expr {[$inst isDoNotTouch] ? "true" : "false"}] \
    [um [lindex $location 0]] [um [lindex $location 1]] \
    [box [$inst getBBox]] [join $pins ", "]]
}

# Nets with their pins and wire presence
set nets {}
foreach net [$block getNets] {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "\"[json_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]\""
  }
  foreach bterm [$net getBTerms] {
    lappend terms "\"[json_name [$bterm getName]]\""
  }
  set wire [$net getWire]
  set wire_text "null"
  if {$wire != "NULL"} {
    set wire_text "\"[wire_print $wire]\""
  }
  lappend nets [format {{"name": "%s", "dont_touch": %s, "sig": "%s", "terms": [%s], "wire": %s}} \
    [json_name [$net getName]] [expr {[$net isDoNotTouch] ? "true" : "false"}] [$net getSigType] \
    [join $terms ", "] $wire_text]
}

set out [open $::env(INSPECT_JSON) w]
puts $out "{\"dbu\": $dbu,"
puts $out " \"instances\": \[\n  [join $items ",\n  "]\],"
puts $out " \"nets\": \[\n  [join $nets ",\n  "]\]}"
close $out
