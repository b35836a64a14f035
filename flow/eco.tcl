# ---------------------------------------------------------------------------
# eco.tcl : repair on the routed database
# ---------------------------------------------------------------------------
source flow/kit.tcl
source flow/diodes.tcl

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
proc net_pins {net} {
    lsort [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]
}
proc net_connections {} {
    set connections {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set connections [$net getName] [net_pins $net]
    }
    return $connections
}
set cells [cell_places]
set connections [net_connections]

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
# 73 fF against 64 fF). Each such net gets a buffer just outside the macro
# edge that holds the pin, past the placement halo, which then drives the
# wire and the diodes. At the pin itself the buffer's centre lay inside the
# macro, and pull_off_macros moved it on to the far register (a trial on
# route run 4: 221 um away, and A_DOUT[38] of u_bank_chroma0 stayed over).
set macro_halo 20.0
set fanout_limit 8

# The pins are found on the slow corner's extraction with 5% more
# capacitance, because sign-off read 64.2 fF on an SRAM output that this
# stage put under 64 fF (route run 5).
proc buffer_macro_outputs {cell spef} {
    global capacitance_scale
    # check_placement reads the rows for insert_buffer's legalizer, so this
    # runs while the placement is still legal, ahead of the repair
    check_placement
    set check [file rootname $spef]_check.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT [format %.4f [expr {[dict get $capacitance_scale slow] * 1.05}]] PF/" $spef > $check
    read_spef -corner slow $check
    tee -variable report -quiet {report_check_types -max_slew -max_capacitance -violators}
    read_corner_parasitics $spef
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
        set place [point_beside_macro $term $::macro_halo]
        insert_buffer -buffer_cell $cell -net [[$term getNet] getName] -buffer_name macro_output_buffer -location $place
        puts [format "eco: %s/%s buffered at (%.1f, %.1f)" [[$term getInst] getName] [[$term getMTerm] getName] {*}$place]
    }
    return [dict size $pins]
}
puts "eco: [buffer_macro_outputs sg13g2_buf_4 $build/eco/routed.spef] SRAM outputs buffered at their pins"

# ---------------------------------------------------------------------------
# Clock arrivals and clock-pin slew
# ---------------------------------------------------------------------------
# Late arrival at the slow corner of every register clock pin, clock gates
# and SRAMs left out, as {pin {clock time}}
proc register_arrivals {} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        set cell [[[$pin instance] cell] name]
        if {$cell eq "sg13g2_slgcp_1" || [string match RM_* $cell]} continue
        dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
            lassign $key clock corner edge
            if {$corner eq "slow" && $edge eq "rise"} { dict set arrivals [get_full_name $pin] [list $clock $time] }
        }
    }
    return $arrivals
}

proc pin_arrival {name} {
    set arrival ""
    dict for {key time} [::clock_arrival::edges [lindex [[get_pins $name] vertices] 0] rise max] {
        lassign $key clock corner edge
        if {$corner eq "slow" && $edge eq "rise"} { set arrival $time }
    }
    return $arrival
}

# Registers on port paths, as the tree stage finds them: the endpoints of
# the data inputs and the startpoints of the outputs
proc port_registers {} {
    set insts {}
    foreach port [all_inputs] {
        if {[get_name $port] in {clk axi_clk rst_n axi_rst_n}} continue
        foreach inst [get_fanout -from $port -endpoints_only -only_cells] { dict set insts [get_full_name $inst] 1 }
    }
    foreach port [all_outputs] {
        foreach inst [get_fanin -to $port -startpoints_only -only_cells] { dict set insts [get_full_name $inst] 1 }
    }
    return $insts
}

