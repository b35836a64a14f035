# ---------------------------------------------------------------------------
# final.tcl : final database, views and extracted timing
# ---------------------------------------------------------------------------
source flow/kit.tcl

# Each mode is timed in a session of its own, as in sign-off. The
# functional pass writes the views and the corner SPEFs, and the shift pass
# reads them back.
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]
file mkdir $build/final

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
if {$mode eq "func"} {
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

set report $build/final/timing_$mode.rpt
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

set electrical [format "slew %d cap %d fanout %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts [format "final: %s, insertion %.3f ns, %s, %s" $mode [expr {$latest * 1e9}] [corner_slacks] $electrical]
