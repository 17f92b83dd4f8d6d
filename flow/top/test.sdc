# ------------------------------------------------------------------
# test.sdc  swchip test mode, test_clk through both muxes
# ------------------------------------------------------------------

# Times in ps and loads in fF, as in the kit's Liberty. The period T is
# the one the partitions were hardened at, passed in PERIOD_PS.
if {![info exists ::env(PERIOD_PS)] || ![string is double -strict $::env(PERIOD_PS)]} {
  error "test.sdc: PERIOD_PS must hold the period T in ps"
}
set period $::env(PERIOD_PS)
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# test_mode high: the root mux passes test_clk, and the bypass mux
# gives the scheduler the root clock instead of clk_div2.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------
# test_clk
# ------------------------------------------------------------------

# 2T, so that the scheduler's paths, closed at 2T, hold in test mode.
create_clock -name test_clk -period [expr {2 * $period}] [get_ports test_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Ingress and egress lanes
# ------------------------------------------------------------------

set inputs [get_ports {in_valid* in_data* in_sop* in_eop* out_ready*}]
set outputs [get_ports {in_ready* out_valid* out_data* out_sop* out_eop*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk test_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 $outputs

set outside [at_mean_arrival test_clk]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $inputs
set_input_delay {*}$outside -min [expr {0.05 * $period}] $inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

set resets [get_ports {rst_n sched_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $resets

# rst_n and sched_rst_n are asynchronous, into two-register synchronizers.
set_max_delay -ignore_clock_latency $period -from $resets
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from $resets

# Arrangement B (six parsers) also gates in_ready and out_valid with the
# synchronized root reset, so that the lanes close as soon as rst_n falls.
# The paths from the root reset register to those ports need no
# single-cycle setup: at the release edge every port is held low on both
# sides of the edge by its partition's reset stage, which releases one edge
# after the synchronizer. A was frozen with these paths timed, so the
# exception is set for B alone. Hold stays timed.
if {[llength [get_cells -quiet -filter "ref_name == hdr_parser" *]] == 6} {
  set lane_gates [get_pins {g_parser*/in_ready g_buffer*/out_valid}]
  set_false_path -setup -from [get_cells {u_root_rstsync.rst_n*}] -through $lane_gates -to $outputs
}

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05
