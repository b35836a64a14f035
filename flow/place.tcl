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
# Channel fences
# ---------------------------------------------------------------------------
# Each aligner and interpolator, with the logic that only they read, is held
# in the channel between the banks that feed it. Left free, the placer split
# the chroma blend cone across luma row B (route run 1, -3.46 ns) and pulled
# luma_interp south of luma row B (route run 2, -1.45 ns). Each fence is
# the channel's rows less the halos and the strips along the bank pins,
# which the floorplan keeps for the cells that drive those pins.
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
    set members [unit_members $pattern]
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
set chroma_west [macro_box u_ref_cache.u_bank_chroma0.u_macro]
set chroma_east [macro_box u_ref_cache.u_bank_chroma1.u_macro]
set luma_a      [macro_box u_ref_cache.u_bank_luma0.u_macro]
set luma_b      [macro_box u_ref_cache.u_bank_luma2.u_macro]
set halo        [expr {round(20.0 * $dbu)}]
set pin_strip   [expr {round(4 * 3.78 * $dbu)}]
make_fence chroma_fence {^u_chroma_(align|interp)\.} [list [list \
    [$chroma_west xMin] [expr {[$luma_a yMax] + $halo}] \
    [$chroma_east xMax] [expr {[$chroma_west yMin] - $halo - $pin_strip}]]]
make_fence luma_fence {^u_luma_(align|interp)\.} [list [list \
    [$chroma_west xMin] [expr {[$luma_b yMax] + $halo + $pin_strip}] \
    [$chroma_east xMax] [expr {[$luma_a yMin] - $halo - $pin_strip}]]]

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
set_dont_use $dont_use
global_placement -density 0.60 -pad_left 1 -pad_right 1

# One tie cell beside each constant pin, not one net across the die
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# ---------------------------------------------------------------------------
# Shared tie cells
# ---------------------------------------------------------------------------
# repair_tie_fanout leaves a tie cell for every constant pin. On route run 8b
# that was 8,526 cells and 62,000 um2, 3.3% of the final cell area, most of
# them on the reset pins of flops without a reset. Ties of standard-cell pins
# are merged by squares of TIE_SPAN on a side, up to TIE_LOADS loads each,
# which is the Liberty fanout limit, and the kept cell moves to the middle of
# its loads. Ties of macro pins and ports keep a cell of their own beside the
# pin, since the floorplan keeps rows along the bank pins for them and the
# scan stitch removes the ties of the scan outputs.
set TIE_SPAN  30.0
set TIE_LOADS 8

proc share_ties {span limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bins {}
    set before 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
        incr before
        set output [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {[[[$load getInst] getMaster] isBlock]} continue
        lassign [$load getAvgXY] found x y
        set x [expr {double($x) / $dbu}]
        set y [expr {double($y) / $dbu}]
        dict lappend bins [list $master [expr {int($x / $span)}] [expr {int($y / $span)}]] [list $x $y $inst $net $load]
    }
    set removed 0
    dict for {key members} $bins {
        set members [lsort -real -index 0 $members]
        for {set first 0} {$first < [llength $members]} {incr first $limit} {
            set group [lrange $members $first [expr {$first + $limit - 1}]]
            lassign [lindex $group 0] - - kept kept_net
            set sum_x 0.0
            set sum_y 0.0
            foreach member $group {
                lassign $member x y inst net load
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                if {$inst eq $kept} continue
                $load disconnect
                $load connect $kept_net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
            set width  [[$kept getMaster] getWidth]
            set height [[$kept getMaster] getHeight]
            $kept setLocation [expr {round($sum_x / [llength $group] * $dbu - $width / 2)}] \
                              [expr {round($sum_y / [llength $group] * $dbu - $height / 2)}]
        }
    }
    puts "place: $before tie cells, $removed merged into a neighbour"
}
share_ties $TIE_SPAN $TIE_LOADS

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

# The fences steer global placement only. Legalization moves cells by a few
# sites, so the units stay in their channels without them, and with them kept
# it stopped on cells that no fence may hold (channel fence trials,
# DPL-0017).
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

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
