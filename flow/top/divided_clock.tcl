# ------------------------------------------------------------------
# divided_clock.tcl  Source latency of the generated clocks for the
#                    flow's two-corner sessions
# ------------------------------------------------------------------

# The flow's sessions load the slow and the fast corner together. In such
# a session OpenSTA takes a generated clock's source latency, the path
# from clk through the divider to the clock's pin, from the two corners
# mixed: on run 10's cuamba database after the tree, clk_div2 reached the
# scheduler 183 ps early for a slow-corner setup check and 213 ps late
# for a fast-corner hold check, against sessions with one corner loaded.
# The repair then chased crossings into the scheduler that single-corner
# timing meets, and held back hold buffers that it needs
# (run record "The divided clock in the flow's two-corner repair").
#
# Here each generated clock's source latency is measured in one session
# per corner (divided_clock_measure.tcl) and set by set_clock_latency
# -source, which OpenSTA then takes in place of its own. One value serves
# each of early and late at both corners, so the two checks that bind the
# crossings are exact: early from the slow corner (setup at the slow
# corner, where clk_div2 captures) and late from the fast corner (hold at
# the fast corner, where clk_div2 captures). The other checks are
# optimistic by the corners' difference: clk_div2's launch for the
# scheduler's outputs (setup at the slow corner, under a two-cycle
# budget; hold at the fast corner), and hold at the slow and setup at the
# fast corner into the scheduler. The judge and sign-off time every
# corner in a session of its own, from the mode's SDC, and see all of
# them.

set ::divided_clock_dir [file dirname [file normalize [info script]]]

# Reads one measurement file: lines "clock edge early late", in ps.
proc divided_clock_read {path} {
  set found [dict create]
  set handle [open $path r]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[string trim $line] == {}} {
      continue
    }
    set number {-?[0-9]+(?:\.[0-9]+)?}
    if {![regexp "^(\\S+) (rise|fall) ($number) ($number)\$" $line -> clock edge early late]} {
      error "divided_clock.tcl: $path: unparsed line: $line"
    }
    if {[dict exists $found $clock $edge]} {
      error "divided_clock.tcl: $path: $clock $edge given twice"
    }
    dict set found $clock $edge [list $early $late]
  }
  return $found
}

proc divided_clock_latency {} {
  set generated {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      lappend generated [get_name $clock]
    }
  }
  if {$generated == {}} {
    puts "divided_clock.tcl: no generated clock, nothing to set"
    return
  }
  set database $::env(RESULTS_DIR)/divided_clock.odb
  write_db $database
  set program openroad
  if {[info exists ::env(OPENROAD_EXE)]} {
    set program $::env(OPENROAD_EXE)
  }
  set script [file join $::divided_clock_dir divided_clock_measure.tcl]
  # Both corners at once, each in a process of its own, whose output
  # goes to its log
  set pipes [dict create]
  foreach corner {slow fast} {
    set out $::env(RESULTS_DIR)/divided_clock_$corner.txt
    file delete -force $out
    set log $::env(LOG_DIR)/divided_clock_$corner.log
    set command [list env DIVIDED_CLOCK_CORNER=$corner DIVIDED_CLOCK_DB=$database \
                   DIVIDED_CLOCK_OUT=$out $program -no_init -no_splash -exit $script]
    set pipe [open "|$command 2>@1" r]
    fconfigure $pipe -blocking 0
    dict set pipes $corner [list $pipe $out $log [open $log w]]
  }
  set open [dict keys $pipes]
  while {$open != {}} {
    set still {}
    foreach corner $open {
      lassign [dict get $pipes $corner] pipe out log handle
      puts -nonewline $handle [read $pipe]
      if {[eof $pipe]} {
        close $handle
        fconfigure $pipe -blocking 1
        if {[catch {close $pipe} message]} {
          error "divided_clock.tcl: the $corner session failed ($log): $message"
        }
      } else {
        lappend still $corner
      }
    }
    set open $still
    if {$open != {}} {
      after 200
    }
  }
  set values [dict create]
  foreach corner {slow fast} {
    lassign [dict get $pipes $corner] pipe out log handle
    if {![file exists $out]} {
      error "divided_clock.tcl: the $corner session wrote no $out ($log)"
    }
    dict set values $corner [divided_clock_read $out]
  }
  file delete -force $database
  foreach name $generated {
    foreach edge {rise fall} {
      foreach corner {slow fast} {
        if {![dict exists $values $corner $name $edge]} {
          error "divided_clock.tcl: the $corner session measured no $edge source latency of $name"
        }
      }
      set early [lindex [dict get $values slow $name $edge] 0]
      set late [lindex [dict get $values fast $name $edge] 1]
      set_clock_latency -source -$edge -early $early [get_clocks $name]
      set_clock_latency -source -$edge -late $late [get_clocks $name]
      puts [format "divided_clock.tcl: %s %s source latency early %.1f ps (slow), late %.1f ps (fast)" \
              $name $edge $early $late]
    }
  }
}
