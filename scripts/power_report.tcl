# ---------------------------------------------------------------------------
# power_report.tcl : idle and partial-load power from testbench activity
# ---------------------------------------------------------------------------
package require json

set_thread_count 4

set power_dir  $::env(POWER_DIR)
set parasitics $::env(POWER_PARASITICS)

set handle [open [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]]
set design [::json::json2dict [read $handle]]
close $handle

# Limits, and the activity coverage that sign-off's power check asks for
set idle_bar       0.14
set partial_bar    0.35
set annotation_bar 0.95

set failures {}

# ---------------------------------------------------------------------------
# Views at the typical corner
# ---------------------------------------------------------------------------
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner typ_1p20V_25C
# Standard cells from the OpenROAD flow platform, as in flow/kit.tcl
set cell_lib_dir [expr {[info exists ::env(CELL_LIB_DIR)] ? $::env(CELL_LIB_DIR) : "/opt/orfs/flow/platforms/ihp-sg13g2/lib"}]
read_liberty $cell_lib_dir/sg13g2_stdcell_$corner.lib
foreach macro [dict get $design macros] {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
read_db $::env(POWER_ODB)

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------
# A routed database is extracted with the kit's rules and timed with its
# tree. A placed one has no tree, so its clocks stay ideal and its wires are
# estimated with the kit's fit for OpenROAD, which skips the ideal clock
# nets. Note that OpenSTA limits the toggle rate of a pin to what its
# transition time allows, so the unbuffered gated clocks of a placed design
# read low at full load.
if {$parasitics eq "extracted"} {
    set ::clock_tree_built 1
    read_sdc constraints/ardara_mc_func.sdc
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

    # The extractor keeps its results in the database, and the timer sees
    # them only once they are read back as SPEF.
    write_spef $power_dir/power.spef
    read_spef $power_dir/power.spef

    # Every loaded net must be extracted, or its wire would drop out of the
    # power. Drivers of unloaded nets (the tree's dummy loads, unused macro
    # outputs) are left out.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers} $annotation]} {
        error "no parasitic annotation report"
    }
    set missing 0
    foreach name [regexp -all -inline -line {^\s+\S+$} $annotation] {
        set name [string trim $name]

        # An input port drives the net of its own name.
        if {[string first / $name] < 0} {
            set net [get_nets -quiet $name]
        } else {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        }
        if {$net eq "" || $net eq "NULL"} { continue }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] || [llength $outputs]} { incr missing }
    }
    if {$missing > 0} {
        lappend failures "$missing drivers of loaded nets have no extracted parasitics"
    }
} elseif {$parasitics eq "placement"} {
    read_sdc constraints/ardara_mc_func.sdc
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.44812E-04
    estimate_parasitics -placement
} else {
    error "POWER_PARASITICS must be extracted or placement, not $parasitics"
}

# ---------------------------------------------------------------------------
# Power of each run
# ---------------------------------------------------------------------------
set runs    {workload partial idle}
set results {}

