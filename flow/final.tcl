# ---------------------------------------------------------------------------
# final.tcl : final database, views and extracted timing
# ---------------------------------------------------------------------------
source flow/kit.tcl
source flow/ports.tcl

# Each mode is timed in a session of its own, as in sign-off. The
# functional pass writes the views and the corner SPEFs, and the shift pass
# reads them back, as does a pass with corners of its own (KIT_CORNERS=typ
# for the clock-pin slew at the typical corner).
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]
set views [expr {$mode eq "func" && ![info exists ::env(KIT_CORNERS)]}]
set pass [expr {[info exists ::env(KIT_CORNERS)] ? "${mode}_[join $corners _]" : $mode}]
file mkdir $build/final

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
if {$views} {
    read_db $build/resize/resize.odb
    set block [ord::get_db_block]

    # Verilator rejects an instance and a net of one name, so such a net
    # takes a suffix. The tree stage names its nets apart since route run 3,
    # and the count here is then zero.
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename ${name}_net
            incr renamed
        }
    }
    puts "final: $renamed nets renamed apart from their drivers"
    write_db  $build/final/final.odb
    write_def $build/final/final.def

    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} { lappend physical [$master getName] }
    }
    write_verilog -remove_cells [lsort -unique $physical] $build/final/final.v
    file copy -force constraints/ardara_mc_func.sdc constraints/ardara_mc_shift.sdc $build/final

    extract_corners $build/final/final.odb $build/final/final.spef
    set scale [dict get $capacitance_scale typ]
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $build/final/final.spef > $build/final/final_typ.spef
} else {
    read_db $build/final/final.odb
}

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------
# The constraints are read between two reads of the parasitics, as in
# sign-off, so that the port budgets take their reference pins from the
# extracted clock tree.
set_wire_models
read_corner_parasitics $build/final/final.spef
set ::clock_tree_built 1
read_constraints constraints/ardara_mc_$mode.sdc
read_corner_parasitics $build/final/final.spef

set report $build/final/timing_$pass.rpt
file delete $report
if {"slow" in $corners} {
    tee -file $report -append -quiet {report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
}
if {"fast" in $corners} {
    tee -file $report -append -quiet {report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
}
tee -file $report -append -quiet {report_clock_skew -setup}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# ---------------------------------------------------------------------------
# Margins
# ---------------------------------------------------------------------------
# Each pass writes its figures, one a line (name, value in ns, where), and
# scripts/margins.py holds them to the flow's targets.
set figures {}
proc worst_path {corner side} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
    }
    return [list [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]]]
}
if {"slow" in $corners} { lappend figures [list setup_${mode}_slow {*}[worst_path slow max]] }
if {"fast" in $corners} { lappend figures [list hold_${mode}_fast {*}[worst_path fast min]] }

# Register clock pins, clock gates and SRAMs left out
set skipped {sg13g2_slgcp_1}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { lappend skipped [$master getName] }
    }
}
set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] ni $skipped} { lappend clock_pins $pin }
}

# Insertion delay, the latest arrival at a register clock pin with the late
# derate
set insertion ""
if {"slow" in $corners} {
    set latest {0.0 ""}
    foreach pin $clock_pins {
        dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
            lassign $key clock corner edge
            if {$clock eq "core_clk" && $corner eq "slow" && $edge eq "rise" && $time > [lindex $latest 0]} {
                set latest [list $time [get_full_name $pin]]
            }
        }
    }
    set insertion [format ", insertion %.3f ns" [expr {[lindex $latest 0] * 1e9}]]
    lappend figures [list insertion_slow [expr {[lindex $latest 0] * 1e9}] [lindex $latest 1]]
}

# Port registers against their clock's mean, in the functional mode, whose
# budgets the mean sets
if {$mode eq "func"} {
    lassign [worst_port_offset [clock_means]] pin offset clock corner count
    lappend figures [list port_skew_[join $corners _] [expr {$offset * 1e9}] "$pin $clock $corner, $count port registers"]
}

# Clock-pin slew, the worst edge at every register clock pin
if {"typ" in $corners} {
    set slowest {0.0 ""}
    foreach pin $clock_pins {
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            set slew [$vertex slew $edge max]
            if {$slew > [lindex $slowest 0]} { set slowest [list $slew [get_full_name $pin]] }
        }
    }
    lappend figures [list clock_pin_slew_typ [expr {[lindex $slowest 0] * 1e9}] "[lindex $slowest 1], [llength $clock_pins] pins"]
}

set handle [open $build/final/margins_$pass.txt w]
foreach figure $figures { puts $handle [format "%-22s %9.4f  %s" {*}$figure] }
close $handle

set electrical [format "slew %d cap %d fanout %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts [format "final: %s%s, %s, %s" $pass $insertion [corner_slacks] $electrical]
