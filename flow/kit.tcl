# ---------------------------------------------------------------------------
# kit.tcl : SG13G2 views, corners and wire models
# ---------------------------------------------------------------------------
package require json

set_thread_count 4

set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set build       [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ardara_mc"}]

set handle [open $design_json]
set design [::json::json2dict [read $handle]]
close $handle
set top    [dict get $design top]
set macros [dict get $design macros]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef   $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef   $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_lefs [lmap macro $macros {string cat $kit/sg13g2_sram/lef/$macro.lef}]

# The flow repairs at both corners. A view or report of one corner is
# written in a session that loads that corner alone (KIT_CORNERS), because
# with both loaded some latencies mix the corners.
set cell_corners  {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
set corners [expr {[info exists ::env(KIT_CORNERS)] ? $::env(KIT_CORNERS) : {slow fast}}]

# Standard-cell timing is read from the installed OpenROAD flow's platform
# (revision 0.1.3), the Liberty that sign-off times with. The kit's 0.1.4
# put the final stage 30 to 114 ps from sign-off on route run 3; with the
# platform's file every compared endpoint fell within 10 ps (Route run 2 at
# sign-off's corners, electrical misses and the ECO stage). Synthesis
# keeps the kit's file.
set cell_lib_dir [expr {[info exists ::env(CELL_LIB_DIR)] ? $::env(CELL_LIB_DIR) : "/opt/orfs/flow/platforms/ihp-sg13g2/lib"}]

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $cell_lib_dir/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    foreach macro $macros {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
    }
}

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_sdfbbp_1 sg13g2_dfrbp_2}

# ---------------------------------------------------------------------------
# Wire models and routing layers
# ---------------------------------------------------------------------------
# Values are the kit's fit for OpenROAD. Metal1 capacitance is a tiny
# positive value because the fit gives a negative one.
proc set_wire_models {} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1E-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
    set_layer_rc -via Via1    -resistance 2.0E-3
    set_layer_rc -via Via2    -resistance 2.0E-3
    set_layer_rc -via Via3    -resistance 2.0E-3
    set_layer_rc -via Via4    -resistance 2.0E-3
    set_layer_rc -via TopVia1 -resistance 0.4E-3
    set_layer_rc -via TopVia2 -resistance 0.22E-3
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.44812E-04
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# ---------------------------------------------------------------------------
# Constraints, read strictly
# ---------------------------------------------------------------------------
# A query that matches nothing is only a warning in OpenSTA. The flow stops
# on it instead, so that no constraint silently falls away.
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [format {
            set found [::strict_%1$s {*}$args]
            if {![llength $found]} { error "%1$s $args matches nothing" }
            return $found
        } $query]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} { error "$sdc: $message" }
}

# ---------------------------------------------------------------------------
# Units by connectivity
# ---------------------------------------------------------------------------
# Synthesis keeps the names of registers only. A unit is its registers, the
# logic cone that only they read, and the group clock gates that serve only
# them.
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

proc unit_members {pattern} {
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

proc cell_area {insts} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# ---------------------------------------------------------------------------
# Fences
# ---------------------------------------------------------------------------
# Repair, tree and hold buffers join no group, so legalization would push
# them out of an exclusive region, away from the nets they serve. Before
# each legal placement every cell whose centre lies inside a fence joins its
# group. A cell that a repair leaves across the core edge, with its centre
# outside, stays out of the group and must then leave the fence (luma fence
# trial: DPL-0036 on two rebuffer cells).
proc adopt_fenced_cells {} {
    set block [ord::get_db_block]
    set adopted 0
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        if {$group eq ""} continue
        set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
            set bbox [$inst getBBox]
            set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
            set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    $group addInst $inst
                    incr adopted
                    break
                }
            }
        }
    }
    return $adopted
}

# A buffer that the tree builder or a repair puts on a macro is legalized to
# the nearest free row, which can lie across the macro row from its loads
# (route run 1: a leaf buffer 250 um north of its four registers, behind
# luma row A, with 2.7 mm of clock wire). Each cell on a macro is moved onto
# the nearest pin that it connects to outside every macro. A cell of a fence
# group is left to legalization, which keeps it inside its fence (channel
# fence trial: a member pulled to a pin south of luma row B was out of the
# legalizer's reach, DPL-0017).
proc pull_off_macros {{halo 0.0}} {
    set block [ord::get_db_block]
    set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
    set blocked {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set inside {{x y} {
        upvar blocked blocked
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
        }
        return 0
    }}
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED UNPLACED}} continue
        if {[$inst getGroup] ne "NULL"} continue
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        if {![apply $inside $x $y]} continue
        set best {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [$other getAvgXY] found px py
                if {!$found || [apply $inside $px $py]} continue
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
            }
        }
        if {$best eq ""} continue
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr moved
    }
    return $moved
}

# ---------------------------------------------------------------------------
# Corner parasitics
# ---------------------------------------------------------------------------
# Sign-off extracts once with the kit's OpenRCX rules and scales every
# capacitance through the SPEF's C_UNIT, up for the slow corner (maximum RC)
# and down for the fast one (minimum RC). Resistance is left as extracted.
# The flow extracts and scales the same way, and its global-route estimates
# take the same scale.
set rcx_rules         $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 fast 0.88 typ 1}

