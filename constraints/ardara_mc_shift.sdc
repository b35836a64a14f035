# ---------------------------------------------------------------------------
# ardara_mc_shift.sdc : scan shift mode, 25 MHz on both clocks
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set shift_period 40.0

# The tester drives both shift clocks from one timing set, rising together,
# so they are timed as synchronous clocks. Chain 10 passes from core_clk to
# axi_clk through a lockup latch, which this relation times.
create_clock -name core_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]
create_clock -name axi_clk  -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports axi_clk]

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

# The tester holds both resets inactive while the chains shift, and changes
# them only with the clocks stopped, so recovery and removal have no edge to
# meet in this mode.
set_case_analysis 1 [get_ports {rst_n axi_rst_n}]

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

# Chain 10 enters in core_clk and leaves in axi_clk, and chain 11 shifts
# axi_clk alone.
set core_scan_inputs  {0 1 2 3 4 5 6 7 8 9 10}
set axi_scan_inputs   {11}
set core_scan_outputs {0 1 2 3 4 5 6 7 8 9}
set axi_scan_outputs  {10 11}

set core_inputs [get_ports [concat rst_n cmd_valid {cmd_data[*]} pred_ready scan_en scan_mode \
    [lmap chain $core_scan_inputs {string cat "scan_in\[$chain\]"}]]]
set core_outputs [get_ports [concat cmd_ready pred_valid {pred_data[*]} pred_last pred_error \
    [lmap chain $core_scan_outputs {string cat "scan_out\[$chain\]"}]]]
set axi_inputs [get_ports [concat axi_rst_n axi_arready {axi_rid[*]} {axi_rdata[*]} {axi_rresp[*]} axi_rlast axi_rvalid \
    [lmap chain $axi_scan_inputs {string cat "scan_in\[$chain\]"}]]]
set axi_outputs [get_ports [concat {axi_arid[*]} {axi_araddr[*]} {axi_arlen[*]} {axi_arsize[*]} {axi_arburst[*]} \
    axi_arvalid axi_rready [lmap chain $axi_scan_outputs {string cat "scan_out\[$chain\]"}]]]

set_input_delay  {*}$core_outside -max $port_delay $core_inputs
set_input_delay  {*}$core_outside -min 0.0         $core_inputs
set_output_delay {*}$core_outside -max $port_delay $core_outputs
set_output_delay {*}$core_outside -min 0.0         $core_outputs
set_input_delay  {*}$axi_outside  -max $port_delay $axi_inputs
set_input_delay  {*}$axi_outside  -min 0.0         $axi_inputs
set_output_delay {*}$axi_outside  -max $port_delay $axi_outputs
set_output_delay {*}$axi_outside  -min 0.0         $axi_outputs

# ---------------------------------------------------------------------------
# Functional paths between the domains
# ---------------------------------------------------------------------------
# While shifting, every scan flop takes SCD, and the macros hold nothing that
# the chains carry. A path from one domain to a D pin or macro input of the
# other therefore captures no shift data. Its hold is not checked, because
# the trees are balanced for each domain apart, and its setup keeps the shift
# period. The only shift path between the domains is the lockup latch of
# chain 10 into an SCD pin, which keeps both checks.
set axi_data_pins [get_pins -of_objects [all_registers -clock axi_clk -edge_triggered] -filter "name == D"]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to $axi_data_pins