foreach run $runs {
    set start [clock seconds]
    set handle [open $power_dir/$run.window]
    lassign [read $handle] from_ns to_ns
    close $handle
    if {![string is double -strict $from_ns] || ![string is double -strict $to_ns] || $to_ns <= $from_ns} {
        error "$run: no valid activity window in $power_dir/$run.window"
    }

    # The dump must reach the close of its window. Its times are in ps.
    set handle [open $power_dir/$run.vcd]
    set head [read $handle 256]
    seek $handle [expr {max(0, [file size $power_dir/$run.vcd] - 4096)}]
    set tail [read $handle]
    close $handle
    set stamps [regexp -all -inline -line {^#(\d+)$} $tail]
    if {![regexp {\$timescale\s+1ps\s+\$end} $head] || ![llength $stamps]} {
        error "$run: $power_dir/$run.vcd has no 1 ps timescale or no time at its end"
    }
    set dump_end_ns [expr {[lindex $stamps end] / 1000.0}]
    if {$dump_end_ns < $to_ns - 10.0} {
        lappend failures [format "%s: the dump ends at %.1f ns, before its window closes at %.1f ns" $run $dump_end_ns $to_ns]
    }

    # Every dump comes from one bench build and names the same pins, so each
    # read replaces the whole of the previous run's activity. A pin counts as
    # annotated only if this dump names it.
    sta::redirect_string_begin
    read_vcd -scope power_tb/bench/dut $power_dir/$run.vcd
    set message [sta::redirect_string_end]
    puts -nonewline $message
    if {![regexp {Annotated (\d+) pin activities} $message -> annotated]} {
        error "$run: read_vcd reported no annotated pins"
    }

    sta::redirect_string_begin
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    set pins 0
    foreach {line origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
        incr pins $count
    }
    if {$pins == 0} {
        error "$run: no pin counts in the activity annotation report"
    }
    set fraction [expr {double($annotated) / $pins}]

    report_power > $power_dir/$run.power.rpt
    sta::redirect_string_begin
    report_power -format json -digits 4
    set groups [::json::json2dict [sta::redirect_string_end]]

    set total_mw [expr {1e3 * [dict get $groups Total total]}]
    set macro_mw [expr {1e3 * [dict get $groups Macro total]}]
    set pad_mw   [expr {1e3 * [dict get $groups Pad total]}]
    dict set results $run [dict create \
        from_ns          $from_ns \
        to_ns            $to_ns \
        annotated        $fraction \
        total_mw         $total_mw \
        sequential_mw    [expr {1e3 * [dict get $groups Sequential total]}] \
        combinational_mw [expr {1e3 * [dict get $groups Combinational total]}] \
        clock_mw         [expr {1e3 * [dict get $groups Clock total]}] \
        leakage_mw       [expr {1e3 * [dict get $groups Total leakage]}] \
        cells_mw         [expr {$total_mw - $macro_mw - $pad_mw}] \
        macro_mw         $macro_mw]

    puts "power: $run measured in [expr {[clock seconds] - $start}] s"

    if {$fraction < $annotation_bar} {
        lappend failures [format "%s: activity annotated on %.1f%% of %d pins, under %.0f%%" \
            $run [expr {100 * $fraction}] $pins [expr {100 * $annotation_bar}]]
    }
}

# ---------------------------------------------------------------------------
# Ratios against full load
# ---------------------------------------------------------------------------
set full_cells [dict get $results workload cells_mw]
set full_total [dict get $results workload total_mw]
if {$full_cells <= 0 || $full_total <= 0} {
    error "workload: no full-load power to compare with"
}
set idle_ratio    [expr {[dict get $results idle cells_mw] / $full_cells}]
set partial_ratio [expr {[dict get $results partial total_mw] / $full_total}]

set checks [list \
    [list "idle standard cells / full-load standard cells" $idle_ratio $idle_bar] \
    [list "partial block / full-load block, macros included" $partial_ratio $partial_bar]]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set lines {}
lappend lines "Ardara-MC power from testbench activity"
lappend lines ""
lappend lines "Database      $::env(POWER_ODB)"
lappend lines "Activity      testbench runs on $::env(POWER_NETLIST)"
lappend lines "Parasitics    $parasitics"
lappend lines "Corner        typical, 1.20 V, 25 C"
lappend lines ""
lappend lines [format "%-10s %21s %7s %8s %8s %8s %8s %8s %8s %8s" \
    Run "Window (ns)" Pins Total Seq Comb Clock Leakage Cells Macro*]
foreach run $runs {
    set result [dict get $results $run]
    lappend lines [format "%-10s %10.1f-%-10.1f %6.1f%% %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $run \
        [dict get $result from_ns] [dict get $result to_ns] [expr {100 * [dict get $result annotated]}] \
        [dict get $result total_mw] [dict get $result sequential_mw] [dict get $result combinational_mw] \
        [dict get $result clock_mw] [dict get $result leakage_mw] [dict get $result cells_mw] \
        [dict get $result macro_mw]]
}
lappend lines "Power in mW. Cells is every standard cell (sequential, combinational and clock)."
lappend lines "* Macro power rests on the SRAM Liberty models and is an estimate, and so is"
lappend lines "  every figure that includes it (Total and the partial-load ratio)."
lappend lines ""
lappend lines [format "%-50s %8s %8s  %s" Ratio Figure Bar Result]
foreach check $checks {
    lassign $check name figure bar
    set verdict [expr {$figure <= $bar ? "PASS" : "FAIL"}]
    lappend lines [format "%-50s %7.1f%% %7.1f%%  %s" $name [expr {100 * $figure}] [expr {100 * $bar}] $verdict]
    if {$verdict eq "FAIL"} {
        lappend failures [format "%s is %.1f%% against at most %.0f%%" $name [expr {100 * $figure}] [expr {100 * $bar}]]
    }
}
lappend lines ""
foreach failure $failures {
    lappend lines "FAIL  $failure"
}
lappend lines [expr {[llength $failures] ? "POWER FAIL" : "POWER PASS"}]

set handle [open $power_dir/power.rpt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

set handle [open $power_dir/power.json w]
puts $handle [format {{"idle_ratio": %.4f, "partial_ratio": %.4f, "parasitics": "%s", "corner": "typical", "runs": {%s}}} \
    $idle_ratio $partial_ratio $parasitics \
    [join [lmap run $runs {
        format {"%s": {%s}} $run [join [lmap {key value} [dict get $results $run] {format {"%s": %.6g} $key $value}] ", "]
    }] ", "]]
close $handle

if {[llength $failures]} {
    exit 1
}