# Extraction drops the router's patches from the database, so it runs in a
# session of its own. It writes NAME.spef and one NAME_CORNER.spef a corner.
proc extract_corners {odb spef} {
    global rcx_rules capacitance_scale corners
    set base [file rootname $spef]
    set handle [open ${base}_extract.tcl w]
    puts $handle "read_db $odb"
    puts $handle "define_process_corner -ext_model_index 0 nominal"
    puts $handle "extract_parasitics -ext_model_file $rcx_rules"
    puts $handle "write_spef $spef"
    close $handle
    exec openroad -no_init -no_splash -threads 4 -exit ${base}_extract.tcl >& ${base}_extract.log
    foreach corner $corners {
        set scale [dict get $capacitance_scale $corner]
        exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > ${base}_$corner.spef
        exec grep -q "^\\*C_UNIT $scale PF\$" ${base}_$corner.spef
    }
}

proc read_corner_parasitics {spef} {
    foreach corner $::corners {
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
}

# Layer models fitted to the extraction of route run 2, by least squares on
# the routed length per layer of the 41,492 nets over 20 um (capacitance in
# pF/um, resistance in kohm/um, 20 ohm a via). The kit's fit in
# set_wire_models puts Metal5, which carries the long nets along the
# channels, at less than half its extracted capacitance and every layer at
# about six times its resistance. With it, global route saw a buf_1 fanout
# driver on 2.1 mm of mostly Metal5 at 277 fF, and extraction at 544 fF.
set extracted_layer_rc {
    Metal2 {0.435E-03 0.125E-03}
    Metal3 {0.441E-03 0.164E-03}
    Metal4 {0.433E-03 0.131E-03}
    Metal5 {0.441E-03 0.189E-03}
}
set extracted_via_resistance 20.0E-03

# Called after set_wire_models, which still serves Metal1 and the
# placement estimates
proc set_corner_wire_models {} {
    global extracted_layer_rc extracted_via_resistance capacitance_scale corners
    foreach corner $corners {
        set scale [dict get $capacitance_scale $corner]
        dict for {layer rc} $extracted_layer_rc {
            lassign $rc resistance capacitance
            set_layer_rc -layer $layer -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        foreach via {Via1 Via2 Via3 Via4} {
            set_layer_rc -via $via -corner $corner -resistance $extracted_via_resistance
        }
    }
}

# Worst and total slack of each loaded corner, setup and hold
proc corner_slacks {} {
    set figures {}
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        lappend figures [format "%s setup %.3f/%.3f hold %.3f/%.3f" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    return [join $figures ", "]
}

# ---------------------------------------------------------------------------
# Legalization after a repair
# ---------------------------------------------------------------------------
# Master and location of every cell, taken before a repair
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $places
}

# Only new and resized cells move. Every cell that the repair left as it
# was is locked around the legalizer, because a thousand upsized cells in
# the channels otherwise pushed 76,791 cells by 8 um on average and
# lengthened the wiring by 16% (global-route trial on route run 2). A buffer
# on a wire that crosses a macro row is first put on its nearest pin outside
# the macros, so the legalizer finds a row close to its wire, and the reach
# is set in microns so that it can leave the macro.
proc legalize_repairs {places} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} continue
        if {[dict get $places $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    pull_off_macros
    adopt_fenced_cells
    detailed_placement -max_displacement {1000 600}
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_connect
}

# ---------------------------------------------------------------------------
# Drivers left over their limits by a reroute
# ---------------------------------------------------------------------------
# The incremental route after a repair can send a net that the repair
# touched far around a congested channel (route run 3: a nand4_1 on a
# 294 um net rerouted over 2,030 um, 460 fF at sign-off). Repair buffers
# along the placement tree, which still looks short, so it leaves such a
# net alone. Every standard cell that drives a slew or capacitance
# violation therefore gets a buffer on its output pin, which legalization
# then puts in the nearest free row.
proc buffer_violating_drivers {cell} {
    # insert_buffer legalizes each new buffer through the detailed placer,
    # which faults (SIGFPE in pointOffMacro) until the placer has read the
    # rows, so check_placement runs first
    check_placement
    tee -variable report -quiet {report_check_types -max_slew -max_capacitance -violators}
    set nets [dict create]
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} { dict set nets $net 1 }
    }

    set buffered 0
    foreach net [dict keys $nets] {
        foreach term [$net getITerms] {
            if {![$term isOutputSignal] || [[[$term getInst] getMaster] isBlock]} continue
            lassign [$term getAvgXY] found x y
            insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name detour_buffer -net_name detour_net \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            incr buffered
            break
        }
    }
    return $buffered
}

# ---------------------------------------------------------------------------
# Route checks
# ---------------------------------------------------------------------------
# Violations in the router's report, one per entry
proc drc_count {report} {
    if {![file exists $report]} { return -1 }
    set handle [open $report]
    set count [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
    close $handle
    return $count
}

# Signal nets with more than one pin and no wire
proc unrouted_count {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr count }
    }
    return $count
}
