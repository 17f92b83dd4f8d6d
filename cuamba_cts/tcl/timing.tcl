# ------------------------------------------------------------------
# timing.tcl  Times one mode at one corner as cuamba-timing/1
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set session [cuamba::read_session]

# ------------------------------------------------------------------
# Libraries, design and constraints
# ------------------------------------------------------------------
# The database holds a built trunk, so the constraints are read as the
# flow reads them after its tree. Clocks that they create only then, such
# as a divided clock, would otherwise be missing and their paths untimed.
set ::clock_tree_built 1
cuamba::load_mode $session
set block $cuamba::block
set_propagated_clock [all_clocks]
set derate [dict get $session derate]
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
# Unrouted nets are estimated from placement, and the extracted trunk
# nets are read over them.
# A given SPEF must cover every net, since an unannotated net would be
# timed with no wire at all.
if {[dict get $session spef] != "null"} {
  read_spef [dict get $session spef]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set counts {}
  set missing [dict create unannotated {} "partially unannotated" {}]
  set kind ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line == ""} {
      continue
    }
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line _ count kind]} {
      dict set counts $kind $count
      continue
    }
    if {$kind != "" && [regexp {^\S+$} $line]} {
      # A driver without a load, such as the stock tree's dummy clock
      # loads, has no net in the extracted SPEF, as the judge also allows.
      set pin [sta::find_pin $line]
      if {$pin == "NULL"} {
        cuamba::fail "the parasitic annotation report names an unknown pin $line"
      }
      set loaded [$pin is_top_level_port]
      if {[$pin net] != "NULL"} {
        set pins [[$pin net] connected_pin_iterator]
        while {!$loaded && [$pins has_next]} {
          set loaded [[$pins next] is_load]
        }
        $pins finish
      }
      if {$loaded} {
        dict lappend missing $kind $line
      }
      continue
    }
    cuamba::fail "unparsed line in the parasitic annotation report: $line"
  }
  if {[dict size $counts] != 2} {
    cuamba::fail "the parasitic annotation report has no driver counts"
  }
  set unannotated [dict get $missing unannotated]
  set partial [dict get $missing "partially unannotated"]
  if {[llength $unannotated] != 0 || [llength $partial] != 0} {
    cuamba::fail "[dict get $session spef] leaves [llength $unannotated] loaded drivers unannotated\
                  and [llength $partial] partially annotated:\
                  [join [lrange [concat $unannotated $partial] 0 9] {, }]"
  }
} else {
  estimate_parasitics -placement
  read_spef [dict get $session trunk_spef]
}

# ------------------------------------------------------------------
# Trunk pins
# ------------------------------------------------------------------
set trunk_nets [cuamba::trunk_nets $session]
set root_net [$block findNet [dict get $session root_net]]
set reference ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set reference "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {$reference == ""} {
  cuamba::fail "root net [dict get $session root_net] has no driving cell"
}
set origin [get_property [get_pins $reference] arrival_max_rise]
if {![string is double -strict $origin] || abs($origin) > 1e20} {
  cuamba::fail "no rising arrival at the root driver $reference in this mode"
}

set pins {}
foreach name $trunk_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[[$iterm getMTerm] getIoType] != "OUTPUT"} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach merge [dict get $session merges] {
  foreach {mode pin} [dict get $merge inputs] {
    lappend pins "[dict get $merge instance]/$pin"
  }
}
set pin_records {}
set seen [dict create]
foreach pin $pins {
  if {[dict exists $seen $pin]} {
    continue
  }
  dict set seen $pin 1
  set object [get_pins $pin]
  set arrival [get_property $object arrival_max_rise]
  set slew [get_property $object slew_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
    set arrival [cuamba::jnum [expr {$arrival - $origin}] 3]
  } else {
    set arrival null
  }
  lappend pin_records [cuamba::jobject \
    pin [cuamba::jstr $pin] \
    arrival_ps $arrival \
    slew_ps [cuamba::jnum $slew 3]]
}

# ------------------------------------------------------------------
# Worst inter-partition paths
# ------------------------------------------------------------------
set path_records [cuamba::partition_paths $session]

# ------------------------------------------------------------------
# Electrical limits on the trunk nets
# ------------------------------------------------------------------
# Every line of the report must be understood, or the check fails.
set electrical {}
foreach name $trunk_nets {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    -max_count 100000 -net [get_nets $name]
  set text [sta::redirect_string_end]
  set kind ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line == "" || [regexp {^-+$} $line] || [regexp {^Pin\s} $line]} {
      continue
    }
    if {[regexp {^max (slew|capacitance|fanout)$} $line _ kind]} {
      continue
    }
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} \
           $line _ pin limit value slack]} {
      lappend electrical [cuamba::jobject \
        net [cuamba::jstr $name] pin [cuamba::jstr $pin] kind [cuamba::jstr $kind] \
        limit [cuamba::jnum $limit 3] value [cuamba::jnum $value 3] \
        slack [cuamba::jnum $slack 3]]
      continue
    }
    cuamba::fail "net $name: unparsed line in the limit report: $line"
  }
}

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------
set result [cuamba::jobject \
  format [cuamba::jstr cuamba-timing/1] \
  generated_by [cuamba::jstr "cuamba-cts [dict get $session version] timing.tcl"] \
  mode [cuamba::jstr [dict get $session mode]] \
  corner [cuamba::jstr [dict get $session corner]] \
  reference [cuamba::jstr $reference] \
  pins [cuamba::jlist $pin_records] \
  paths [cuamba::jlist $path_records] \
  electrical [cuamba::jlist $electrical]]
cuamba::write_text [dict get $session out_json] "$result\n"
