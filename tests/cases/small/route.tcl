# ------------------------------------------------------------------
# route.tcl  Flow stand-in that routes every net of the small chip
# ------------------------------------------------------------------

set in_db    $::env(SMALL_IN_DB)
set out_db   $::env(SMALL_OUT_DB)
set out_spef $::env(SMALL_OUT_SPEF)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $in_db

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
