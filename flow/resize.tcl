# ---------------------------------------------------------------------------
# resize.tcl : gate sizing on the ECO stage's extracted layout
# ---------------------------------------------------------------------------
source flow/kit.tcl
source flow/diodes.tcl
source flow/ports.tcl

read_db $build/eco/eco.odb
set_wire_models
set_corner_wire_models

set block [ord::get_db_block]
file mkdir $build/resize

# The ECO stage repairs on an estimate for the nets that it changes, since
# they have no route yet. In route run 7 its repair ended at +0.142 ns on
# that estimate and the extraction of the routed changes read -0.241 ns, on
# two enable pins of the chroma tag RAM. The path ends in a nand3_1 that
# drives 0.08 pF of routed wire with 1.21 ns of slew. This stage times the
# extracted layout and only resizes cells (with hold buffers where hold
# needs them, and a buffer at a clock pin over its slew), so that no other
# net gets a new route shape, and routes the nets of the cells that
# changed.
#
# The margins cover the reroute of the changed nets and leave the flow's
# own targets after it: setup +0.087 ns at the slow corner (1% of the core
# period) and hold +0.020 ns at the fast corner, in both modes. In route
# run 10b the repair ended at +0.132 ns of setup and +0.040 ns of hold on
# its estimate, and the route of the changed nets left +0.126 and
# +0.002 ns, so hold lost 38 ps there. The hold margin takes that loss and
# 0.02 ns more on top of the target.
set setup_margin 0.12
set hold_margin  0.08