# Late port registers. Sign-off holds each register on a port path within
# 0.5 ns of the mean register arrival of its clock at every corner, and
# route run 4 left fill_storage[1005] of u_axi_reader, the last flop of
# scan chain 11 ahead of scan_out[11], at 0.536 ns at the slow corner: it
# sits at the east end of the AXI trunk, two leaf buffers below its clone
# gate. A port register later than the window moves up its branch, one
# buffer at a time, to the first net above it whose arrival puts it inside
# the window and which has room under the fanout limit of 8. It never
# passes a clock gate, so its enable stays the same, and never hangs on a
# gate's output: a first run of this stage put stage_data[143] of the luma
# cache on a clone of the weak group gate, whose other 130 registers then
# came 0.46 ns later (insertion 3.314 ns). The window keeps
# 0.15 ns of the 0.5 for the change from this estimate to the extracted
# layout and for the difference between this mean and sign-off's.
proc raise_port_registers {window} {
    global fanout_limit
    set arrivals [register_arrivals]
    set sums {}
    dict for {pin value} $arrivals {
        lassign $value clock time
        dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + $time}]
        dict incr counts $clock
    }
    set means {}
    foreach clock [dict keys $sums] {
        dict set means $clock [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
        puts [format "eco: %s mean register arrival %.3f ns at the slow corner over %d registers" \
            $clock [expr {[dict get $means $clock] * 1e9}] [dict get $counts $clock]]
    }
    set ports [port_registers]
    set raised 0
    dict for {pin value} $arrivals {
        lassign $value clock time
        set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {![dict exists $ports $inst]} continue
        set limit [expr {[dict get $means $clock] + $window}]
        if {$time <= $limit} continue
        set term [sta::sta_to_db_pin [get_pins $pin]]
        set net [$term getNet]
        set target ""
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} break
            set above [[$cell findITerm A] getNet]
            set above_driver [$above getFirstOutput]
            if {$above_driver eq "NULL" || ![string match sg13g2_buf_* [[[$above_driver getInst] getMaster] getName]]} break
            set loads [expr {[llength [$above getITerms]] - 1}]
            set input_time [pin_arrival [$cell getName]/A]
            if {$loads < $fanout_limit && $input_time ne "" && $input_time + 0.05e-9 <= $limit} {
                set target $above
                break
            }
            set net $above
        }
        set how "up to"
        if {$target eq ""} {
            lassign [sibling_clock_net $term $limit] target input_time
            set how "across to"
        }
        if {$target eq ""} {
            puts [format "eco: port register %s at %.3f ns (mean %.3f) has no net above it or beside it within the window" \
                $pin [expr {$time * 1e9}] [expr {[dict get $means $clock] * 1e9}]]
            continue
        }
        $term disconnect
        $term connect $target
        incr raised
        puts [format "eco: port register %s at %.3f ns (mean %.3f) moved %s %s, which arrives at %.3f ns" \
            $pin [expr {$time * 1e9}] [expr {[dict get $means $clock] * 1e9}] $how [$target getName] [expr {$input_time * 1e9}]]
    }
    return $raised
}

# A net beside the branch. Route run 7 left stage_data[143] of the luma
# cache at 0.535 ns after sign-off's mean at the slow corner, against
# 0.5: its leaf buffer hangs on a net that already has 8 loads, right
# below the output of clock_gate_clone_79, whose clock arrives 0.32 ns
# after that of its twin clock_gate_clone_83 (same enable, same scan
# enable, 330 um east). Where no net above a late register is free, it
# moves to the nearest buffered net below any gate with the same enable
# and the same scan enable ahead of its buffers, so its gating stays the
# same, whose driver's output
# arrives early enough to leave the wire to the register inside the
# window. The wire allowance, 0.02 ns and 0.1 ns a millimetre, is twice
# what route run 7 showed from a buf_16 leaf driver to a register 160 um
# away (7 ps at the slow corner); the distance is held to 600 um so that
# the clock-pin slew stays near that of the other leaves.
# The net ahead of a chain of buffers: the scan enable reaches the two
# clone gates above through different repair buffers
proc buffered_source {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc sibling_clock_net {term limit} {
    global fanout_limit
    set own [$term getNet]
    # The gate above the register
    set net $own
    set gate ""
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} { set gate $cell; break }
        if {![string match sg13g2_buf_* $master]} break
        set net [[$cell findITerm A] getNet]
    }
    if {$gate eq ""} { return {"" ""} }
    set enable [[$gate findITerm GATE] getNet]
    set scan   [buffered_source [[$gate findITerm SCE] getNet]]
    lassign [[$term getInst] getLocation] rx ry
    set best ""
    set best_time ""
    set best_distance 600.0
    foreach pin [$enable getITerms] {
        set twin [$pin getInst]
        if {[[$twin getMaster] getName] ne "sg13g2_slgcp_1" || [buffered_source [[$twin findITerm SCE] getNet]] ne $scan} continue
        # Buffered nets below the gate, breadth first through buffers only
        set queue [list [[$twin findITerm GCLK] getNet]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set cell [$load getInst]
                if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} continue
                set below [[$cell findITerm X] getNet]
                lappend queue $below
                if {$below eq $own || [llength [$below getITerms]] - 1 >= $fanout_limit} continue
                lassign [$cell getLocation] bx by
                set distance [ord::dbu_to_microns [expr {abs($bx - $rx) + abs($by - $ry)}]]
                if {$distance >= $best_distance} continue
                set output_time [pin_arrival [$cell getName]/X]
                if {$output_time eq "" || $output_time + 0.02e-9 + $distance * 0.1e-12 > $limit} continue
                set best $below
                set best_time $output_time
                set best_distance $distance
            }
        }
    }
    return [list $best $best_time]
}

