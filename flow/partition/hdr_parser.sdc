# ------------------------------------------------------------------
# hdr_parser.sdc  Header parser constraints, times in ps
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set period $::env(PARTITION_PERIOD_PS)

# ------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 10 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
set_input_transition 60 [get_ports clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# ------------------------------------------------------------------
# Port loads and drivers
# ------------------------------------------------------------------

set_load 5 [all_outputs]

# The views are written without a driving cell, which write_timing_model
# would count into every arc of the model.
if {![info exists ::partition_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

# ------------------------------------------------------------------
# Interface budgets
# ------------------------------------------------------------------

# Each share is the partition's part of the chip period on a path that
# crosses its port, counted from the mean register clock arrival. The
# top level has what the two partitions leave. A sender holds one
# mixing round of a check stage, and the top level holds the rest of the
# stage in its own share. A receiver that captures at its port needs
# little.
set stage_share     0.60
set register_share  0.35
set handshake_share 0.45
set capture_share   0.25
set control_share   0.50
set reset_share     0.80
set lane_share      0.35
set hold_floor      0.05

set outside [at_mean_arrival clk]

# Ingress lane, from chip pins. The data fans out to every entry of
# the ingress FIFO, so it is not captured at the port.
set lane_in [get_ports {in_data[*] in_sop in_eop}]
set lane_valid [get_ports {in_valid}]
set lane_ready [get_ports {in_ready}]
set_input_delay {*}$outside -max [expr {(1 - $lane_share) * $period}] $lane_in
set_input_delay {*}$outside -min [expr {$hold_floor * $period}] $lane_in
set_input_delay {*}$outside -max [expr {(1 - $control_share) * $period}] $lane_valid
set_input_delay {*}$outside -min [expr {$hold_floor * $period}] $lane_valid
set_output_delay {*}$outside -max [expr {(1 - $handshake_share) * $period}] $lane_ready
set_output_delay {*}$outside -min [expr {-$hold_floor * $period}] $lane_ready

# Packet buffer port
set buffer_data [get_ports {pb_data[*] pb_last pb_error pb_desc[*]}]
set buffer_valid [get_ports {pb_valid}]
set buffer_tag [get_ports {pb_tag[*]}]
set buffer_ready [get_ports {pb_ready}]
set_output_delay {*}$outside -max [expr {(1 - $register_share) * $period}] $buffer_data
set_output_delay {*}$outside -min [expr {-$hold_floor * $period}] $buffer_data
set_output_delay {*}$outside -max [expr {(1 - $handshake_share) * $period}] $buffer_valid
set_output_delay {*}$outside -min [expr {-$hold_floor * $period}] $buffer_valid
set_output_delay {*}$outside -max [expr {(1 - $stage_share) * $period}] $buffer_tag
set_output_delay {*}$outside -min [expr {-$hold_floor * $period}] $buffer_tag
set_input_delay {*}$outside -max [expr {(1 - $control_share) * $period}] $buffer_ready
set_input_delay {*}$outside -min [expr {$hold_floor * $period}] $buffer_ready

# Reset from the top-level synchronizer
set reset [get_ports {rst_n}]
set_input_delay {*}$outside -max [expr {(1 - $reset_share) * $period}] $reset
set_input_delay {*}$outside -min [expr {$hold_floor * $period}] $reset