# ---------------------------------------------------------------------------
# Figures and routing, as in the ECO stage
# ---------------------------------------------------------------------------
# The electrical counts are read after report_check_types, because the
# fanout count alone crashes the timer in a fresh session.
proc resize_figures {label} {
    global build
    tee -file $build/resize/${label}_electrical.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    puts [format "resize: %s, %s, slew %d cap %d fanout %d" $label [corner_slacks] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Detailed routing takes 8 threads unless RESIZE_THREADS names fewer
set route_threads [expr {[info exists ::env(RESIZE_THREADS)] ? $::env(RESIZE_THREADS) : 8}]

# The router can stop with DRT-1231 on a pin whose access a resized
# neighbour changed; the nets that its message names lose their wires too,
# and the route runs again.
proc route_touched {} {
    global build route_log
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set_thread_count $::route_threads
        set route [list detailed_route -output_drc $build/resize/drc.rpt -drc_report_iter_step 10 -verbose 1]
        set failed [catch {tee -variable route_log $route} message]
        set_thread_count 4
        if {!$failed} return
        if {$message ne "DRT-1231" || $attempt == 3} { error "resize: detailed route stopped with $message" }
        set more {}
        foreach word [regexp -all -inline {[^\s(),']+} [join [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $route_log]]] {
            set net [$block findNet $word]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { lappend more $net }
        }
        if {![llength $more]} { error "resize: DRT-1231 names no routed net of this design" }
        puts "resize: DRT-1231, [llength $more] more nets lose their wires"
        foreach net $more { odb::dbWire_destroy [$net getWire] }
    }
}

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------
read_corner_parasitics $build/eco/eco.spef
set ::clock_tree_built 1
read_constraints constraints/ardara_mc_func.sdc
read_corner_parasitics $build/eco/eco.spef
set_dont_use $dont_use
resize_figures before
set test_controls [get_ports {scan_en scan_mode}]

# Clock pins over their slew on the extraction. The ECO stage buffers
# clock pins on its global-route estimate of the nets that it changes. In
# route run 8 it moved stage_data[143] of the luma cache to a leaf net of
# a twin gate, 451 um from the leaf buffer that also drives three more leaf
# buffers, and sign-off read 150.1 ps on its clock pin at the typical
# corner against 150 ps; this extraction reads 0.189 ns at the slow
# corner. The next pins read 0.147 ns at the slow corner and 111 ps at the
# typical corner. A pin over 0.16 ns at the slow corner gets a buffer of
# its own beside it, ahead of the timing repair, which then sees the
# later clock. 0.16 ns is the typical corner's 150 ps scaled by the
# least slow-to-typical ratio on those pins (1.26), less 15%.
set clock_pin_slew 0.16e-9
proc slow_clock_pins {target} {
    sta::worst_slack_cmd max
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[[lindex [$pin vertices] 0] slew rise max] > $target} { lappend pins [get_full_name $pin] }
    }
    return $pins
}
# The driver of a slow pin, when it is a buffer smaller than buf_16, goes up
# one size at a time instead, which adds no stage to the register's clock.
# A buffer beside the pin adds one: in route run 15b the one on
# stored_job[147] of the chroma cache took that register to 2.975 ns, the
# latest of the design, with a register spread of 1.865 ns against 1.8 ns,
# and the timing of this stage read it under 2.89 ns after the buffer went
# in, since the new nets have no route yet. A size that leaves the pin's
# slew no lower is taken back, and the pins still over their slew are
# returned. The sizing runs after every buffer of this stage is in:
# insert_buffer after a resized clock buffer stopped with EST-0104
# (inconsistent parasitics state) on route run 15's ECO database, as it
# did after a dbInst swapMaster, and ran when nothing had been resized
# (scratch sessions).
proc sizable_clock_driver {pin} {
    set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    return [expr {[[[$driver getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}}]
}
proc size_slow_clock_drivers {pins target} {
    set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set left {}
    foreach pin $pins {
        set vertex [lindex [[get_pins $pin] vertices] 0]
        set slew [$vertex slew rise max]
        set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            while {$slew > $target && [dict exists $larger $master]} {
                set size [dict get $larger $master]
                replace_cell [get_cells [$inst getName]] $size
                sta::worst_slack_cmd max
                set sized [[lindex [[get_pins $pin] vertices] 0] slew rise max]
                if {$sized >= $slew} {
                    replace_cell [get_cells [$inst getName]] $master
                    sta::worst_slack_cmd max
                    break
                }
                puts [format "resize: %s to %s, clock pin %s slew %.3f ns" [$inst getName] $size $pin [expr {$sized * 1e9}]]
                set master $size
                set slew $sized
            }
        }
        if {$slew > $target} { lappend left $pin }
    }
    return $left
}
proc buffer_slow_clock_pins {cell pins} {
    foreach pin $pins {
        set term [sta::sta_to_db_pin [get_pins $pin]]
        lassign [[$term getInst] getLocation] x y
        insert_buffer -buffer_cell $cell -net [[$term getNet] getName] -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_slew_buffer -net_name clock_slew_net
        puts "resize: clock pin $pin buffered beside its register"
    }
}

# Weak drivers on long routed wires of late paths. In route run 9 the luma
# error_flag writes ended 0.289 ns late after the ECO stage, through an
# o21ai_1 on 0.063 pF and a nor3_2 on 0.140 pF of routed wire (0.83 and
# 1.24 ns, with 0.97 and 1.38 ns of slew). No larger cell of either kind
# drives faster, so sizing alone cannot mend them. A logic cell whose output
# slew at the slow corner is over long_wire_slew, on a path within the setup
# margin, and whose net spans more than long_wire_span (half perimeter of
# its pins), gets a buf_8 beside it that drives its wire, ahead of the
# sizing repair, which sees the new nets on the global-route estimate. The
# span keeps out short nets: a first try also buffered a nand3_1 with one
# load 106 um away, the legalizer put the buffer 138 um from the cell, and
# that path went from inside the margin to -0.249 ns.
set long_wire_slew 0.50
set long_wire_span 200.0
proc net_span {net} {
    set box [$net getTermBBox]
    return [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
}
proc late_long_wire_drivers {margin slew_limit span_limit} {
    set found {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {[regexp {^sg13g2_(buf|dlygate|slgcp|sdf|dl)} $cell] || [string match RM_* $cell]} continue
            if {[get_property $pin slew_max] <= $slew_limit} continue
            if {[net_span [[sta::sta_to_db_pin $pin] getNet]] > $span_limit} { dict set found [get_full_name $pin] $cell }
        }
    }
    return [dict keys $found]
}
proc buffer_long_wires {cell pins} {
    foreach pin $pins {
        set term [sta::sta_to_db_pin [get_pins $pin]]
        lassign [[$term getInst] getLocation] x y
        insert_buffer -buffer_cell $cell -net [[$term getNet] getName] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name long_wire_buffer -net_name long_wire_net
        puts "resize: $pin drives its wire through a buffer"
    }
}


# Late registers with room after them. In route run 9 the plan register
# ahead_plan[1] of the chroma reader ended 0.078 ns late after the sizing,
# with 7.4 ns of setup slack on the paths that it starts, and no cell of its
# path could be made faster. After the sizing repair, a register whose data
# input is still inside the setup margin, and whose output paths keep more
# than skew_room of setup slack, gets a delay cell of its own ahead of its
# clock pin, as the ECO stage pads early registers, so that it captures
# about 0.2 ns later. The hold repair that follows times the later clock.
#
# Where the data input is still inside the margin behind one delay cell,
# a second goes in ahead of the first, and a third after that, so long as
# the paths that the register starts keep skew_room and its clock stays
# inside late_clock_target with skew_step more. Each is inserted, never
# resized: a cell resized ahead of a later insert_buffer stopped the stage
# with EST-0104 (see the clock drivers above). In route run 16 the luma tag
# registers s1_tag[7] and s1_tag[8] got one cell each here and ended at
# -0.051 and -0.042 ns on the final database, with 7.58 ns on their output
# paths and clock arrivals of 1.85 ns (scratch session on that database,
# with its extraction).
set skew_cell sg13g2_dlygate4sd1_1
set skew_pads 3
set skew_step 0.25e-9
set skew_room 1.0
# The path ends are read to pin names first: a slack query updates the
# timing and frees them, and the next path end then stopped the timer on
# an assertion (route run 15).
proc late_capture_pins {margin room} {
    set ends [lmap path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $margin] {
        get_full_name [$path_end pin]
    }]
    set pins {}
    foreach end $ends {
        set inst [get_cells -of_objects [get_pins $end]]
        if {![string match sg13g2_sdf* [get_property $inst ref_name]]} continue
        set output [get_pins -of_objects $inst -filter "direction == output"]
        if {[get_property $output slack_max] < $room} continue
        lappend pins "[get_full_name $inst]/CLK"
    }
    return $pins
}
proc pad_late_captures {cell pins margin room count step clock_limit} {
    foreach pin $pins {
        set inst [get_full_name [get_cells -of_objects [get_pins $pin]]]
        for {set pads 0} {$pads < $count} {incr pads} {
            sta::worst_slack_cmd max
            if {$pads > 0 && ([get_property [get_pins $inst/D] slack_max] >= $margin
                    || [get_property [get_pins $inst/Q] slack_max] < $room
                    || [slow_clock_arrival [get_pins $pin]] + $step > $clock_limit)} break
            set term [sta::sta_to_db_pin [get_pins $pin]]
            lassign [[$term getInst] getLocation] x y
            insert_buffer -buffer_cell $cell -net [[$term getNet] getName] -load_pins [list $pin] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_skew_pad -net_name clock_skew_net
        }
        sta::worst_slack_cmd max
        puts [format "resize: clock pin %s padded for setup by %d delay cells, data slack %.3f ns, clock %.3f ns" $pin $pads \
            [get_property [get_pins $inst/D] slack_max] [expr {[slow_clock_arrival [get_pins $pin]] * 1e9}]]
    }
}

# Port registers. Sign-off holds each register on a port path within
# 0.5 ns of its clock's mean register arrival at every corner, the register
# counted at the midway of its early and late arrivals and the mean being
# the one that the SDC's mean_clock_arrival gives. Sign-off run 9 read
# u_cmd_in.ready_q 0.578 ns before the core_clk mean at the slow corner,
# and this flow's own timing of that final database gives the same figure.
# Route run 10b passed with u_list_builder.u_stores.store_luma_base64[322]
# 0.490 ns after the mean, and a clean rebuild of the same inputs left
# store_luma_base64[231] 0.506 ns after it, so the flow holds every port
# register within port_target on either side after the route.
#
# A port register more than port_window before the mean at any corner gets
# a delay cell ahead of its clock pin, the next longer one where the first
# leaves it outside. One more than port_window after the mean gets the
# buffers between it and its group gate sized up, as for the insertion
# limit below, and where that is not enough it moves up its branch to a
# buffered net with room under the fanout limit, as in the ECO stage. In
# route run 10b the padded ready_q read 0.301 ns early on this estimate
# and 0.278 ns on the final database, and store_luma_base64[322], whose
# clock nets were not routed again, kept its 0.490 ns within 1 ps. The
# window keeps 0.05 ns of the 0.45, twice the change seen, for the route
# of the changed clock nets.
set port_target 0.45e-9
set port_window 0.40e-9
set early_port_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set fanout_limit 8
# Early and late port registers outside the window, as two lists
proc ports_outside {window means} {
    sta::worst_slack_cmd max
    set early {}
    set late {}
    foreach pin [port_register_clock_pins] {
        set before [early_by $means $pin]
        set after [late_by $means $pin]
        if {$before > $window} {
            lappend early $pin
            puts [format "resize: port register %s %.3f ns before its clock's mean" [get_full_name $pin] [expr {$before * 1e9}]]
        } elseif {$after > $window} {
            lappend late $pin
            puts [format "resize: port register %s %.3f ns after its clock's mean" [get_full_name $pin] [expr {$after * 1e9}]]
        }
    }
    return [list $early $late]
}
proc pad_early_ports {cells pins window means} {
    foreach pin $pins {
        set name [get_full_name $pin]
        set term [sta::sta_to_db_pin $pin]
        lassign [[$term getInst] getLocation] x y
        insert_buffer -buffer_cell [lindex $cells 0] -net [[$term getNet] getName] -load_pins [list $name] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name early_port_pad -net_name early_port_net
        set driver [[$term getNet] getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [lindex $cells 0]} {
            error "resize: no delay cell drives $name after insert_buffer"
        }
        set pad [[$driver getInst] getName]
        foreach cell $cells {
            if {$cell ne [lindex $cells 0]} { replace_cell [get_cells $pad] $cell }
            sta::worst_slack_cmd max
            set early [early_by $means $pin]
            if {$early <= $window} break
        }
        puts [format "resize: port register %s padded by %s %s, now %.3f ns before the mean" $name $cell $pad [expr {$early * 1e9}]]
        if {$early > $window} { puts "resize: port register $name stays outside the window" }
    }
}

# A late port register that sizing leaves outside the window moves up its
# branch, one buffer at a time, to the first buffered net above it with
# room under the fanout limit whose driver's output leaves the wire to the
# register inside the window. The wire allowance, 0.02 ns and 0.1 ns a
# millimetre, is that of the ECO stage. It never passes or hangs on a
# clock gate, so its enable stays the same. Both nets are routed again.
set rewired {}
proc raise_port_register {pin window means} {
    global fanout_limit rewired
    set name [get_full_name $pin]
    set term [sta::sta_to_db_pin $pin]
    set own [$term getNet]
    lassign [[$term getInst] getLocation] rx ry
    set net $own
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set above [[[$driver getInst] findITerm A] getNet]
        set above_driver [$above getFirstOutput]
        if {$above_driver eq "NULL" || ![string match sg13g2_buf_* [[[$above_driver getInst] getMaster] getName]]} break
        set net $above
        if {[llength [$above getITerms]] - 1 >= $fanout_limit} continue
        set source [$above_driver getInst]
        lassign [$source getLocation] bx by
        set distance [ord::dbu_to_microns [expr {abs($bx - $rx) + abs($by - $ry)}]]
        set offset [late_by $means [get_pins [$source getName]/X]]
        if {$offset + 0.02e-9 + $distance * 0.1e-12 > $window} continue
        $term disconnect
        $term connect $above
        dict set rewired [$own getName] $own
        dict set rewired [$above getName] $above
        puts [format "resize: port register %s moved up to %s, whose driver is %.3f ns after the mean, %.0f um away" \
            $name [$above getName] [expr {$offset * 1e9}] $distance]
        return 1
    }
    puts "resize: port register $name has no net above it within the window"
    return 0
}
proc quicken_late_ports {pins window means} {
    foreach pin $pins {
        speed_up_clock_paths [list $pin] $window [list late_by $means] "after the mean by"
        sta::worst_slack_cmd max
        if {[late_by $means $pin] > $window} { raise_port_register $pin $window $means }
    }
}