# Clock pins across a macro row. The tree builder clusters the registers of
# a group gate without regard to the SRAMs, and a few leaf buffers sit on
# the far side of a bank from one of their registers, whose route then
# goes round the bank (route run 4: 1,470 um of wire for a 246 um gap
# across u_bank_luma0, and 301 ps at the typical corner on the clock pin of
# fill_storage[339] against sign-off's 150 ps). Each clock pin over the
# target at the slow corner gets a buffer beside it, shared with the pins
# of the same net within 40 um, and the long wire then ends at that
# buffer's input. The target, 0.14 ns at the slow corner, lies 0.04 ns
# below the typical corner's 150 ps scaled by the slow-to-typical ratio of
# clock-pin slew in route run 4 (0.368 against 0.301 ns, 1.22).
proc buffer_clock_pins {cell target} {
    sta::worst_slack_cmd max
    set by_net {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[[lindex [$pin vertices] 0] slew rise max] <= $target} continue
        set term [sta::sta_to_db_pin $pin]
        lassign [$term getAvgXY] found x y
        dict lappend by_net [[$term getNet] getName] [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [get_full_name $pin]]
    }
    set buffers 0
    set pins 0
    dict for {net loads} $by_net {
        set loads [lsort -real -index 0 $loads]
        while {[llength $loads]} {
            lassign [lindex $loads 0] x0 y0
            set group {}
            set rest {}
            foreach load $loads {
                lassign $load x y
                if {abs($x - $x0) <= 40.0 && abs($y - $y0) <= 40.0} { lappend group $load } else { lappend rest $load }
            }
            set loads $rest
            set gx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
            set gy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            insert_buffer -buffer_cell $cell -net $net -load_pins [lmap load $group {lindex $load 2}] \
                -location [list $gx $gy] -buffer_name clock_pin_buffer -net_name clock_pin_net
            incr buffers
            incr pins [llength $group]
        }
    }
    puts "eco: $buffers buffers beside $pins clock pins over [expr {$target * 1e9}] ns at the slow corner"
    return $buffers
}
puts "eco: [raise_port_registers 0.35e-9] late port registers moved up their branch"

# Early registers. The specification budgets the register spread of each
# clock at 1.8 ns at the slow corner, and route run 4 ended at 1.841 ns
# with one weight_pred register at 1.016 ns against a latest of 2.857. Each
# register more than 1.65 ns before the latest of its clock gets a delay
# cell ahead of its clock pin, which also leaves room for the clock pin
# buffers below to make the latest register later.
proc pad_early_registers {cell spread} {
    set arrivals [register_arrivals]
    set latest {}
    dict for {pin value} $arrivals {
        lassign $value clock time
        if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} { dict set latest $clock $time }
    }
    set padded 0
    dict for {pin value} $arrivals {
        lassign $value clock time
        if {$time >= [dict get $latest $clock] - $spread} continue
        lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
        insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects [get_pins $pin]]] -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_pad_early -net_name clock_pad_early_net
        incr padded
        puts [format "eco: %s at %.3f ns, latest %.3f ns, padded" $pin [expr {$time * 1e9}] [expr {[dict get $latest $clock] * 1e9}]]
    }
    return $padded
}
puts "eco: [pad_early_registers sg13g2_dlygate4sd1_1 1.65e-9] early registers padded"
buffer_clock_pins sg13g2_buf_8 0.14e-9

