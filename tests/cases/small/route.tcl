# ------------------------------------------------------------------
# route.tcl  Flow stand-in: hold repair and routing of the small chip
# ------------------------------------------------------------------

set in_db    $::env(SMALL_IN_DB)
set out_db   $::env(SMALL_OUT_DB)
set out_spef $::env(SMALL_OUT_SPEF)
set platform $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------
# Corners, design and constraints
# ------------------------------------------------------------------
# As in the top flow's tree stage: both corners in one session, the
# functional constraints with their derates, and clock wires estimated
# on M6 and M7.
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $in_db
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------
# The top flow's own script sets the divided clock's source latency,
# because a session with two corners mixes them on a generated clock.
source $::env(TOP_FLOW)/divided_clock.tcl
divided_clock_latency

set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Global and detailed routing
# ------------------------------------------------------------------
# Plain flow settings on M2 to M7. The trunk nets keep their rule and
# their wires go in as initial routing.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion
detailed_route -output_drc [file rootname $out_db].drc -verbose 1

# Fill, as the flow places it after routing
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R}

# ------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------
write_db $out_db
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_spef