set means [clock_means]
lassign [ports_outside $port_window $means] early_ports late_ports
set changed_ports [lmap pin [concat $early_ports $late_ports] {get_full_name $pin}]
puts "resize: [llength $early_ports] port registers more than [expr {$port_window * 1e9}] ns before their clock's mean,\
    [llength $late_ports] more than that after it"

# Registers over the insertion limit. The specification holds every core
# register's clock arrival to 3.0 ns at the slow corner with derate. In
# route run 10a one register, u_ref_cache.u_luma.stage_data[19], came in at
# 3.081 ns, all others under 2.90 ns: its leaf buffer, a buf_4 at the end
# of 0.29 pF of leaf wire, drives 0.147 pF through 0.392 ns with 0.248 ns
# of slew, and the ECO stage's buf_8 beside the clock pin adds 0.181 ns.
# Each buffer between such a register and its group gate goes one size up,
# from the register upwards, until the register is inside late_clock_target.
# A size that makes the register later is taken back: on that register a
# buf_16 beside the clock pin loaded the weak leaf buffer and added 11 ps.
# The flow's target is 2.95 ns after the route, and the registers are
# sized to 2.89 ns on the estimate: in route run 12 a register sized to
# 2.921 ns came out at 2.976 ns after the reroute of its resized nets.
set late_clock_limit  2.95e-9
set late_clock_target 2.89e-9
proc slow_clock_arrival {pin} {
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        lassign $key clock corner edge
        if {$corner eq "slow" && $edge eq "rise"} { return $time }
    }
    return 0.0
}
proc late_clock_pins {limit} {
    sta::worst_slack_cmd max
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        set cell [[[$pin instance] cell] name]
        if {$cell eq "sg13g2_slgcp_1" || [string match RM_* $cell]} continue
        set time [slow_clock_arrival $pin]
        if {$time > $limit} {
            lappend pins $pin
            puts [format "resize: register clock pin %s at %.3f ns at the slow corner" [get_full_name $pin] [expr {$time * 1e9}]]
        }
    }
    return $pins
}
# The measure is a command that takes the pin and gives its time
proc speed_up_clock_paths {pins limit measure label} {
    set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    foreach pin $pins {
        set name [get_full_name $pin]
        set net [[sta::sta_to_db_pin $pin] getNet]
        # The arrivals are stale after the parasitics are read again
        sta::worst_slack_cmd max
        set time [{*}$measure $pin]
        puts [format "resize: %s %s %.3f ns before sizing" $name $label [expr {$time * 1e9}]]
        while {$time > $limit} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $master]} break
            while {$time > $limit && [dict exists $larger $master]} {
                set size [dict get $larger $master]
                replace_cell [get_cells [$inst getName]] $size
                sta::worst_slack_cmd max
                set sized [{*}$measure $pin]
                if {$sized >= $time} {
                    replace_cell [get_cells [$inst getName]] $master
                    sta::worst_slack_cmd max
                    puts [format "resize: %s kept at %s, %s later at %s" [$inst getName] $master $name $size]
                    break
                }
                set master $size
                set time $sized
                puts [format "resize: %s to %s, %s %s %.3f ns" [$inst getName] $master $name $label [expr {$time * 1e9}]]
            }
            set net [[$inst findITerm A] getNet]
        }
        if {$time > $limit} { puts "resize: $name stays over [expr {$limit * 1e9}] ns" }
    }
}

