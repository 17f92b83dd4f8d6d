# ------------------------------------------------------------------
# pin_arrival.tcl  Clock pin arrivals with one corner loaded
# ------------------------------------------------------------------

read_db $::env(ARRIVAL_DB)
foreach path $::env(ARRIVAL_LIBERTY) {
  read_liberty $path
}
foreach path $::env(ARRIVAL_SDC) {
  read_sdc $path
}
source $::env(ARRIVAL_RC)

# Parasitics
# Routed nets take extracted values and every other net a placement
# estimate, because the routed database only holds the trunk's wires.
# Clocks are propagated first, since the estimate skips the nets of
# ideal clocks.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$::env(ARRIVAL_RCX) != ""} {
  extract_parasitics -ext_model_file $::env(ARRIVAL_RCX)
  write_spef $::env(ARRIVAL_SPEF)
  read_spef $::env(ARRIVAL_SPEF)
}

set derate $::env(ARRIVAL_DERATE)
set_timing_derate -late  [expr {1.0 + $derate}]
set_timing_derate -early [expr {1.0 - $derate}]

foreach pin $::env(ARRIVAL_PINS) {
  puts "ARRIVAL $pin"
  report_arrival $pin
}
