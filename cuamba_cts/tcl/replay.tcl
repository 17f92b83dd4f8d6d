# ------------------------------------------------------------------
# replay.tcl  Applies one stage of a change list
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fill.tcl]

set session [cuamba::read_session]
cuamba::open_database [dict get $session database]

set digest [cuamba::digest]
if {$digest != [dict get $session digest]} {
  cuamba::fail "[dict get $session database]: netlist, placement and routing digest $digest differs from [dict get $session digest], which stage [dict get $session stage] expects"
}

# The fill of stages eco and eco_final is settled after the stage as the
# edit session settled it, outside the change list
set fill_outside [expr {[dict exists $session fill_outside] && [dict get $session fill_outside]}]
if {$fill_outside} {
  set trunk_before [cuamba::trunk_cell_boxes]
}
if {[catch {uplevel #0 [list source [dict get $session stage_file]]} message]} {
  cuamba::fail "stage [dict get $session stage]: $message"
}
if {$fill_outside} {
  set noted [cuamba::take_out_covered_fill]
  cuamba::settle_fill $noted $trunk_before "[dict get $session stage]_fill_"
}
write_db [dict get $session out_db]
