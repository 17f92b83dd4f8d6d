# ------------------------------------------------------------------
# replay.tcl  Applies one stage of a change list
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set session [cuamba::read_session]
cuamba::open_database [dict get $session database]

set digest [cuamba::digest]
if {$digest != [dict get $session digest]} {
  cuamba::fail "[dict get $session database]: netlist, placement and routing digest $digest differs from [dict get $session digest], which stage [dict get $session stage] expects"
}
if {[catch {uplevel #0 [list source [dict get $session stage_file]]} message]} {
  cuamba::fail "stage [dict get $session stage]: $message"
}
write_db [dict get $session out_db]
