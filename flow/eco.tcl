# ---------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ---------------------------------------------------------------------------
source flow/kit.tcl

read_db $build/droute/droute.odb
set_wire_models

set block [ord::get_db_block]
file mkdir $build/eco

# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------
# One rule set, scaled 11% up for the slow corner and down for the fast one
set rcx_rules /opt/orfs/flow/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $build/eco/slow.spef
adjust_rc -res_factor [expr {0.89 / 1.11}] -cc_factor [expr {0.89 / 1.11}] -gndc_factor [expr {0.89 / 1.11}]
write_spef $build/eco/fast.spef
read_spef -corner slow $build/eco/slow.spef
read_spef -corner fast $build/eco/fast.spef

set ::clock_tree_built 1
read_constraints constraints/ardara_mc_func.sdc

proc timing_figures {label} {
    set figures {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend figures [format "%s setup %.3f/%.3f hold %.3f/%.3f" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    puts "eco: $label, [join $figures {, }]"
}

# The shift paths (Q to SI) are timed with the test controls free, so that
# their hold misses are repaired as well.
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
timing_figures "routed, test controls free"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Every placed cell is locked, so that only the cells that the repair adds or
# resizes move in legalization.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

set_dont_use $dont_use
repair_timing -hold -hold_margin 0.05 -max_passes 4
set_case_analysis 0 $test_controls
repair_timing -setup -setup_margin 0.0 -max_passes 4 -skip_pin_swap
unset_case_analysis $test_controls

foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
global_connect

# Nets of every added, resized or moved cell lose their wires and are routed
# again.
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne $now} {
        incr changed
    } else {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed route and filler
# ---------------------------------------------------------------------------
set_thread_count 8
detailed_route -output_drc $build/eco/drc.rpt -verbose 1
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $build/eco/antenna.rpt]

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db $build/eco/eco.odb
puts "eco: $antenna_nets antenna nets, written $build/eco/eco.odb"
