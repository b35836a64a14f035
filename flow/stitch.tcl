# ---------------------------------------------------------------------------
# stitch.tcl : scan chains stitched by placement
# ---------------------------------------------------------------------------
source flow/kit.tcl

read_db $build/place/place.odb
set_wire_models
read_constraints constraints/ardara_mc_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build/stitch
set_dont_use $dont_use

# The placed design may already carry a violation or two, and the stitched
# one must not add to them. The case analysis on scan_en and scan_mode is
# lifted for the count, as it is for the repair. The counts crash OpenSTA
# unless a check report has run first.
proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
}

set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
estimate_parasitics -placement
tee -file $build/stitch/electrical_placed.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set placed_electrical [electrical_violations]
set_case_analysis 0 $test_controls

# ---------------------------------------------------------------------------
# Scan flops by clock domain
# ---------------------------------------------------------------------------
# The domain is the clock that reaches the flop's clock pin through the unit
# and group gates. The domains fill the chains in this order, so chains 0 to
# 9 shift core_clk, chain 10 starts in core_clk and ends in axi_clk, and
# chain 11 shifts axi_clk, as the port budgets of both modes assume.
set domains {core_clk axi_clk}
set chain_count 12

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}

set domain_of {}
foreach clock $domains {
    foreach cell [all_registers -clock $clock -cells] {
        if {![string match sg13g2_sdf* [get_property $cell ref_name]]} continue
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $domain_of $inst]} {
            error "stitch: [$inst getName] is clocked by [dict get $domain_of $inst] and $clock"
        }
        dict set domain_of $inst $clock
    }
}
if {[dict size $domain_of] != $scan_flops} {
    error "stitch: [dict size $domain_of] of $scan_flops scan flops have a chain clock"
}

# ---------------------------------------------------------------------------
# Synchronizer pairs
# ---------------------------------------------------------------------------
# The crossings check allows a first stage to feed only the next flop, so
# each first stage is kept in its chain directly ahead of its own second
# stage, and the pair is placed and ordered as one unit.
proc flop_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$term getInst] getMaster] getName]]} {
            lappend loads [$term getInst]
        }
    }
    return $loads
}

