# ---------------------------------------------------------------------------
# place.tcl : global placement, electrical repair, legal placement
# ---------------------------------------------------------------------------
source flow/kit.tcl

read_db $build/pdn/pdn.odb
set_wire_models
read_constraints constraints/ardara_mc_func.sdc

set block [ord::get_db_block]
file mkdir $build/place

# ---------------------------------------------------------------------------
# Chroma fence
# ---------------------------------------------------------------------------
# The chroma align and interpolation units, with the logic that only they
# read, are held in the east side channel beside the chroma row. Left free,
# the placer split the blend cone across luma row B, and its nets routed
# round the macro row (route run 1, -3.46 ns).
proc is_sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    foreach pin {CLK GATE GATE_N} {
        if {[$master findMTerm $pin] ne "NULL"} { return 1 }
    }
    return 0
}

# A cone cell joins only when every load it drives is already inside.
proc drives_only {inst members} {
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {$load ne $term && ![dict exists $members [$load getInst]]} { return 0 }
        }
    }
    return 1
}

proc fence_members {pattern} {
    set block [ord::get_db_block]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} { dict set members $inst 1 }
    }

    set cone {}
    set seen [dict create]
    set pending [dict keys $members]
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [[$term getMTerm] getName] in {CLK GATE GATE_N}} continue
            set net [$term getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[dict exists $seen $source] || [dict exists $members $source] || [is_sequential $source]} continue
                dict set seen $source 1
                lappend cone $source
                lappend pending $source
            }
        }
    }
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [lreverse $cone] {
            if {![dict exists $members $inst] && [drives_only $inst $members]} {
                dict set members $inst 1
                set grown 1
            }
        }
    }

    # Group clock gates whose registers are all inside
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [dict exists $members $inst]} continue
        if {[string match u_cg_* [$inst getName]]} continue
        if {[drives_only $inst $members]} { dict set members $inst 1 }
    }
    return [dict keys $members]
}

proc make_fence {name pattern boxes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set outline 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set outline [expr {$outline + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    }
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    set members [fence_members $pattern]
    foreach inst $members {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "place: %s of %.0f um2, %d cells of %.0f um2 (%.0f%%)" $name $outline [llength $members] $area \
        [expr {100.0 * $area / $outline}]]
}

proc macro_box {name} {
    return [[[ord::get_db_block] findInst $name] getBBox]
}

set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(20.0 * $dbu)}]
set core [$block getCoreArea]
set east_channel [expr {[[macro_box u_ref_cache.u_bank_chroma1.u_macro] xMax] + $halo}]
set luma_a [macro_box u_ref_cache.u_bank_luma1.u_macro]
make_fence chroma_fence {^u_chroma_(align|interp)\.} \
    [list [list $east_channel [expr {[$luma_a yMin] - round(100.0 * $dbu)}] [$core xMax] [$core yMax]]]

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
set_dont_use $dont_use
global_placement -density 0.60 -pad_left 1 -pad_right 1

# One tie cell beside each constant pin, not one net across the die
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------
# scan_en and scan_mode are constant in both modes, so the repair would leave
# their nets alone. Their case analysis is lifted for the repair and put back
# as the functional constraints give it.
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
buffer_ports -inputs -outputs

# A pass leaves some nets that its own fanout buffers create, so a second
# pass takes what is left.
foreach pass {1 2} {
    estimate_parasitics -placement
    repair_design
    estimate_parasitics -placement
    set left [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    puts "place: repair pass $pass leaves $left slew, capacitance and fanout violations"
    if {!$left} break
}
set_case_analysis 0 $test_controls

# New buffers and ties join the supply nets.
global_connect

# ---------------------------------------------------------------------------
# Legal placement and setup repair
# ---------------------------------------------------------------------------
# Setup is repaired here on placement parasitics with ideal clocks, so that
# long paths show before the tree is built. Hold waits for the tree.
pull_off_macros
adopt_fenced_cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 6 -skip_pin_swap

# The repair strings chains of single-fanout rebuffer cells on side paths,
# which then become critical themselves (placement run 4: 40 sg13g2_buf_1 in
# series on a list_builder path, -0.641 ns). Every rebuffer that drives only
# another rebuffer is removed, and a second repair sizes and clones without
# buffering.
set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads [lsearch -all -inline -not [lmap term [$net getITerms] {expr {$term eq $output ? "" : [[$term getInst] getName]}}] ""]
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
        lappend chained [$inst getName]
    }
}
puts "place: removing [llength $chained] chained rebuffer cells"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -max_passes 6 -skip_pin_swap -skip_buffering
}
global_connect
pull_off_macros
adopt_fenced_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Timing, slow corner
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set report $build/place/timing.rpt
tee -file $report -quiet {report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
tee -file $report -append -quiet {report_tns -digits 3}
tee -file $report -append -quiet {report_wns -digits 3}
tee -file $report -append -quiet {report_worst_slack -max -digits 3}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts "place: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 3] ns at the slow corner"

# Every connected endpoint has a constraint. The scan inputs of the flops
# stay open until the chains are stitched.
tee -file $build/place/unconstrained.rpt -quiet {check_setup -verbose -unconstrained_endpoints}
set handle [open $build/place/unconstrained.rpt]
set unconstrained 0
foreach line [split [read $handle] "\n"] {
    if {![regexp {^  (\S+)$} $line -> endpoint]} continue
    if {[regexp {^(.+)/([^/]+)$} $endpoint -> name terminal]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst ne "NULL" && [[$inst findITerm $terminal] getNet] eq "NULL"} continue
    }
    puts "place: $endpoint is unconstrained"
    incr unconstrained
}
close $handle
if {$unconstrained} { error "place: $unconstrained unconstrained endpoints" }

# Every supply pin of every instance is on its net.
set unconnected 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} { error "place: $unconnected supply pins unconnected" }

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db $build/place/place.odb
write_def $build/place/place.def
