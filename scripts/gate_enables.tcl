# ---------------------------------------------------------------------------
# gate_enables.tcl : enable slack of the unit clock gates
# ---------------------------------------------------------------------------
source flow/kit.tcl

set odb    [expr {[info exists ::env(GATES_ODB)] ? $::env(GATES_ODB) : "$build/final/final.odb"}]
set spef   [expr {[info exists ::env(GATES_SPEF)] ? $::env(GATES_SPEF) : "[file rootname $odb].spef"}]
set folder [expr {[info exists ::env(GATES_DIR)] ? $::env(GATES_DIR) : "$build/gates"}]
file mkdir $folder

if {$corners ne "slow"} {
    error "gate_enables: load the slow corner alone (KIT_CORNERS=slow), not $corners"
}

# ---------------------------------------------------------------------------
# Database, parasitics and constraints
# ---------------------------------------------------------------------------
# As in the final stage, the constraints are read between two reads of the
# parasitics so that the port budgets see the extracted tree.
read_db $odb
set_wire_models
read_corner_parasitics $spef
set ::clock_tree_built 1
read_constraints constraints/ardara_mc_func.sdc
read_corner_parasitics $spef

# ---------------------------------------------------------------------------
# Unit gates
# ---------------------------------------------------------------------------
set gates [lsort [lmap cell [get_cells -quiet u_cg_*.u_cell] {get_full_name $cell}]]
if {![llength $gates]} { error "gate_enables: no unit gate u_cg_*.u_cell in $odb" }

set report $folder/gate_enables.rpt
set handle [open $report w]
close $handle
set rows {}
foreach gate $gates {
    set pin [get_pins $gate/GATE]
    set slacks {}
    foreach side {max min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $side -corner slow -group_path_count 1] 0]
        if {$path eq ""} {
            lappend slacks "-" "-"
            continue
        }
        set start [get_full_name [get_property $path startpoint]]
        lappend slacks [format %.3f [get_property $path slack]] $start
        report_checks -to $pin -path_delay $side -corner slow -format full_clock_expanded -fields {slew cap fanout} >> $report
    }
    lappend rows [list [string map {.u_cell ""} $gate] {*}$slacks]
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
set lines [list "Unit gate enables, slow corner, func mode, extracted" "" \
    [format "%-20s %9s %9s  %s" gate setup hold "setup startpoint"]]
set failing 0
foreach row $rows {
    lassign $row gate setup setup_start hold hold_start
    lappend lines [format "%-20s %9s %9s  %s" $gate $setup $hold $setup_start]
    if {$setup eq "-" || $hold eq "-" || $setup < 0 || $hold < 0} { incr failing }
}
lappend lines "" "gate_enables: [llength $rows] unit gates, $failing with negative or missing slack"
set handle [open $folder/gate_enables.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