set second_stage {}
dict for {inst clock} $domain_of {
    if {![string match *stage1_reg [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    set loads [expr {$net eq "NULL" ? {} : [flop_loads $net]}]
    if {[llength $loads] != 1} {
        error "stitch: synchronizer [$inst getName] feeds [llength $loads] flops"
    }
    set next [lindex $loads 0]
    if {[dict get $domain_of $next] ne $clock} {
        error "stitch: [$inst getName] and [$next getName] are in different domains"
    }
    dict set second_stage $inst $next
}
set paired [dict values $second_stage]

# ---------------------------------------------------------------------------
# Placement units
# ---------------------------------------------------------------------------
# A unit is {x y flops} with the location in microns.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {0.5 * ([$box xMin] + [$box xMax])}] [expr {0.5 * ([$box yMin] + [$box yMax])}]]
}

set domain_units {}
dict for {inst clock} $domain_of {
    if {$inst in $paired} continue
    lassign [centre $inst] x y
    set flops [list $inst]
    if {[dict exists $second_stage $inst]} {
        set next [dict get $second_stage $inst]
        lassign [centre $next] next_x next_y
        set x [expr {0.5 * ($x + $next_x)}]
        set y [expr {0.5 * ($y + $next_y)}]
        lappend flops $next
    }
    dict lappend domain_units $clock [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $flops]
}

# ---------------------------------------------------------------------------
# Regions by recursive bisection
# ---------------------------------------------------------------------------
# Each cut runs across the longer side of the set and leaves on each side
# exactly the flops of its chains, so that every chain gets a compact region
# and the lengths of one domain differ by at most one flop.
proc bounds {units} {
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc bisect {units lengths} {
    if {[llength $lengths] == 1} { return [list $units] }
    set half [expr {[llength $lengths] / 2}]
    set lower_lengths [lrange $lengths 0 [expr {$half - 1}]]
    set upper_lengths [lrange $lengths $half end]
    set wanted [tcl::mathop::+ {*}$lower_lengths]

    lassign [bounds $units] x_min y_min x_max y_max
    set axis [expr {($x_max - $x_min) >= ($y_max - $y_min) ? 0 : 1}]

    # A pair that would overfill the lower side moves to the upper side.
    set lower {}
    set upper {}
    set taken 0
    foreach unit [lsort -real -index $axis $units] {
        set size [llength [lindex $unit 2]]
        if {$taken + $size <= $wanted} {
            lappend lower $unit
            incr taken $size
        } else {
            lappend upper $unit
        }
    }
    if {$taken != $wanted} { error "stitch: a cut found $taken of $wanted flops" }
    return [concat [bisect $lower $lower_lengths] [bisect $upper $upper_lengths]]
}

# ---------------------------------------------------------------------------
# Order within a region
# ---------------------------------------------------------------------------
# Serpentine over an even number of north-south columns, so that a chain
# starts and ends on the south side of its region, towards the test pins.
# Every even column count up to twice the estimate sqrt(N W / 3 H) is tried
# and the shortest kept, and a windowed 2-opt then takes out the crossings
# that the column edges leave. Lengths are Manhattan, between unit centres.
proc serpentine {units columns} {
    lassign [bounds $units] x_min y_min x_max y_max
    set pitch [expr {max($x_max - $x_min, 1.0) / $columns}]
    set keyed {}
    foreach unit $units {
        set column [expr {min($columns - 1, int(([lindex $unit 0] - $x_min) / $pitch))}]
        set y [lindex $unit 1]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $unit]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc path_length {units} {
    set total 0.0
    foreach from [lrange $units 0 end-1] to [lrange $units 1 end] {
        set total [expr {$total + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $total
}

# Reversing units i to j swaps the links (i-1, i) and (j, j+1) for (i-1, j)
# and (i, j+1). The two ends of the chain stay where they are.
proc untangle {units {window 60} {passes 4}} {
    set count [llength $units]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set improved 0
        for {set i 1} {$i < $count - 2} {incr i} {
            lassign [lindex $units $i-1] ax ay
            lassign [lindex $units $i] bx by
            set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
            set last [expr {min($count - 2, $i + $window)}]
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                lassign [lindex $units $j] cx cy
                lassign [lindex $units $j+1] dx dy
                set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy) - abs($ax - $cx) - abs($ay - $cy) \
                    - abs($bx - $dx) - abs($by - $dy)}]
                if {$gain > 1e-6} {
                    set units [lreplace $units $i $j {*}[lreverse [lrange $units $i $j]]]
                    lassign [lindex $units $i] bx by
                    set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return $units
}

proc order_region {units} {
    lassign [bounds $units] x_min y_min x_max y_max
    set width  [expr {max($x_max - $x_min, 1.0)}]
    set height [expr {max($y_max - $y_min, 1.0)}]
    set estimate [expr {sqrt([llength $units] * $width / (3.0 * $height))}]
    set best ""
    for {set columns 2} {$columns <= max(2, 2 * $estimate)} {incr columns 2} {
        set order [serpentine $units $columns]
        set length [path_length $order]
        if {$best eq "" || $length < $best_length} {
            set best $order
            set best_length $length
        }
    }
    return [untangle $best]
}

proc chain_lengths {count chains} {
    set base  [expr {$count / $chains}]
    set extra [expr {$count % $chains}]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend lengths [expr {$base + ($chain < $extra)}]
    }
    return $lengths
}

# ---------------------------------------------------------------------------
# Chain segments
# ---------------------------------------------------------------------------
# Every chain holds the total divided by twelve, give or take one flop. The
# domains fill the chains in turn, so a domain that runs out part way through
# a chain hands the rest of it to the next domain, and only that chain
# crosses, once.
set targets [chain_lengths $scan_flops $chain_count]
set segments {}
set chain 0
set room [lindex $targets 0]
foreach clock $domains {
    set left [tcl::mathop::+ {*}[lmap unit [dict get $domain_units $clock] {llength [lindex $unit 2]}]]
    while {$left > 0} {
        set size [expr {min($left, $room)}]
        dict lappend segments $clock [list $chain $size]
        incr left -$size
        incr room -$size
        if {$room == 0 && $chain < $chain_count - 1} {
            incr chain
            set room [lindex $targets $chain]
        }
    }
}

set chain_clocks {}
dict for {clock domain_segments} $segments {
    foreach segment $domain_segments { dict lappend chain_clocks [lindex $segment 0] $clock }
}

proc centroid {units} {
    set count [llength $units]
    set x [expr {[tcl::mathop::+ {*}[lmap unit $units {lindex $unit 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap unit $units {lindex $unit 1}]] / $count}]
    return [list $x $y]
}

# The units nearest to a point, exactly size flops, and the units left over
proc take_nearest {units size anchor} {
    lassign $anchor x y
    set keyed [lmap unit $units {list [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}] $unit}]
    set taken {}
    set rest {}
    set count 0
    foreach entry [lsort -real -index 0 $keyed] {
        set unit [lindex $entry 1]
        set flops [llength [lindex $unit 2]]
        if {$count + $flops <= $size} {
            lappend taken $unit
            incr count $flops
        } else {
            lappend rest $unit
        }
    }
    if {$count != $size} { error "stitch: found $count of $size flops near $anchor" }
    return [list $taken $rest]
}

# The part of a crossing chain in one domain is cut next to the other
# domain's part, so that the crossing link is short, and the rest of the
# domain is divided by bisection.
set chain_parts {}
foreach clock $domains {
    set units [dict get $domain_units $clock]
    set whole {}
    foreach segment [dict get $segments $clock] {
        lassign $segment chain size
        set clocks [dict get $chain_clocks $chain]
        if {[llength $clocks] == 1} {
            lappend whole $segment
            continue
        }
        set other [lindex $clocks [expr {[lindex $clocks 0] eq $clock}]]
        if {[dict exists $chain_parts $chain $other]} {
            set anchor [centroid [dict get $chain_parts $chain $other]]
        } else {
            set anchor [centroid [dict get $domain_units $other]]
        }
        lassign [take_nearest $units $size $anchor] taken units
        dict set chain_parts $chain $clock $taken
    }
    set regions [bisect $units [lmap segment $whole {lindex $segment 1}]]
    foreach segment $whole region $regions {
        dict set chain_parts [lindex $segment 0] $clock $region
    }
}

# A part that follows a crossing starts at its end nearer the last flop of
# the part before. It must not start on a synchronizer pair, because the
# first stage would then sample the lockup latch as a second foreign signal.
proc unit_distance {from to} {
    return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

set chain_flops {}
set chain_split {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops {}
    foreach clock [dict get $chain_clocks $chain] {
        set order [order_region [dict get $chain_parts $chain $clock]]
        if {[llength $flops]} {
            if {[unit_distance $last_unit [lindex $order end]] < [unit_distance $last_unit [lindex $order 0]]} {
                set order [lreverse $order]
            }
            set single [lsearch -exact [lmap unit $order {llength [lindex $unit 2]}] 1]
            if {$single < 0} { error "stitch: chain $chain has no single flop to follow its lockup latch" }
            set order [concat [lrange $order $single $single] [lreplace $order $single $single]]
            dict set chain_split $chain [llength $flops]
        }
        foreach unit $order { lappend flops {*}[lindex $unit 2] }
        set last_unit [lindex $order end]
    }
    dict set chain_flops $chain $flops
}

foreach chain [dict keys $chain_flops] {
    if {[string match *stage1_reg [[lindex [dict get $chain_flops $chain] end] getName]]} {
        error "stitch: chain $chain ends on a synchronizer first stage"
    }
}

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
# scan_replace left the flops' SCE open, and the placement repair buffered
# scan_en from its input buffer to the gates. The flops join the net behind
# the input buffer, and the repair below builds their tree.
set enable_port [$block findNet scan_en]
set port_loads [$enable_port getITerms]
set input_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || ![string match sg13g2_buf_* [[$input_buffer getMaster] getName]]} {
    error "stitch: scan_en does not drive exactly one input buffer"
}
set enable_root [[$input_buffer findITerm X] getNet]

dict for {inst clock} $domain_of {
    set pin [$inst findITerm SCE]
    if {[$pin getNet] ne "NULL"} {
        error "stitch: [$inst getName]/SCE is already connected"
    }
    $pin connect $enable_root
}

# ---------------------------------------------------------------------------
# Chain links
# ---------------------------------------------------------------------------
# A link is taken straight from Q when the next scan input is close. A long
# link gets a buffer beside its flop, so that the functional net carries one
# pin and no long wire. Where Q already has the Liberty fanout limit of 8,
# one more load would make the repair split the net behind a buffer of its
# own choosing, which once put a luma_align output 0.67 ns late. The link
# buffer then also takes the functional load with the most setup slack.
set fanout_limit 8
set long_link    [expr {50 * $dbu}]
set core_box     [$block getCoreArea]

proc add_buffer {master name input output location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# New buffers go at their flop, or just inside the core at their pin, and
# the legalizer takes them from there.
proc pin_site {bterm} {
    set box [$bterm getBBox]
    set core $::core_box
    set x [expr {max([$core xMin], min([$core xMax], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]
    return [list $x $y]
}

# The lockup latch is transparent while the launching domain's clock is low.
# It takes the last bit of that domain on the falling edge and holds it
# through the next rising edge of both shift clocks, which gives the
# crossing half a cycle of hold margin against the skew between the trees.
# It is placed at the receiving flop, so that a long link is driven by the
# link buffer and the latch drives only a short wire.
proc add_lockup {chain flop input location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] "scan_lockup_$chain"]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "scan_lockup_tie_$chain"]
    set release [odb::dbNet_create $block "scan_lockup_${chain}_release"]
    set output [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$tie findITerm L_HI] connect $release
    [$inst findITerm RESET_B] connect $release
    [$inst findITerm D] connect $input
    [$inst findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
    [$inst findITerm Q] connect $output
    foreach cell [list $inst $tie] {
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
    }
    return $output
}

proc net_fanout {net} {
    return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

set removed_ties  0
set link_buffers  0
set shared        0
foreach chain [lsort -integer [dict keys $chain_flops]] {
    set flops [dict get $chain_flops $chain]

    # Input side
    set input_term [$block findBTerm "scan_in\[$chain\]"]
    set input_net [$input_term getNet]
    if {[llength [$input_net getITerms]]} {
        error "stitch: scan_in\[$chain\] already has a load"
    }
    set link [odb::dbNet_create $block "scan_link_${chain}_0"]
    add_buffer sg13g2_buf_2 "scan_in_buffer_$chain" $input_net $link [pin_site $input_term]

    # Output side: the RTL tied scan_out low, and that tie cell goes.
    set output_term [$block findBTerm "scan_out\[$chain\]"]
    set output_net [$output_term getNet]
    set ties [lmap term [$output_net getITerms] {$term getInst}]
    if {[llength $ties] != 1 || ![string match sg13g2_tie* [[[lindex $ties 0] getMaster] getName]]} {
        error "stitch: scan_out\[$chain\] is not driven by one tie cell"
    }
    odb::dbInst_destroy [lindex $ties 0]
    incr removed_ties

    # Flop to flop, and the last flop to scan_out
    set position 0
    foreach inst $flops next [concat [lrange $flops 1 end] [list ""]] {
        set pin [$inst findITerm SCD]
        if {[$pin getNet] ne "NULL"} {
            error "stitch: [$inst getName]/SCD is already connected"
        }
        $pin connect $link
        incr position

        set location [$inst getLocation]
        set name "scan_link_${chain}_$position"
        set q_net [[$inst findITerm Q] getNet]
        if {$q_net eq "NULL"} {
            set q_net [odb::dbNet_create $block "${name}_q"]
            [$inst findITerm Q] connect $q_net
        }
        if {$next eq ""} {
            add_buffer sg13g2_buf_2 "scan_out_buffer_$chain" $q_net $output_net $location
            break
        }

        lassign [centre $inst] from_x from_y
        lassign [centre $next] to_x to_y
        set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
        set crossing [expr {[dict exists $chain_split $chain] && $position == [dict get $chain_split $chain]}]
        if {[dict exists $second_stage $inst]} {
            # A first stage feeds its second stage directly.
            set link $q_net
        } elseif {[net_fanout $q_net] >= $fanout_limit} {
            set spare ""
            foreach term [$q_net getITerms] {
                if {![$term isInputSignal]} continue
                set slack [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slack_max]
                if {![string is double -strict $slack]} { set slack 1e30 }
                if {$spare eq "" || $slack > $spare_slack} {
                    set spare $term
                    set spare_slack $slack
                }
            }
            set link [odb::dbNet_create $block $name]
            add_buffer sg13g2_buf_1 "${name}_buffer" $q_net $link $location
            $spare disconnect
            $spare connect $link
            incr shared
        } elseif {$distance > $long_link} {
            set link [odb::dbNet_create $block $name]
            add_buffer sg13g2_buf_1 "${name}_buffer" $q_net $link $location
            incr link_buffers
        } else {
            set link $q_net
        }
        if {$crossing} {
            set link [add_lockup $chain $inst $link [$next getLocation]]
        }
    }
}
puts "stitch: $link_buffers long links buffered, $shared links share a buffer with a functional load"

# ---------------------------------------------------------------------------
# Electrical repair and legal placement
# ---------------------------------------------------------------------------
# The case analysis on scan_en and scan_mode is lifted so that the repair
# sees the enable tree and the shift links, and it is put back afterwards.
unset_case_analysis $test_controls
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_controls
global_connect
pull_off_macros
adopt_fenced_cells
detailed_placement

# The extra pin and wire on each Q cost the tightest functional paths a few
# tens of picoseconds, which a setup repair without new buffers wins back.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 6 -skip_pin_swap -skip_buffering
pull_off_macros
adopt_fenced_cells
detailed_placement
check_placement -verbose

unset_case_analysis $test_controls

estimate_parasitics -placement
tee -file $build/stitch/electrical.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set electrical [electrical_violations]
set_case_analysis 0 $test_controls

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Each chain is walked again on the repaired netlist, through the buffers
# that the repair put on its links.
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Targets are {flop instance} or {port name}, reached through buffers and
# lockup latches. The latches passed are counted for each chain.
proc scan_targets {net} {
    set targets {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[is_buffer $inst]} {
            lappend targets {*}[scan_targets [[$inst findITerm X] getNet]]
        } elseif {[[$inst getMaster] getName] eq "sg13g2_dllrq_1" && [[$term getMTerm] getName] eq "D"} {
            set reached [scan_targets [[$inst findITerm Q] getNet]]
            if {[llength $reached]} { lappend ::lockups_passed $inst }
            lappend targets {*}$reached
        } elseif {[[$term getMTerm] getName] eq "SCD"} {
            lappend targets [list flop $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend targets [list port [$bterm getName]] }
    }
    return $targets
}

proc enable_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![is_buffer $driver]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
}

# Every link must reach exactly the next scan input and nothing else.
set faults 0
foreach chain [lsort -integer [dict keys $chain_flops]] {
    set flops [dict get $chain_flops $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    set lockup_at {}
    foreach inst [concat $flops [list "scan_out\[$chain\]"]] {
        set expected [expr {[string match scan_out* $inst] ? [list port $inst] : [list flop $inst]}]
        set ::lockups_passed {}
        set targets [scan_targets $net]
        if {$targets ne [list $expected]} {
            puts "stitch: chain $chain reaches {$targets} where [lindex $expected 1] was due"
            incr faults
            break
        }
        foreach latch $::lockups_passed { lappend lockup_at $position $latch }
        if {[lindex $expected 0] eq "flop"} { set net [[$inst findITerm Q] getNet] }
        incr position
    }

    # One lockup latch where the domain changes, on the launching flop's
    # clock net, with its reset tied inactive
    set split [expr {[dict exists $chain_split $chain] ? [dict get $chain_split $chain] : ""}]
    if {$split eq ""} {
        if {[llength $lockup_at]} {
            puts "stitch: chain $chain passes a lockup latch but stays in one domain"
            incr faults
        }
        continue
    }
    lassign $lockup_at at latch
    set launch [lindex $flops [expr {$split - 1}]]
    set release [[$latch findITerm RESET_B] getNet]
    set tie [expr {$release eq "NULL" ? "" : [[$release getFirstOutput] getInst]}]
    if {[llength $lockup_at] != 2 || $at != $split
        || [[$latch findITerm GATE_N] getNet] ne [[$launch findITerm CLK] getNet]
        || $tie eq "" || [[$tie getMaster] getName] ne "sg13g2_tiehi"} {
        puts "stitch: chain $chain has lockup latches {$lockup_at} where one on [$launch getName] was due after flop $split"
        incr faults
    }
}

set unjoined 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] || $master eq "sg13g2_slgcp_1"} {
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || [enable_source $net] ne "scan_en"} { incr unjoined }
    }
}

set open_inputs 0
set open_supplies 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} continue
        if {[$pin getSigType] in {POWER GROUND}} {
            incr open_supplies
        } elseif {[$pin isInputSignal]} {
            incr open_inputs
        }
    }
}

set chained [concat {*}[dict values $chain_flops]]
set chained_flops [llength $chained]
if {$chained_flops != $scan_flops || [llength [lsort -unique $chained]] != $scan_flops} { incr faults }
puts "stitch: $electrical slew, capacitance and fanout violations, $placed_electrical before stitching"
if {$faults || $unjoined || $open_inputs || $open_supplies || $electrical > $placed_electrical} {
    error "stitch: $faults chain faults, $unjoined enables off scan_en, $open_inputs open inputs,\
        $open_supplies open supply pins, $electrical slew, capacitance and fanout violations"
}

# ---------------------------------------------------------------------------
# Chain report
# ---------------------------------------------------------------------------
proc link_length {flops} {
    set total 0.0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        lassign [centre $from] from_x from_y
        lassign [centre $to] to_x to_y
        set total [expr {$total + abs($to_x - $from_x) + abs($to_y - $from_y)}]
    }
    return [expr {$total / $::dbu / 1000.0}]
}

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

