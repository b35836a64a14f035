# ---------------------------------------------------------------------------
# groute.tcl : global route, antenna repair, routed timing
# ---------------------------------------------------------------------------
source flow/kit.tcl

read_db $build/cts/cts.odb
set_wire_models
set_corner_wire_models

set block [ord::get_db_block]
file mkdir $build/groute
set_dont_use $dont_use

# The total overflow and wire length of the router's last report
proc route_figures {text} {
    set overflow -1
    set length 0
    foreach line [split $text "\n"] {
        if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} { set overflow $total }
        regexp {GRT-0018\]\s+Total wirelength:\s+([0-9.]+)} $line -> length
    }
    return [list $overflow $length]
}

# ---------------------------------------------------------------------------
# Routing resources
# ---------------------------------------------------------------------------
# Metal2 is left mostly free for pin access, since a crowded Metal2 slows
# detailed routing far more than it helps global routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ---------------------------------------------------------------------------
# Antenna diodes at the SRAM pins
# ---------------------------------------------------------------------------
# Placed before the first route (flow/diodes.tcl), and again below for the
# gates that the repairs put on the SRAM outputs
source flow/diodes.tcl
set places [cell_places]
set diodes [macro_diodes macro_diode]
legalize_repairs $places
lassign [diode_figures] diode_targets diode_missing diode_farthest
puts [format "groute: %d diodes for %d SRAM pins and gates, %d without one within %.0f um, farthest %.1f um" \
    $diodes $diode_targets $diode_missing $diode_reach $diode_farthest]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# The route is kept even with overflow, so that the congestion report and
# picture can be read. The stage fails below before its checkpoint.
tee -variable route_log {global_route -congestion_report_file $build/groute/congestion.rpt -congestion_iterations 100 -allow_congestion -verbose}
lassign [route_figures $route_log] overflow wire_length
puts "groute: overflow $overflow after the first route, wire length $wire_length um"
if {$overflow != 0} {
    write_db $build/groute/congested.odb
    error "groute: overflow $overflow, see $build/groute/congestion.rpt"
}

# ---------------------------------------------------------------------------
# Timing on global-route parasitics
# ---------------------------------------------------------------------------
# The constraints are read once the routes are estimated, as sign-off reads
# them after its parasitics, so that the port budgets take their reference
# pins from the routed clock tree.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints constraints/ardara_mc_func.sdc
estimate_parasitics -global_routing
puts "groute: before repair, [corner_slacks]"
tee -file $build/groute/before_repair.rpt -quiet {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}}

# Repair runs only where the route shows misses. Nets that placement
# estimates as short can detour around a macro row, since no signal crosses
# a row north to south (trial run: -7.6 ns in chroma_interp, whose cells lie
# on both sides of luma row B), so setup repair may buffer here.
#
# Margins from the drift between this stage's estimate and the extraction
# of the routed database on route run 2, both with the corner wire models,
# taken at the 5th percentile of the endpoints near failing. Setup lost more
# than 0.40 ns at 5% of the endpoints within 0.5 ns at the slow corner, and
# hold lost more than 0.04 ns at 5% of those within 0.05 ns at the fast one.
# A net repaired to 80% of its limit holds while the extraction reads at
# most 25% over the estimate, as it did for 97% of the nets over 100 fF,
# hence the 20% slew and capacitance margins.
set setup_margin 0.40
set hold_margin  0.04
set electrical_margin 20

# Longest net that a repair leaves unbuffered. In the rebuild of route run 5
# from a clean checkout the worst path (-1.241 ns after extraction) ran
# through two nor4_2 gates of the luma error_flag decode, each on about
# 550 um of wire with 1.7 to 1.9 ns of slew, which the electrical repair
# left alone because no slew or capacitance limit was broken. With a limit
# of 500 um in the ECO stage's repair on that routed database, 2,964
# buffers went in and the extracted slack rose to -0.140 ns. The limit is
# set here, where setup repair can still size and buffer after it.
set max_wire_length 500

# The electrical repair buffers with buf_4 at most, and the setup repair
# after it sizes the buffers of late paths up. In route run 15 this repair
# put in 3,395 buffers, 3,098 of them buf_8 (23.6 um2 against 14.5 um2 for
# a buf_4), and the final layout held 5,250 wire buffers, 109,000 um2 or
# 6.0% of the cells, over the utilization ceiling (signoff/pending row
# utilization). A wire of 500 um (about 0.09 pF) is well within a buf_4's
# drive, and the weak gates at the start of a long wire are isolated by a
# buf_4 as by a buf_8.
set wire_dont_use {sg13g2_buf_8 sg13g2_buf_16}

set test_controls [get_ports {scan_en scan_mode}]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set violations  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin || $violations > 0} {
    set places [cell_places]
    global_route -start_incremental
    unset_case_analysis $test_controls
    set_dont_use $wire_dont_use
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -max_wire_length $max_wire_length
    unset_dont_use $wire_dont_use
    set_case_analysis 0 $test_controls
    if {$setup_slack < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -max_passes 4 -skip_pin_swap
    }
    # Functional hold first, then shift paths, as in the clock tree stage
    if {$hold_slack < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -max_passes 4
        unset_case_analysis $test_controls
        repair_timing -hold -hold_margin $hold_margin -max_passes 4
        set_case_analysis 0 $test_controls
    }
    legalize_repairs $places
    global_route -end_incremental -congestion_report_file $build/groute/congestion_repair.rpt
    estimate_parasitics -global_routing
    puts "groute: after repair, [corner_slacks]"
}

# ---------------------------------------------------------------------------
# Misses after the reroute
# ---------------------------------------------------------------------------
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$violations > 0} {
    set places [cell_places]
    global_route -start_incremental
    set buffered [buffer_violating_drivers sg13g2_buf_8]
    unset_case_analysis $test_controls
    set_dont_use $wire_dont_use
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -max_wire_length $max_wire_length
    unset_dont_use $wire_dont_use
    set_case_analysis 0 $test_controls
    # Sizing only, so that no new long net appears after this route
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -max_passes 2 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
    }
    legalize_repairs $places
    global_route -end_incremental -congestion_report_file $build/groute/congestion_reroute.rpt
    estimate_parasitics -global_routing
    puts "groute: $violations slew and capacitance misses after the reroute, $buffered drivers buffered, [corner_slacks]"
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# Repaired last, so that no later buffer leaves a long net unprotected.
# The gates that the repairs put on SRAM outputs get their diodes first.
lassign [diode_figures] diode_targets diode_missing diode_farthest
if {$diode_missing > 0} {
    set places [cell_places]
    global_route -start_incremental
    set diodes [macro_diodes macro_diode]
    legalize_repairs $places
    global_route -end_incremental -congestion_report_file $build/groute/congestion_diodes.rpt
    lassign [diode_figures] diode_targets diode_missing diode_farthest
    puts [format "groute: %d more diodes after the repairs, %d of %d SRAM pins and gates without one within %.0f um, farthest %.1f um" \
        $diodes $diode_missing $diode_targets $diode_reach $diode_farthest]
}
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
set antenna_nets [check_antennas -report_file $build/groute/antenna.rpt]
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db $build/groute/groute.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set report $build/groute/timing.rpt
tee -file $report -quiet {report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
tee -file $report -append -quiet {report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
tee -file $report -append -quiet {report_clock_skew -setup}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set electrical [format "slew %d cap %d fanout %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts "groute: overflow $overflow, wire length $wire_length um, antenna nets $antenna_nets, [corner_slacks], $electrical"
