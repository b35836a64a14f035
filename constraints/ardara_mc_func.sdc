# ---------------------------------------------------------------------------
# ardara_mc_func.sdc : functional mode, 115 MHz core and 133 MHz AXI
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set core_period 8.695
set axi_period  7.518

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name axi_clk  -period $axi_period  [get_ports axi_clk]

# Setup uncertainty is 3% of the period, rounded up to the picosecond.
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.226 [get_clocks axi_clk]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk axi_clk}]

# The flow sources this file again once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode: scan shift off, reset synchronizers in the path
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
# Port budgets, counted from the mean clock arrival at the registers
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside  [at_mean_arrival axi_clk]

# Command stream
set command_inputs  [get_ports {cmd_valid cmd_data[*]}]
set command_outputs [get_ports cmd_ready]
set_input_delay  {*}$core_outside -max 3.5 $command_inputs
set_input_delay  {*}$core_outside -min 0.0 $command_inputs
set_output_delay {*}$core_outside -max 3.5 $command_outputs
set_output_delay {*}$core_outside -min 0.0 $command_outputs

# Prediction stream
set prediction_inputs  [get_ports pred_ready]
set prediction_outputs [get_ports {pred_valid pred_data[*] pred_last pred_error}]
set_input_delay  {*}$core_outside -max 4.3 $prediction_inputs
set_input_delay  {*}$core_outside -min 0.0 $prediction_inputs
set_output_delay {*}$core_outside -max 4.3 $prediction_outputs
set_output_delay {*}$core_outside -min 0.0 $prediction_outputs

# AXI read port
set axi_inputs  [get_ports {axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready}]
set_input_delay  {*}$axi_outside -max 3.4 $axi_inputs
set_input_delay  {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 3.0 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Test ports, a quarter of the period. Chain 10 enters in core_clk and
# leaves in axi_clk, and chain 11 shifts axi_clk alone.
set core_scan_inputs  {0 1 2 3 4 5 6 7 8 9 10}
set axi_scan_inputs   {11}
set core_scan_outputs {0 1 2 3 4 5 6 7 8 9}
set axi_scan_outputs  {10 11}
set core_test_inputs  [get_ports [concat scan_en scan_mode [lmap chain $core_scan_inputs {string cat "scan_in\[$chain\]"}]]]
set core_test_outputs [get_ports [lmap chain $core_scan_outputs {string cat "scan_out\[$chain\]"}]]
set axi_test_inputs   [get_ports [lmap chain $axi_scan_inputs {string cat "scan_in\[$chain\]"}]]
set axi_test_outputs  [get_ports [lmap chain $axi_scan_outputs {string cat "scan_out\[$chain\]"}]]
set_input_delay  {*}$core_outside -max [expr {0.25 * $core_period}] $core_test_inputs
set_input_delay  {*}$core_outside -min 0.0                          $core_test_inputs
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_test_outputs
set_output_delay {*}$core_outside -min 0.0                          $core_test_outputs
set_input_delay  {*}$axi_outside  -max [expr {0.25 * $axi_period}]  $axi_test_inputs
set_input_delay  {*}$axi_outside  -min 0.0                          $axi_test_inputs
set_output_delay {*}$axi_outside  -max [expr {0.25 * $axi_period}]  $axi_test_outputs
set_output_delay {*}$axi_outside  -min 0.0                          $axi_test_outputs

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# The two reset pins are asynchronous. Assertion reaches the reset
# synchronizers, whose release is retimed by two flops, so only the delay is
# bounded (within the faster period) and removal against either clock has no
# meaning.
set crossing_bound 7.0
set reset_ports [get_ports {rst_n axi_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
# Every first synchronizer stage (Gray pointers, the reset state of the other
# domain) samples a signal of the other clock. The delay is bounded below the
# faster period, so the bits of a Gray pointer arrive within one source cycle
# of each other, and hold has no meaning across unrelated clocks.
set synchronizer_inputs [get_pins -of_objects [get_cells *.stage1_reg] -filter "direction == input && name == D"]
set_max_delay $crossing_bound -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# The words of the request and fill FIFOs are read in the other domain through
# the read pointer's mux, at least two reader cycles after the write that
# the synchronized pointer announces. The same bound lets a word settle before
# its pointer can be seen, and hold again has no meaning.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
