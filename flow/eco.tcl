# ---------------------------------------------------------------------------
# eco.tcl : repair on the routed database
# ---------------------------------------------------------------------------
source flow/kit.tcl

read_db $build/droute/droute.odb
set_wire_models
set_corner_wire_models

set block [ord::get_db_block]
file mkdir $build/eco

# The electrical counts are read after report_check_types, because the
# fanout count alone crashes the timer in a fresh session.
proc eco_figures {label} {
    global build
    tee -file $build/eco/${label}_electrical.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    puts [format "eco: %s, %s, slew %d cap %d fanout %d" $label [corner_slacks] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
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
# The constraints are read between two reads of the parasitics, as in
# sign-off, so that the port budgets take their reference pins from the
# extracted clock tree and the loads are those of the extraction.
extract_corners $build/droute/droute.odb $build/eco/routed.spef
read_corner_parasitics $build/eco/routed.spef
set ::clock_tree_built 1
read_constraints constraints/ardara_mc_func.sdc
read_corner_parasitics $build/eco/routed.spef
set_dont_use $dont_use

eco_figures before
set test_controls [get_ports {scan_en scan_mode}]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Cells and net connections as routed, to find what the repair changes
set cells [cell_places]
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

# Nets that the repair changes are estimated from their global routes with
# the corner wire models. Every net gets that estimate first, and the
# extraction then replaces it, so the repair starts from sign-off's figures.
estimate_parasitics -global_routing
read_corner_parasitics $build/eco/routed.spef

# The margins of the global-route stage, from the drift between its
# estimate and the extraction on route run 2. Here only the nets that the
# repair changes carry an estimate, so they cover more than they need.
set setup_margin 0.40
set hold_margin  0.04
set electrical_margin 20

# SRAM outputs over their capacitance limit. The repair leaves a net that
# a macro drives alone, and on the SRAM data outputs the antenna diodes of
# the route count as capacitance (route run 4: three A_DOUT pins at up to
# 73 fF against 64 fF). Each such net gets a buffer beside the macro pin,
# which then drives the wire and the diodes. A trial on route run 4's
# routed database left one of the three (A_DOUT[38] of u_bank_chroma0) over
# the limit, so the pin side of that net still needs a cause.
proc buffer_macro_outputs {cell} {
    # check_placement reads the rows for insert_buffer's legalizer, so this
    # runs while the placement is still legal, ahead of the repair
    check_placement
    tee -variable report -quiet {report_check_types -max_slew -max_capacitance -violators}
    set pins [dict create]
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set term [sta::sta_to_db_pin $pin]
        if {![$term isOutputSignal] || ![[[$term getInst] getMaster] isBlock]} continue
        dict set pins $term 1
    }
    foreach term [dict keys $pins] {
        lassign [$term getAvgXY] found x y
        insert_buffer -buffer_cell $cell -net [[$term getNet] getName] -buffer_name macro_output_buffer \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    return [dict size $pins]
}
puts "eco: [buffer_macro_outputs sg13g2_buf_4] SRAM outputs buffered at their pins"

# Electrical first, then with the test controls free so that the scan
# enable and the shift links are covered as well
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
unset_case_analysis $test_controls
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
set_case_analysis 0 $test_controls

# Setup in the functional state only, because with the test controls free
# the reset paths through the synchronizer bypass read about -5.8 ns. The
# repair sizes and buffers, but removes no buffer: its own removal of
# routed buffers (GRT-0228) and remove_buffers on its rebuffer chains
# (GRT-0013) stopped the incremental global route. A trial with buffering
# on route run 3's routed database ended clean (0 DRC, 0 antenna, 0
# unrouted nets, 235 cells added).
repair_timing -setup -setup_margin $setup_margin -max_passes 4 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Functional hold first, then the shift paths. With the test controls free
# the false reset paths turn off the repair's guard on setup, so the
# functional paths must already be clean by then.
repair_timing -hold -hold_margin $hold_margin -max_passes 4
unset_case_analysis $test_controls
repair_timing -hold -hold_margin $hold_margin -max_passes 4
set_case_analysis 0 $test_controls

eco_figures repaired

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
legalize_repairs $cells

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
# Diodes only. Buffering the macro pins that break the rule left their nets
# open in the next detailed route (DRT-0206 on the buffered nets, route
# run 2), so a macro pin that no diode mends stays in the count below.
set antenna_nets [check_antennas -report_file $build/eco/antenna.rpt]
set round 0
while {$antenna_nets > 0 && $round < 3} {
    incr round
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    global_connect
    check_placement -verbose
    route_touched
    set antenna_nets [check_antennas -report_file $build/eco/antenna.rpt]
    puts "eco: antenna round $round leaves $antenna_nets nets"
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
write_db $build/eco/eco.odb

extract_corners $build/eco/eco.odb $build/eco/eco.spef
read_corner_parasitics $build/eco/eco.spef
eco_figures after
