# ---------------------------------------------------------------------------
# ardara_mc_shift.sdc : scan shift mode, 25 MHz on both clocks
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set shift_period 40.0

create_clock -name core_clk -period $shift_period [get_ports clk]
create_clock -name axi_clk  -period $shift_period [get_ports axi_clk]

set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold  0.05                           [get_clocks {core_clk axi_clk}]

# The flow sources this file again once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift mode: every clock gate forced open, chains shifting, reset
# synchronizers bypassed so that the tester drives the resets
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports pred_*]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Port budgets, 10 ns on every port
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside  [at_mean_arrival axi_clk]
set port_delay   10.0

# Chains 10 and 11 shift the AXI domain.
set axi_chains  {10 11}
set core_chains {0 1 2 3 4 5 6 7 8 9}

set core_inputs [get_ports [concat cmd_valid {cmd_data[*]} pred_ready scan_en scan_mode \
    [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]]
set core_outputs [get_ports [concat cmd_ready pred_valid {pred_data[*]} pred_last pred_error \
    [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]]
set axi_inputs [get_ports [concat axi_arready {axi_rid[*]} {axi_rdata[*]} {axi_rresp[*]} axi_rlast axi_rvalid \
    [lmap chain $axi_chains {string cat "scan_in\[$chain\]"}]]]
set axi_outputs [get_ports [concat {axi_arid[*]} {axi_araddr[*]} {axi_arlen[*]} {axi_arsize[*]} {axi_arburst[*]} \
    axi_arvalid axi_rready [lmap chain $axi_chains {string cat "scan_out\[$chain\]"}]]]

set_input_delay  {*}$core_outside -max $port_delay $core_inputs
set_input_delay  {*}$core_outside -min 0.0         $core_inputs
set_output_delay {*}$core_outside -max $port_delay $core_outputs
set_output_delay {*}$core_outside -min 0.0         $core_outputs
set_input_delay  {*}$axi_outside  -max $port_delay $axi_inputs
set_input_delay  {*}$axi_outside  -min 0.0         $axi_inputs
set_output_delay {*}$axi_outside  -max $port_delay $axi_outputs
set_output_delay {*}$axi_outside  -min 0.0         $axi_outputs

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# With the synchronizers bypassed, each reset pin reaches the reset of every
# flop of its domain. The tester changes it only while the clocks are
# stopped, so removal is not checked, and the delay keeps the functional
# bound.
set crossing_bound 7.0
set reset_ports [get_ports {rst_n axi_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
# The functional crossings stay in the netlist while shifting. Each first
# synchronizer stage samples the other clock, so its delay is bounded below
# the faster functional period and hold has no meaning there.
set synchronizer_inputs [get_pins -of_objects [get_cells *.stage1_reg] -filter "direction == input && name == D"]
set_max_delay $crossing_bound -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# FIFO words are read in the other domain only after their pointer has
# passed a synchronizer, so they get the same bound and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