# Two leaf stages. In route run 12b stage_data[42] of the luma cache read
# 2.988 ns before sizing, 2.921 ns with its leaf buffer at buf_16, and
# 2.961 ns after the route, 0.09 ns after the registers beside it under
# the same group gate. Its clock passes a buffer of the tree stage's split
# of long leaf nets (clock_leaf_47, 0.128 ns) and then, 333 um south, the
# ECO stage's buf_8 beside its clock pin (0.159 ns), where theirs pass only
# the second. Both stages serve one long wire, and the trunk above the
# group gate is buf_16 throughout, so sizing can gain nothing more.
#
# A register still over the target whose clock-pin buffer hangs on such a
# split buffer has that buffer's input moved to the net above the split
# buffer, where the net has room under the fanout limit and no port
# register below it, and where the driver's arrival, the wire allowance of
# the port registers and the buffer's present delay make the register
# earlier. The timing sees the new connection only after the route, so
# the move is judged by that sum, as for the port registers. On route run
# 12's ECO database (route run 12c) stage_data[42] read about 2.808 ns on
# that sum, and the latest register after the route was stage_data[26] at
# 2.927 ns.
proc below_port_register {net port_insts} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[dict exists $port_insts [$inst getName]]} { return 1 }
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend queue [[$inst findITerm X] getNet] }
        }
    }
    return 0
}
proc bypass_leaf_split {pin limit port_insts} {
    global fanout_limit rewired
    set name [get_full_name $pin]
    sta::worst_slack_cmd max
    set time [slow_clock_arrival $pin]
    if {$time <= $limit} return
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} return
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set leaf [$input getNet]
    set split [$leaf getFirstOutput]
    if {$split eq "NULL" || ![string match clock_leaf_* [[$split getInst] getName]]} return
    set above [[[$split getInst] findITerm A] getNet]
    set source [$above getFirstOutput]
    if {$source eq "NULL" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} return
    if {[llength [$above getITerms]] - 1 >= $fanout_limit || [below_port_register $above $port_insts]} {
        puts "resize: $name keeps its leaf split, no room above [[$split getInst] getName]"
        return
    }
    set delay [expr {$time - [slow_clock_arrival [get_pins [$buffer getName]/A]]}]
    lassign [$buffer getLocation] rx ry
    lassign [[$source getInst] getLocation] bx by
    set distance [ord::dbu_to_microns [expr {abs($bx - $rx) + abs($by - $ry)}]]
    set estimate [expr {[slow_clock_arrival [get_pins [[$source getInst] getName]/X]] + 0.02e-9 + $distance * 0.1e-12 + $delay}]
    if {$estimate >= $time} {
        puts [format "resize: %s keeps its leaf split, %.3f ns above it" $name [expr {$estimate * 1e9}]]
        return
    }
    $input disconnect
    $input connect $above
    dict set rewired [$leaf getName] $leaf
    dict set rewired [$above getName] $above
    puts [format "resize: %s of %s moved above %s to %s, %.0f um from its driver, about %.3f ns" [$buffer getName] $name \
        [[$split getInst] getName] [$above getName] $distance [expr {$estimate * 1e9}]]
}
proc bypass_leaf_splits {pins limit} {
    set port_insts {}
    foreach pin [port_register_clock_pins] { dict set port_insts [[[sta::sta_to_db_pin $pin] getInst] getName] 1 }
    foreach pin $pins { bypass_leaf_split $pin $limit $port_insts }
}

