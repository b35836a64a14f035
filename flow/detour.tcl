# ---------------------------------------------------------------------------
# detour.tcl : nets left over their limits by the last global routes
# ---------------------------------------------------------------------------
source flow/kit.tcl
source flow/diodes.tcl

read_db $build/groute/groute.odb
set_wire_models
set_corner_wire_models

set block [ord::get_db_block]
file mkdir $build/detour
set_dont_use $dont_use

# Each incremental route can send a net that a repair touched far around
# the luma bank row. In route run 4 the global-route stage's own check left
# 6 slew and 2 capacitance misses after its antenna repair, among them a
# nand4_1 of the luma error flag decode on 0.37 pF (6.6 ns of slew,
# -3.72 ns of setup against -1.20 ns before the antenna repair). This
# stage repeats the check of the global-route stage until no such net is
# left, at most three rounds, each with its own incremental route.

# ---------------------------------------------------------------------------
# Routing resources, as in the global-route stage
# ---------------------------------------------------------------------------
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ---------------------------------------------------------------------------
# Rebuffer chains of the global-route stage
# ---------------------------------------------------------------------------
# The setup repair of the global-route stage strings rebuffer cells in
# series, each driving only the next. Route run 15 kept 57 such cells, 23
# of them on one net of the path from word_a[8] of the address map to
# stored_lines[151] of the luma cache (about 2.5 ns of buffer delay), which
# ended 0.57 ns late. remove_buffers stops with signal 11 in
# GlobalRouter::removeNet in a session that has routed, and works in a
# fresh one, so the chains are removed here, before the database's routes
# are read. Every rebuffer cell that drives only another rebuffer cell goes,
# as in the placement and clock tree stages, and the design is routed again.
set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads [lsearch -all -inline -not [lmap term [$net getITerms] {expr {$term eq $output ? "" : [[$term getInst] getName]}}] ""]
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} { lappend chained [$inst getName] }
}
puts "detour: removing [llength $chained] chained rebuffer cells"
if {[llength $chained]} {
    remove_buffers {*}$chained
    tee -variable route_log {global_route -congestion_report_file $build/detour/congestion_chains.rpt -congestion_iterations 100 -allow_congestion -verbose}
    set overflow -1
    foreach line [split $route_log "\n"] {
        regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> - - overflow
    }
    puts "detour: overflow $overflow after the route without the chains"
    if {$overflow != 0} { error "detour: overflow $overflow, see $build/detour/congestion_chains.rpt" }
}

# ---------------------------------------------------------------------------
# Timing on the global routes of the database
# ---------------------------------------------------------------------------
if {![grt::have_routes]} { error "detour: the database holds no global routes" }
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints constraints/ardara_mc_func.sdc
estimate_parasitics -global_routing

# The electrical counts are read after report_check_types, because the
# fanout count alone crashes the timer in a fresh session.
proc detour_figures {label} {
    global build
    tee -file $build/detour/electrical.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    puts [format "detour: %s, %s, slew %d cap %d fanout %d" $label [corner_slacks] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
detour_figures "from global route"

# Margins and wire-length limit of the global-route stage
set setup_margin 0.40
set hold_margin  0.04
set electrical_margin 20
set max_wire_length 500
set test_controls [get_ports {scan_en scan_mode}]

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------
# Cells that a round neither adds nor resizes go back to their places
# before the round's legalization. The electrical repair legalizes its
# buffers as it puts them in, with every cell free to move: route run 15's
# global-route stage moved 2,382 cells that it neither added nor resized,
# 89 of them more than 20 um, and a trial of this stage on that database
# moved 825, 21 of them more than 100 um; one, a buf_2 on the path from
# read_slot[1] to ahead_plan[3] of the chroma reader, went 176 um from the
# gate that drives it, and that path read -0.889 ns after the round.
# legalize_repairs locks every cell whose cell and place are unchanged, so
# those are put back first, in their orientation, and the new and resized
# cells are legalized round them.
proc cell_orients {} {
    set orients {}
    foreach inst [[ord::get_db_block] getInsts] { dict set orients [$inst getName] [$inst getOrient] }
    return $orients
}
proc restore_untouched {places orients} {
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [dict get $places $name] master location
        if {$master ne [[$inst getMaster] getName] || $location eq [$inst getLocation]} continue
        $inst setLocation {*}$location
        $inst setOrient [dict get $orients $name]
        incr restored
    }
    return $restored
}

set rounds 0
set last_violations -1
while {1} {
    set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    # A database whose chains were removed gets one round in any case, so
    # that its long wires are buffered and its gates sized again. A round
    # that leaves as many misses as it found ends the loop: the next round
    # only buffers the same nets again, and its incremental route can take
    # an hour. The ECO stage repairs what is left on the routed database.
    if {($violations == 0 && ($rounds > 0 || ![llength $chained])) || $rounds == 3} break
    if {$rounds > 0 && $violations >= $last_violations} break
    set last_violations $violations
    incr rounds
    set places [cell_places]
    set orients [cell_orients]
    global_route -start_incremental
    set buffered [buffer_violating_drivers sg13g2_buf_8]
    unset_case_analysis $test_controls
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -max_wire_length $max_wire_length
    set_case_analysis 0 $test_controls
    # Sizing only, so that no new long net appears
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -max_passes 2 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
    }
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -max_passes 2
        unset_case_analysis $test_controls
        repair_timing -hold -hold_margin $hold_margin -max_passes 2
        set_case_analysis 0 $test_controls
    }
    set restored [restore_untouched $places $orients]
    set diodes [macro_diodes macro_diode]
    legalize_repairs $places
    global_route -end_incremental -congestion_report_file $build/detour/congestion_$rounds.rpt
    estimate_parasitics -global_routing
    detour_figures "round $rounds, $violations misses, $buffered drivers buffered, $restored cells put back, $diodes diodes"
}

# Antennas are repaired after detailed routing, so the count here only
# reports what the new nets need.
check_placement -verbose
set antenna_nets [check_antennas -report_file $build/detour/antenna.rpt]

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db $build/detour/detour.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set report $build/detour/timing.rpt
tee -file $report -quiet {report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
tee -file $report -append -quiet {report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
detour_figures "after $rounds rounds, antenna nets $antenna_nets"
