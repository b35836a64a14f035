# ---------------------------------------------------------------------------
# cts.tcl : clock tree, post-tree repair, legal placement
# ---------------------------------------------------------------------------
source flow/kit.tcl

set input [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "$build/stitch/stitch.odb"}]
read_db $input
set_wire_models
read_constraints constraints/ardara_mc_func.sdc

set block [ord::get_db_block]
file mkdir $build/cts
set_dont_use $dont_use

proc gate_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { incr count }
    }
    return $count
}
set gates_before [gate_count]

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most 8 sinks and long branches are buffered every 200 um. Each
# gate's own tree is built from its output, and the delay of the trees
# below a gate is counted when its parent tree is balanced.
clock_tree_synthesis \
    -buf_list                     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf                     sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size         8 \
    -sink_clustering_max_diameter 50 \
    -distance_between_buffers     200 \
    -apply_ndr                    none \
    -repair_clock_nets

set gates_after [gate_count]
if {$gates_after != $gates_before} {
    error "cts: $gates_before clock gates before the tree, $gates_after after it"
}

# The root nets reach gates that lie within 150 um of their clock pin, yet
# the builder gives them three levels of buffers (0.36 ns of core_clk).
# Those buffers are removed, and the split below puts one buffer level in
# their place. The delay buffers that balance the units stay.
set root_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(0|1_\d+__f|leaf_\d+)_(clk|axi_clk)$} [$inst getName]]} {
        lappend root_buffers [$inst getName]
    }
}
puts "cts: removing [llength $root_buffers] root buffers"
if {[llength $root_buffers]} { remove_buffers {*}$root_buffers }

# A unit gate (sg13g2_slgcp_1, the only size with a test enable) cannot
# drive the wire to the root of its tree, which the builder puts at the
# centre of the sinks, up to 1.9 mm away. A strong buffer one row above each
# gate takes that wire. It is added after the tree because the builder
# skips a net that already has a clock buffer (CTS-0105).
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
foreach inst [$block getInsts] {
    if {![regexp {^u_cg_(.+)\.u_cell$} [$inst getName] -> unit]} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -net [[[$inst findITerm GCLK] getNet] getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $row_height}]] \
        -buffer_name clock_drive_$unit
}

# The builder pads SRAM branches with delay buffers up to the latency of
# the registers (trial tree: nine in series on the luma tag RAM). The chain
# of single-load delay buffers right in front of each SRAM clock pin is
# removed, so that the macros keep their short branch and are clocked
# ahead of the registers that capture their outputs.
set padding {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm A_CLK] getNet]
    while {[$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match delaybuf* [$driver getName]] || [llength [$net getITerms]] != 2} break
        lappend padding [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
}
puts "cts: removing [llength $padding] delay buffers in front of SRAM clock pins"
if {[llength $padding]} { remove_buffers {*}$padding }

# The builder leaves some small nets on one root buffer with 16 loads, over
# the Liberty fanout limit of 8, and the clock ports now drive more than 8.
# Their loads are split by position into groups of at most 8, each behind a
# buffer of its own.
set fanout_limit 8
set clock_ports {clk axi_clk}
foreach net [$block getNets] {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        set port [lindex [$net getBTerms] 0]
        if {$port eq "" || [$port getName] ni $clock_ports} continue
    } elseif {![regexp {^(clkbuf|delaybuf|clock_drive)_} [[$output getInst] getName]]} {
        continue
    }
    set loads {}
    foreach term [$net getITerms] {
        if {$term eq $output} continue
        lassign [$term getAvgXY] found x y
        lappend loads [list $x $y "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
    if {[llength $loads] <= $fanout_limit} continue
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins [lmap load $group {lindex $load 2}] \
            -location [list $x $y] -buffer_name clock_split
    }
}

estimate_parasitics -placement
pull_off_macros
adopt_fenced_cells
detailed_placement
write_db $build/cts/tree.odb

# ---------------------------------------------------------------------------
# Constraints with the built tree
# ---------------------------------------------------------------------------
# Propagated clocks, and port budgets against the registers' mean arrival
set ::clock_tree_built 1
read_constraints constraints/ardara_mc_func.sdc
estimate_parasitics -placement
report_clock_latency -clocks {core_clk axi_clk}

# ---------------------------------------------------------------------------
# Ungated registers
# ---------------------------------------------------------------------------
# The builder pads the branch of the registers that no group gate clocks
# (synchronizers and the reset synchronizers) with a chain of delay buffers
# up to 0.9 ns beyond the latest gated register, which sets the insertion
# delay (route run 2 tree: 4.46 ns at u_core_reset_sync against 3.59 ns for
# the latest gated register). The chain is shortened so that this branch
# is clocked at about the median arrival of its domain.
proc register_arrivals {} {
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        set cell [[[$pin instance] cell] name]
        if {$cell eq "sg13g2_slgcp_1" || [string match RM_* $cell]} continue
        dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
            lassign $key clock corner edge
            if {$corner eq "slow" && $edge eq "rise"} { dict set arrivals [sta::get_full_name $pin] [list $clock $time] }
        }
    }
    return $arrivals
}

proc pin_arrival {name clock} {
    set found [::clock_arrival::edges [lindex [[get_pins $name] vertices] 0] rise max]
    return [dict get $found [list $clock slow rise]]
}

