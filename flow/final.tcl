# ---------------------------------------------------------------------------
# final.tcl : final database, views and extracted timing
# ---------------------------------------------------------------------------
source flow/kit.tcl

read_db $build/droute/droute.odb
set_wire_models
set ::clock_tree_built 1
read_constraints constraints/ardara_mc_func.sdc

set block [ord::get_db_block]
file mkdir $build/final

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# Written before extraction, because extract_parasitics drops the router's
# patches from the database.
write_db  $build/final/final.odb
write_def $build/final/final.def

set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} { lappend physical [$master getName] }
}
write_verilog -remove_cells [lsort -unique $physical] $build/final/final.v
file copy -force constraints/ardara_mc_func.sdc constraints/ardara_mc_shift.sdc $build/final

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------
# OpenRCX rules of the installed OpenROAD flow's sg13g2 platform
set rcx_rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "/opt/orfs/flow/platforms/ihp-sg13g2/IHP_rcx_patterns.rules"}]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final/final.spef
read_spef -corner slow $build/final/final.spef
read_spef -corner fast $build/final/final.spef

set report $build/final/timing.rpt
tee -file $report -quiet {report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
tee -file $report -append -quiet {report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
tee -file $report -append -quiet {report_clock_skew -setup}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Insertion delay, the latest arrival at a register clock pin with the late
# derate, clock gates and SRAMs left out
set skipped {sg13g2_slgcp_1}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { lappend skipped [$master getName] }
    }
}
set latest 0.0
foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $skipped} continue
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        lassign $key clock corner edge
        if {$clock eq "core_clk" && $corner eq "slow" && $edge eq "rise"} { set latest [expr {max($latest, $time)}] }
    }
}

set figures {}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend figures [format "%s setup %.3f/%.3f hold %.3f/%.3f" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
set electrical [format "slew %d cap %d fanout %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts [format "final: insertion %.3f ns, %s, %s" [expr {$latest * 1e9}] [join $figures ", "] $electrical]
