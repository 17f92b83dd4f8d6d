# ------------------------------------------------------------------
# sdc_check.tcl  Reads the SDC files of one mode
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set session [cuamba::read_session]

foreach path [dict get $session liberty] {
  read_liberty $path
}
cuamba::open_database [dict get $session database]

# A file that stops read_sdc, or draws a warning from the timer while it
# is read, is refused. A warning there means an object that the file
# names is missing, so the mode would be timed without it.
set records {}
foreach path [dict get $session sdc] {
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message]
  set text [utl::teeStringEnd]
  set problem ""
  foreach line [split $text \n] {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\].*} $line found]} {
      set problem $found
      break
    }
  }
  if {$failed && $problem == ""} {
    set problem [lindex [split $message \n] 0]
  }
  lappend records [cuamba::jobject \
    path [cuamba::jstr $path] \
    error [expr {$problem == "" ? "null" : [cuamba::jstr $problem]}]]
  if {$failed} {
    break
  }
}

# ------------------------------------------------------------------
# Merge mux inputs
# ------------------------------------------------------------------
# An input is selected when the mode's constants and disabled arcs leave
# at least one of its timing arcs to the mux output enabled.
set merge_records {}
foreach merge [dict get $session merges] {
  set name [dict get $merge instance]
  set output [get_pins -quiet "$name/[dict get $merge output]"]
  if {$output == ""} {
    cuamba::fail "clocks.merge: $name/[dict get $merge output] is not a pin of the timing graph"
  }
  set states {}
  foreach pin [lsort -unique [dict values [dict get $merge inputs]]] {
    set input [get_pins -quiet "$name/$pin"]
    if {$input == ""} {
      lappend states $pin [cuamba::jstr missing]
      continue
    }
    set edges [get_timing_edges -from $input -to $output]
    set state [expr {$edges == "" ? "no_arc" : "disabled"}]
    foreach edge $edges {
      if {![$edge is_disabled_constant] && ![$edge is_disabled_constraint]
          && ![$edge is_disabled_cond_default]} {
        set state selected
      }
    }
    lappend states $pin [cuamba::jstr $state]
  }
  lappend merge_records [cuamba::jobject \
    instance [cuamba::jstr $name] \
    output [cuamba::jstr [dict get $merge output]] \
    inputs [cuamba::jobject {*}$states]]
}

cuamba::write_text [dict get $session out_json] "[cuamba::jobject \
  format [cuamba::jstr cuamba-sdc/1] \
  generated_by [cuamba::jstr "cuamba-cts [dict get $session version] sdc_check.tcl"] \
  mode [cuamba::jstr [dict get $session mode]] \
  files [cuamba::jlist $records] \
  merges [cuamba::jlist $merge_records]]\n"