proc branch_sinks {inst} {
    set sinks {}
    set pending [list $inst]
    while {[llength $pending]} {
        set buffer [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set net [[$buffer findITerm X] getNet]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set load [$term getInst]
            if {[[$load getMaster] getName] in {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
                lappend pending $load
            } else {
                lappend sinks "[$load getName]/[[$term getMTerm] getName]"
            }
        }
    }
    return $sinks
}

set arrivals [register_arrivals]
set trimmed {}
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_regs_\d+_(core_clk|axi_clk)$} [$inst getName]]} continue
    set chain {}
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match delaybuf* [$driver getName]] || [llength [$net getITerms]] != 2} break
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    if {[llength $chain] < 2} continue

    set sinks [branch_sinks $inst]
    set branch {}
    foreach sink $sinks {
        if {[dict exists $arrivals $sink]} { lassign [dict get $arrivals $sink] clock time; lappend branch $time }
    }
    if {![llength $branch]} continue
    set others {}
    dict for {pin value} $arrivals {
        lassign $value other time
        if {$other eq $clock && $pin ni $sinks} { lappend others $time }
    }
    set others [lsort -real $others]
    set median [lindex $others [expr {[llength $others] / 2}]]
    set late [tcl::mathfunc::max {*}$branch]

    # Delay of one padding buffer, from the chain's own ends
    set first [pin_arrival "[[lindex $chain end] getName]/X" $clock]
    set last  [pin_arrival "[[lindex $chain 0] getName]/X" $clock]
    set step [expr {($last - $first) / ([llength $chain] - 1)}]
    set count [expr {min([llength $chain], int(floor(($late - $median) / $step)))}]
    if {$count <= 0} continue
    # The buffers nearest the root go, so the branch keeps its drive.
    foreach driver [lrange [lreverse $chain] 0 [expr {$count - 1}]] { lappend trimmed [$driver getName] }
    puts [format "cts: %s branch of %d registers at %.3f ns, domain median %.3f ns, removing %d of %d delay buffers" \
        $clock [llength $branch] [expr {$late * 1e9}] [expr {$median * 1e9}] $count [llength $chain]]
}
if {[llength $trimmed]} {
    remove_buffers {*}$trimmed
    estimate_parasitics -placement
    report_clock_latency -clocks {core_clk axi_clk}
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# The case analysis on scan_en and scan_mode is lifted for the electrical
# and hold repair, so that shift paths (scan_in and Q to SI) get hold
# buffers too. Setup is repaired in the functional state, because with
# scan_mode free the reset port reaches every flop through the synchronizer
# bypass (trial tree: -5.77 ns on paths that no mode has).
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 6 -skip_pin_swap

# Chains of single-fanout rebuffer cells become critical themselves, as in
# placement. Every rebuffer that drives only another rebuffer is removed,
# and the setup repair runs again without buffering.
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
puts "cts: removing [llength $chained] chained rebuffer cells"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -max_passes 6 -skip_pin_swap -skip_buffering
}

# A hold margin of 0.05 ns, because 0.03 ns left nothing at sign-off. The
# functional paths are repaired first. With the test controls free, setup
# reads -3.9 ns on paths that no mode has (scan_en to the gates' SCE pins,
# reset through the bypass), which turns off the repair's guard on setup:
# the trial's single pass put a 1.0 ns delay cell on a fill pointer path
# and left it at -1.0 ns. The second pass then takes the shift paths.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -max_passes 6
unset_case_analysis $test_controls
repair_timing -hold -hold_margin 0.05 -max_passes 6
set_case_analysis 0 $test_controls

global_connect
pull_off_macros
adopt_fenced_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db $build/cts/cts.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set report $build/cts/timing.rpt
tee -file $report -quiet {report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
tee -file $report -append -quiet {report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
tee -file $report -append -quiet {report_clock_skew -setup}
tee -file $report -append -quiet {report_clock_skew -hold}
tee -file $report -append -quiet {report_clock_latency -clocks {core_clk axi_clk}}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Insertion delay is the latest clock arrival at a register clock pin, late
# derate included. Clock gates and SRAMs are left out and listed apart.
set macro_names {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { lappend macro_names [$master getName] }
    }
}
set latest {}
set earliest {}
set macro_arrivals {}
foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {$cell eq "sg13g2_slgcp_1"} continue
    set arrivals [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    dict for {key time} $arrivals {
        lassign $key clock corner edge
        if {$edge ne "rise"} continue
        if {[lsearch -exact $macro_names $cell] >= 0} {
            lappend macro_arrivals [format "%-40s %-8s %-5s %.3f ns" [sta::get_full_name $pin] $clock $corner [expr {$time * 1e9}]]
            continue
        }
        if {![dict exists $latest $clock $corner] || $time > [dict get $latest $clock $corner]} {
            dict set latest $clock $corner $time
        }
        if {![dict exists $earliest $clock $corner] || $time < [dict get $earliest $clock $corner]} {
            dict set earliest $clock $corner $time
        }
    }
}
set handle [open $build/cts/insertion.rpt w]
puts $handle "Clock    Corner  Earliest  Latest (ns, registers)"
dict for {clock corners} $latest {
    dict for {corner time} $corners {
        puts $handle [format "%-8s %-6s  %8.3f  %6.3f" $clock $corner \
            [expr {[dict get $earliest $clock $corner] * 1e9}] [expr {$time * 1e9}]]
    }
}
puts $handle "\nSRAM clock pins"
puts $handle [join [lsort $macro_arrivals] "\n"]
close $handle

set figures {}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend figures [format "%s setup %.3f/%.3f hold %.3f/%.3f" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
set insertion [expr {[dict exists $latest core_clk slow] ? [dict get $latest core_clk slow] * 1e9 : 0.0}]
set skew [expr {[dict exists $latest core_clk slow] ? ([dict get $latest core_clk slow] - [dict get $earliest core_clk slow]) * 1e9 : 0.0}]
set electrical [format "slew %d cap %d fanout %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts [format "cts: insertion %.3f ns, register spread %.3f ns, %s, %s, %d gates" $insertion $skew [join $figures ", "] $electrical $gates_after]
