# ------------------------------------------------------------------
# pair_slack.tcl  Each partition pair's own slack, for comparison
# ------------------------------------------------------------------

package require json

# Same inputs and settings as the tool's timing session
set session [json::json2dict [read [open $::env(PAIR_SESSION)]]]
set ::clock_tree_built 1
foreach path [dict get $session liberty] {
  read_liberty $path
}
read_db [dict get $session database]
foreach path [dict get $session sdc] {
  read_sdc $path
}
source [dict get $session rc_script]
set_propagated_clock [all_clocks]
set derate [dict get $session derate]
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
if {[dict get $session spef] != "null"} {
  read_spef [dict get $session spef]
} else {
  estimate_parasitics -placement
  read_spef [dict get $session trunk_spef]
}

# Text of one report
proc report_text {args} {
  sta::redirect_string_begin
  report_checks -digits 3 {*}$args
  return [sta::redirect_string_end]
}

# Slack lines of one report, the least of them
proc least_slack {text} {
  set least ""
  foreach {_ value} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
    if {$least == "" || $value < $least} {
      set least $value
    }
  }
  return $least
}

# One report per pair, check and capture input pin
foreach {launch capture} $::env(PAIR_LIST) {
  set inputs [get_pins -of_objects [get_cells $capture] -filter "direction == input"]
  foreach {check delay} {setup max hold min} {
    set least ""
    foreach pin $inputs {
      if {[get_full_name $pin] == "$capture/clk"} {
        continue
      }
      set text [report_text -from [get_pins $launch/clk] -to $pin -path_delay $delay]
      set slack [least_slack $text]
      if {$slack != "" && ($least == "" || $slack < $least)} {
        set least $slack
      }
    }
    puts "PAIR $launch $capture $check [expr {$least == "" ? "none" : $least}]"
  }
}

# Start of the worst path into each named pin
foreach {pin delay} $::env(PAIR_WORST) {
  set text [report_text -to [get_pins $pin] -path_delay $delay]
  if {[regexp -line {^Startpoint: (\S+)} $text _ start]} {
    puts "WORST $pin $delay $start [least_slack $text]"
  }
}