set late_clocks [late_clock_pins $late_clock_target]
puts [format "resize: %d register clock pins over %.3f ns at the slow corner" [llength $late_clocks] [expr {$late_clock_target * 1e9}]]

set slow_pins [slow_clock_pins $clock_pin_slew]
puts "resize: [llength $slow_pins] clock pins over [expr {$clock_pin_slew * 1e9}] ns at the slow corner"

set long_drivers [late_long_wire_drivers $setup_margin $long_wire_slew $long_wire_span]
puts "resize: [llength $long_drivers] logic cells on late paths over $long_wire_slew ns of output slew and $long_wire_span um of net span"

# Slew and capacitance violations on the extraction. In route run 11 a scan
# flop (sdfrbpq_1) drove 0.628 ns of slew through a long wire into A_DIN[42]
# of a chroma bank, whose pin allows 0.595 ns, and no stage before this one
# mended it. The driver of each such net gets a buf_8 on its output.
tee -variable electrical_report -quiet {report_check_types -max_slew -max_capacitance -violators}
set electrical_violations [regexp -all -line {\(VIOLATED\)} $electrical_report]
puts "resize: $electrical_violations slew and capacitance violations on the extraction"

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin || [llength $slow_pins] || [llength $long_drivers]
        || $electrical_violations
        || [llength $early_ports] || [llength $late_ports] || [llength $late_clocks]} {
    set places [cell_places]
    remove_fillers
    global_route -start_incremental
    # Hold buffers get a global-route estimate, every other net keeps its
    # extraction
    estimate_parasitics -global_routing
    read_corner_parasitics $build/eco/eco.spef
    # check_placement reads the rows for insert_buffer's legalizer, once
    # before any buffer goes in
    check_placement
    # The drivers of violations go first, because their buffering runs
    # check_placement, which fails on the unlegalized buffers of the
    # steps below.
    if {$electrical_violations} {
        puts "resize: [buffer_violating_drivers sg13g2_buf_8] drivers of slew and capacitance violations buffered"
    }
    set sized_pins [lmap pin $slow_pins {if {[sizable_clock_driver $pin]} { set pin } else continue}]
    set buffered_pins [lmap pin $slow_pins {if {[sizable_clock_driver $pin]} continue else { set pin }}]
    if {[llength $buffered_pins]} { buffer_slow_clock_pins sg13g2_buf_8 $buffered_pins }
    if {[llength $long_drivers]} { buffer_long_wires sg13g2_buf_8 $long_drivers }
    if {[llength $early_ports]} { pad_early_ports $early_port_cells $early_ports $port_window $means }
    if {[llength $late_clocks]} {
        speed_up_clock_paths $late_clocks $late_clock_target slow_clock_arrival "at"
        bypass_leaf_splits $late_clocks $late_clock_target
    }
    if {[llength $late_ports]} { quicken_late_ports $late_ports $port_window $means }

    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -max_passes 4 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
    }
    set late_pins [late_capture_pins $setup_margin $skew_room]
    if {[llength $late_pins]} { pad_late_captures $skew_cell $late_pins $setup_margin $skew_room $skew_pads $skew_step $late_clock_target }
    # Functional hold first, then the shift paths, as in the ECO stage
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -max_passes 4
        unset_case_analysis $test_controls
        repair_timing -hold -hold_margin $hold_margin -max_passes 4
        set_case_analysis 0 $test_controls
    }
    if {[llength $sized_pins]} {
        set left [size_slow_clock_drivers $sized_pins $clock_pin_slew]
        puts "resize: [llength $sized_pins] slow clock pins, [llength $left] over their slew after sizing their drivers"
    }
    resize_figures repaired
    set diodes [macro_diodes macro_diode]
    legalize_repairs $places
    lassign [diode_figures] targets missing farthest
    puts [format "resize: %d diodes added, %d of %d SRAM pins and gates without one within %.0f um, farthest %.1f um" \
        $diodes $missing $targets $diode_reach $farthest]

    # The nets of every cell that is new, resized or moved lose their wires,
    # and so do the clock nets that a port register left or joined
    set touched $rewired
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        incr changed
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    puts "resize: $changed cells added, resized or moved, [dict size $touched] nets to route again"
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $build/resize/congestion.rpt
    route_touched

    set antenna_nets [check_antennas -report_file $build/resize/antenna.rpt]
    if {$antenna_nets > 0} {
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
        global_connect
        check_placement -verbose
        route_touched
        set antenna_nets [check_antennas -report_file $build/resize/antenna.rpt]
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    set violations [drc_count $build/resize/drc.rpt]
    set unrouted [unrouted_count]
    puts "resize: $violations DRC violations, $antenna_nets antenna nets, $unrouted unrouted nets"
    if {$violations != 0 || $unrouted != 0 || $antenna_nets != 0} {
        write_db $build/resize/failed.odb
        error "resize: the route is not clean, see $build/resize/drc.rpt"
    }
} else {
    puts "resize: nothing to repair"
}

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db $build/resize/resize.odb
extract_corners $build/resize/resize.odb $build/resize/resize.spef
read_corner_parasitics $build/resize/resize.spef
resize_figures after
puts [format "resize: %d register clock pins over %.3f ns at the slow corner after the route" [llength [late_clock_pins $late_clock_limit]] [expr {$late_clock_limit * 1e9}]]
set means [clock_means]
foreach name $changed_ports {
    set before [early_by $means [get_pins $name]]
    set side [expr {$before > 0 ? "before" : "after"}]
    set offset [expr {$before > 0 ? $before : [late_by $means [get_pins $name]]}]
    puts [format "resize: port register %s %.3f ns %s its clock's mean after the route" $name [expr {$offset * 1e9}] $side]
}
lassign [ports_outside $port_target $means] early_ports late_ports
puts "resize: [llength $early_ports] port registers more than [expr {$port_target * 1e9}] ns before their clock's mean\
    and [llength $late_ports] after it after the route"
lassign [worst_port_offset $means] pin offset clock corner
puts [format "resize: worst port register %s %.3f ns %s the %s mean at the %s corner after the route" $pin [expr {abs($offset) * 1e9}] \
    [expr {$offset < 0 ? "before" : "after"}] $clock $corner]
puts "resize: [llength [slow_clock_pins $clock_pin_slew]] clock pins over [expr {$clock_pin_slew * 1e9}] ns at the slow corner after the route"
