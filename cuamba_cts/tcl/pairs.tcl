# ------------------------------------------------------------------
# pairs.tcl  Inter-partition slack before the trunk, as cuamba-pairs/1
# ------------------------------------------------------------------
# Times one mode at one corner on the placed database with ideal clocks,
# so that each partition pair's slack is that of its data path and the
# partitions' own clock latency, before the trunk adds skew or derate.

source [file join [file dirname [info script]] common.tcl]

set session [cuamba::read_session]

cuamba::load_mode $session
estimate_parasitics -placement
set derate [dict get $session derate]
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

set result [cuamba::jobject \
  format [cuamba::jstr cuamba-pairs/1] \
  generated_by [cuamba::jstr "cuamba-cts [dict get $session version] pairs.tcl"] \
  mode [cuamba::jstr [dict get $session mode]] \
  corner [cuamba::jstr [dict get $session corner]] \
  paths [cuamba::jlist [cuamba::partition_paths $session]]]
cuamba::write_text [dict get $session out_json] "$result\n"
