# ------------------------------------------------------------------
# depth_trial.tcl  Slow-corner setup after the stock tree and repair
# ------------------------------------------------------------------

foreach lib $::env(TRIAL_LIBS) {
  read_liberty $lib
}
read_db $::env(TRIAL_DB)
source $::env(TOP_FLOW)/parasitics.tcl

set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW)/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Worst endpoints by clock group, then the sum
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
report_worst_slack -max
report_tns
