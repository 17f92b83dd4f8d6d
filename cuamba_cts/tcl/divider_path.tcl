# ------------------------------------------------------------------
# divider_path.tcl  Delay from a divider's clock pin to its merge mux
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set session [cuamba::read_session]

cuamba::load_mode $session
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# The path from the clock pin through the register and whatever gates
# follow it to the mux input is fixed, so it is timed once on the placed
# database, without derate, as the delay model counts time.
set records {}
foreach divider [dict get $session dividers] {
  set clock_pin "[dict get $divider instance]/[dict get $divider clock_pin]"
  set mux_pin [dict get $divider mux_pin]
  set values {}
  foreach pin [list $clock_pin $mux_pin] {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e20} {
      cuamba::fail "$pin has no rising arrival in mode [dict get $session mode]"
    }
    lappend values $value
  }
  lappend records [cuamba::jobject \
    instance [cuamba::jstr [dict get $divider instance]] \
    clock_pin [cuamba::jstr $clock_pin] \
    mux_pin [cuamba::jstr $mux_pin] \
    delay_ps [cuamba::jnum [expr {[lindex $values 1] - [lindex $values 0]}] 3]]
}

cuamba::write_text [dict get $session out_json] "[cuamba::jobject \
  format [cuamba::jstr cuamba-divider/1] \
  generated_by [cuamba::jstr "cuamba-cts [dict get $session version] divider_path.tcl"] \
  corner [cuamba::jstr [dict get $session corner]] \
  dividers [cuamba::jlist $records]]\n"