# Electrical first, then with the test controls free so that the scan
# enable and the shift links are covered as well
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
unset_case_analysis $test_controls
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
set_case_analysis 0 $test_controls

# Setup in the functional state only, because with the test controls free
# the reset paths through the synchronizer bypass read about -5.8 ns. The
# repair only sizes. Its own removal of routed buffers (GRT-0228) and
# remove_buffers on its rebuffer chains (GRT-0013) stopped the incremental
# global route, so a chain that its buffering strings stays: in route
# run 15 this stage added 164 rebuffer cells, five of them in series on the
# worst path of the final layout (word_a[8] of the address map to
# stored_lines[227] of the luma cache, -0.567 ns), and took the worst
# slack from -0.922 to -0.822 ns while the total went from -135.8 to
# -167.0 ns.
repair_timing -setup -setup_margin $setup_margin -max_passes 4 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal

# Functional hold first, then the shift paths. With the test controls free
# the false reset paths turn off the repair's guard on setup, so the
# functional paths must already be clean by then.
repair_timing -hold -hold_margin $hold_margin -max_passes 4
unset_case_analysis $test_controls
repair_timing -hold -hold_margin $hold_margin -max_passes 4
set_case_analysis 0 $test_controls

eco_figures repaired

# ---------------------------------------------------------------------------
# Route of the changes
# ---------------------------------------------------------------------------
# A net is routed again when its pins changed, or when one of its cells is
# new, resized or moved. Antenna repair places diodes only, because
# buffering the macro pins that break the rule left their nets open in the
# next detailed route (DRT-0206 on the buffered nets, route run 2), so a
# macro pin that no diode mends stays in the count.
proc route_changes {cells connections} {
    global build
    set block [ord::get_db_block]
    set diodes [macro_diodes macro_diode]
    legalize_repairs $cells
    lassign [diode_figures] targets missing farthest
    puts [format "eco: %d diodes added, %d of %d SRAM pins and gates without one within %.0f um, farthest %.1f um" \
        $diodes $missing $targets $::diode_reach $farthest]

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
    route_touched

    # Antennas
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

    # Filler and checks
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    set violations [drc_count $build/eco/drc.rpt]
    set unrouted [unrouted_count]
    puts "eco: $violations DRC violations, $antenna_nets antenna nets, $unrouted unrouted nets"
    if {$violations != 0 || $unrouted != 0} {
        write_db $build/eco/failed.odb
        error "eco: the route is not clean, see $build/eco/drc.rpt"
    }
}
route_changes $cells $connections

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db $build/eco/eco.odb
extract_corners $build/eco/eco.odb $build/eco/eco.spef
read_corner_parasitics $build/eco/eco.spef
eco_figures after

# ---------------------------------------------------------------------------
# SRAM outputs after the route
# ---------------------------------------------------------------------------
# The route of the changes can take an SRAM output over its limit by
# coupling alone. In a first run of this stage on route run 4's routed
# database, A_DOUT[39] of u_bank_luma0 went from 44.9 to 64.3 fF of wire
# with its own route unchanged. Such pins get their buffer in a second
# round on the extracted layout.
set cells [cell_places]
set connections [net_connections]
remove_fillers
global_route -start_incremental
set buffered [buffer_macro_outputs sg13g2_buf_4 $build/eco/eco.spef]
puts "eco: second round, $buffered SRAM outputs buffered at their pins"
if {$buffered > 0} {
    route_changes $cells $connections
    write_db $build/eco/eco.odb
    extract_corners $build/eco/eco.odb $build/eco/eco.spef
    read_corner_parasitics $build/eco/eco.spef
    eco_figures second
}
