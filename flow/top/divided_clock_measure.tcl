# ------------------------------------------------------------------
# divided_clock_measure.tcl  Source latency of each generated clock,
#                            one corner loaded
# ------------------------------------------------------------------

# Run by divided_clock.tcl in a process of its own, with
#   DIVIDED_CLOCK_CORNER  slow or fast
#   DIVIDED_CLOCK_DB      the database after the tree
#   DIVIDED_CLOCK_OUT     the file to write: "clock edge early late" in ps
# and the flow's environment (SLOW_LIB_FILES, FAST_LIB_FILES,
# LAYER_PARASITICS_FILE, TOP_SDC_FILE, PERIOD_PS).

set corner $::env(DIVIDED_CLOCK_CORNER)
set key [string toupper $corner]_LIB_FILES
if {![info exists ::env($key)] || $::env($key) == {}} {
  error "divided_clock_measure.tcl: $key is not set"
}
foreach file $::env($key) {
  read_liberty $file
}
read_db $::env(DIVIDED_CLOCK_DB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

set lines {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  set name [get_name $clock]
  # The body runs inside with_output_to_variable, which sees none of
  # this script's variables, and an error in it leaves the text empty
  with_output_to_variable text [list report_clock_latency -clocks $clock -digits 3]
  set edge {}
  set found [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
      set edge [expr {$from == $to ? $to : {}}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+source latency\s*$} $line -> early late]} {
      if {$edge != {} && ![dict exists $found $edge]} {
        dict set found $edge [list $early $late]
      }
    }
  }
  foreach edge {rise fall} {
    if {![dict exists $found $edge]} {
      error "divided_clock_measure.tcl: no $edge source latency of $name in:\n$text"
    }
    lappend lines "$name $edge [join [dict get $found $edge] { }]"
  }
}
set handle [open $::env(DIVIDED_CLOCK_OUT) w]
puts $handle [join $lines \n]
close $handle
