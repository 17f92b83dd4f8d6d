# ------------------------------------------------------------------
# cts_post.tcl  Constraints again on the built tree, then repair
# ------------------------------------------------------------------

# The generated clocks and the port budgets' reference pins exist only
# once the tree is built, so the mode's SDC is read again here. SDC_FILE
# is no longer set at this stage.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# The divided clock's source latency from sessions with one corner each,
# since this session holds both (divided_clock.tcl). It goes into
# 4_cts.sdc, which the later stages read.
source [file join [file dirname [file normalize [info script]]] divided_clock.tcl]
divided_clock_latency

repair_timing_helper

set result [catch { detailed_placement } message]
if {$result != 0} {
  save_progress 4_1_error
  error "cts_post.tcl: detailed placement failed after repair: $message"
}
check_placement -verbose
