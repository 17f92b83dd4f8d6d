# ------------------------------------------------------------------
# func.sdc  swchip functional mode, clk and its divided clock
# ------------------------------------------------------------------

# Times in ps and loads in fF, as in the kit's Liberty. The period T is
# the one the partitions were hardened at, passed in PERIOD_PS.
if {![info exists ::env(PERIOD_PS)] || ![string is double -strict $::env(PERIOD_PS)]} {
  error "func.sdc: PERIOD_PS must hold the period T in ps"
}
set period $::env(PERIOD_PS)
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# test_mode low: the root mux passes clk and the bypass mux clk_div2.
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------
# clk
# ------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]

# ------------------------------------------------------------------
# clk_div2
# ------------------------------------------------------------------

# Made before the tree is built, the divided clock stops the tree builder
# (CTS-0114), and on the divider register's own output it crashes it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set sched_clock_pin [get_pins -of_objects [get_nets clk_sched] -filter "direction == output"]
  # clk_div2 is defined on the bypass mux output, after the divider register.
  create_generated_clock -name clk_div2 -source [get_ports clk] -divide_by 2 $sched_clock_pin
  set_propagated_clock [all_clocks]

  # The buffers load grants only on the clk edge that coincides with the
  # next clk_div2 edge (datasheet section 6). The testbench checks that
  # edge on every load.
  set_multicycle_path -setup -end 2 -from [get_clocks clk_div2] -to [get_clocks clk]
  set_multicycle_path -hold -end 1 -from [get_clocks clk_div2] -to [get_clocks clk]
}

# ------------------------------------------------------------------
# Ingress and egress lanes
# ------------------------------------------------------------------

set inputs [get_ports {in_valid* in_data* in_sop* in_eop* out_ready*}]
set outputs [get_ports {in_ready* out_valid* out_data* out_sop* out_eop*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk test_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 $outputs

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.30 * $period}] $inputs
set_input_delay {*}$outside -min [expr {0.05 * $period}] $inputs
set_output_delay {*}$outside -max [expr {0.30 * $period}] $outputs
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

# The parsers and buffers gate their handshake outputs with the
# synchronized root reset, which gives paths from its register through one
# partition into another. They need no single-cycle setup: at the release
# edge the gated outputs are low on both sides of the edge (the testbench
# checks every inter-partition signal there), and at assertion every
# partition on clk takes the same reset at the same edge.
set root_reset [get_cells {u_root_rstsync.rst_n*}]
set senders [get_pins {g_parser*/pb_* g_buffer*/pb_ready*} -filter "direction == output"]
set_false_path -setup -from $root_reset -through $senders -to [get_clocks clk]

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