set handle [open $build/stitch/chains.rpt w]
set lengths {}
set wire 0.0
foreach chain [lsort -integer [dict keys $chain_flops]] {
    set flops [dict get $chain_flops $chain]
    set length [llength $flops]
    set millimetres [link_length $flops]
    set wire [expr {$wire + $millimetres}]
    lappend lengths $length
    puts $handle "chain $chain"
    puts $handle [format "  clock   %s" [dict get $chain_clocks $chain]]
    puts $handle [format "  length  %d" $length]
    if {[dict exists $chain_split $chain]} {
        puts $handle [format "  lockup  scan_lockup_%d %d" $chain [dict get $chain_split $chain]]
    }
    puts $handle [format "  first   %s" [plain_name [lindex $flops 0]]]
    puts $handle [format "  last    %s" [plain_name [lindex $flops end]]]
    puts $handle [format "  links   %.2f mm" $millimetres]
    puts $handle "  flops"
    foreach inst $flops { puts $handle "    [plain_name $inst]" }
    puts $handle ""
}
close $handle

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set crossings [lmap {chain split} $chain_split {string cat "chain $chain after flop $split"}]
puts [format "stitch: %d flops in %d chains of %s (spread %.2f%%), lockup latches: %s, links %.1f mm, %d tie cells removed" \
    $chained_flops [dict size $chain_flops] [join $lengths /] [expr {100.0 * ($longest - $shortest) / $longest}] \
    [join $crossings ", "] $wire $removed_ties]

# ---------------------------------------------------------------------------
# Timing, slow corner
# ---------------------------------------------------------------------------
estimate_parasitics -placement
tee -file $build/stitch/timing.rpt -quiet {report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout}}
puts "stitch: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 3] ns at the slow corner"

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db $build/stitch/stitch.odb
write_verilog $build/stitch/stitch.v
