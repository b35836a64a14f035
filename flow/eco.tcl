# ---------------------------------------------------------------------------
# eco.tcl : repair on the routed database
# ---------------------------------------------------------------------------
source flow/kit.tcl

read_db $build/droute/droute.odb
set_wire_models

set block [ord::get_db_block]
file mkdir $build/eco

# Sign-off scales the nominal extraction's capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one, and leaves resistance as extracted.
proc scale_spef {nominal} {
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set spef [file rootname $nominal]_$corner.spef
        exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal > $spef
        exec grep -q "^\\*C_UNIT $scale PF\$" $spef
    }
}

proc read_corner_spefs {nominal} {
    foreach corner {slow fast} {
        read_spef -corner $corner [file rootname $nominal]_$corner.spef
    }
}

# The electrical counts are read after report_check_types, because the
# fanout count alone crashes the timer in a fresh session.
proc eco_figures {label} {
    global build
    set figures {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend figures [format "%s setup %.3f/%.3f hold %.3f/%.3f" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    tee -file $build/eco/${label}_electrical.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    lappend figures [format "slew %d cap %d fanout %d" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    puts "eco: $label, [join $figures {, }]"
}

# Violations in the router's report, one per entry
proc drc_count {report} {
    if {![file exists $report]} { return -1 }
    set handle [open $report]
    set count [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
    close $handle
    return $count
}

proc unrouted_count {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr count }
    }
    return $count
}

proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

# The router can stop with DRT-1231 on a pin of a net that the repair did
# not touch, once a new neighbour has changed the pin's access. The nets
# that its message names lose their wires too, and the route runs again.
proc route_touched {} {
    global build route_log
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set_thread_count 8
        set route [list detailed_route -output_drc $build/eco/drc.rpt -drc_report_iter_step 10 -verbose 1]
        set failed [catch {tee -variable route_log $route} message]
        set_thread_count 4
        if {!$failed} return
        if {$message ne "DRT-1231" || $attempt == 3} { error "eco: detailed route stopped with $message" }

        set nets {}
        foreach line [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $route_log] {
            foreach word [regexp -all -inline {[^\s(),']+} $line] {
                set net [$block findNet $word]
                if {$net ne "NULL"} { dict set nets $word $net }
                set slash [string last / $word]
                if {$slash < 0} continue
                set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
                if {$inst eq "NULL"} continue
                foreach term [$inst getITerms] {
                    set net [$term getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
                }
            }
        }
        if {![dict size $nets]} { error "eco: DRT-1231 names no net of this design" }
        puts "eco: DRT-1231, [dict size $nets] more nets lose their wires"
        destroy_wires [dict values $nets]
    }
}

# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------
# Extraction rewrites the wires and drops the router's patches, so the
# routed database is extracted in a session of its own.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set handle [open $build/eco/extract.tcl w]
puts $handle "read_db $build/droute/droute.odb"
puts $handle "define_process_corner -ext_model_index 0 nominal"
puts $handle "extract_parasitics -ext_model_file $rcx_rules"
puts $handle "write_spef $build/eco/routed.spef"
close $handle
exec openroad -no_init -no_splash -threads 4 -exit $build/eco/extract.tcl >& $build/eco/extract.log
scale_spef $build/eco/routed.spef
read_corner_spefs $build/eco/routed.spef

# The port budgets count from the clock arrivals, so the constraints are
# read once the parasitics are in.
set ::clock_tree_built 1
read_constraints constraints/ardara_mc_func.sdc
set_dont_use $dont_use

eco_figures before
set test_controls [get_ports {scan_en scan_mode}]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Cells and net connections as routed, to find what the repair changes
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    lsort [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]
}
set connections {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set connections [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# Nets that the repair changes are estimated from their global routes.
# Every net gets that estimate first, and the extraction then replaces it,
# so the repair starts from the extracted figures.
estimate_parasitics -global_routing
read_corner_spefs $build/eco/routed.spef

# Electrical first, then with the test controls free so that the scan
# enable and the shift links are covered as well. A margin of 10% is kept,
# because detailed routing adds to the global routes' load.
repair_design -slew_margin 10 -cap_margin 10
unset_case_analysis $test_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_controls

# Setup in the functional state only, because with the test controls free
# the reset paths through the synchronizer bypass read about -5.8 ns. The
# repair only sizes cells here. With buffering it strung rebuffer chains,
# and both remove_buffers on them (GRT-0013) and its own removal of routed
# buffers (GRT-0228) stopped the incremental global route.
repair_timing -setup -setup_margin 0.0 -max_passes 4 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal

# Functional hold first, then the shift paths. With the test controls free
# the false reset paths turn off the repair's guard on setup, so the
# functional paths must already be clean by then.
repair_timing -hold -hold_margin 0.05 -max_passes 4
unset_case_analysis $test_controls
repair_timing -hold -hold_margin 0.05 -max_passes 4
set_case_analysis 0 $test_controls

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move.
# Buffers on wires that cross a macro row are placed over the macro, beyond
# the legalizer's default reach (500 sites, 100 rows), so its reach is set
# in microns.
set reach {1000 600}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
    if {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
adopt_fenced_cells
detailed_placement -max_displacement $reach
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

# ---------------------------------------------------------------------------
# Nets to route again
# ---------------------------------------------------------------------------
# A net is routed again when its pins changed, or when one of its cells is
# new, resized or moved.
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added
    } elseif {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr resized
    } else {
        continue
    }
    dict set changed $name 1
}
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        lappend touched $net
        continue
    }
    foreach term [$net getITerms] {
        if {[dict exists $changed [[$term getInst] getName]]} {
            lappend touched $net
            break
        }
    }
}
destroy_wires $touched
puts "eco: $added cells added, $resized resized or moved, [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/eco/congestion.rpt

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
route_touched

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# A diode cannot sit by a macro pin inside the halo, and the one placed
# beyond it joined the net above the layer that broke the rule, in three
# rounds. Each such pin gets a buffer just outside the halo instead, so the
# long wire ends on a cell input, where a diode holds.
proc macro_pin_misses {report} {
    set block [ord::get_db_block]
    set handle [open $report]
    set pins {}
    foreach {line name} [regexp -all -inline -line {^\s*Pin:\s+(\S+)} [read $handle]] {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { lappend pins $name }
    }
    close $handle
    return [lsort -unique $pins]
}

set halo 25.0
set antenna_nets [check_antennas -report_file $build/eco/antenna.rpt]
set round 0
while {$antenna_nets > 0 && $round < 3} {
    incr round
    set misses [macro_pin_misses $build/eco/antenna.rpt]
    set placed {}
    foreach inst [$block getInsts] { dict set placed [$inst getName] $inst }
    if {[llength $misses]} { global_route -start_incremental }
    foreach name $misses {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        set pin [$term getBBox]
        set macro [$inst getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set units [$block getDbUnitsPerMicron]
        set offset [expr {round($halo * $units)}]
        set distances [list [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}] \
            [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}]]
        switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
            0 { set y [expr {[$macro yMin] - $offset}] }
            1 { set y [expr {[$macro yMax] + $offset}] }
            2 { set x [expr {[$macro xMin] - $offset}] }
            3 { set x [expr {[$macro xMax] + $offset}] }
        }
        set net [$term getNet]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [string map {[ \\[ ] \\]} $name]] \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
        destroy_wires [list $net [$term getNet]]
    }
    if {[llength $misses]} {
        set locked {}
        dict for {name inst} $placed {
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        adopt_fenced_cells
        detailed_placement -max_displacement $reach
        foreach inst $locked { $inst setPlacementStatus PLACED }
        global_connect
        global_route -end_incremental
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    global_connect
    check_placement -verbose
    route_touched
    set antenna_nets [check_antennas -report_file $build/eco/antenna.rpt]
    puts "eco: antenna round $round, [llength $misses] macro pins buffered, $antenna_nets nets left"
}

# ---------------------------------------------------------------------------
# Filler and results
# ---------------------------------------------------------------------------
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

set violations [drc_count $build/eco/drc.rpt]
set unrouted [unrouted_count]
puts "eco: $violations DRC violations, $antenna_nets antenna nets, $unrouted unrouted nets"
if {$violations != 0 || $unrouted != 0} {
    write_db $build/eco/failed.odb
    error "eco: the route is not clean, see $build/eco/drc.rpt"
}

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
# Written before the extraction below, which drops the router's patches
write_db $build/eco/eco.odb

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/eco/eco.spef
scale_spef $build/eco/eco.spef
read_corner_spefs $build/eco/eco.spef
eco_figures after
