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
# Clock trunks
# ---------------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set trunk_cell   sg13g2_buf_16
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set fanout_limit 8

# Buffer spacing
# Each trunk buffer drives one stretch of wire into the next buffer. The
# stretch ends where the slow-corner slew at that input, taken as 2.2 times
# the Elmore delay of driver, wire and load, reaches the 150 ps that the
# clock pins must meet at the typical corner. The wire is the clock model
# of kit.tcl.
set trunk_slew 0.150
set wire_r     2.48603e-3
set wire_c     1.44812e-4
set drive_r    [get_property [lindex [get_lib_pins */$trunk_cell/X] 0] drive_resistance]
set input_c    [get_property [lindex [get_lib_pins */$trunk_cell/A] 0] capacitance]
set quadratic  [expr {0.5 * $wire_r * $wire_c}]
set linear     [expr {$drive_r * $wire_c + $wire_r * $input_c}]
set constant   [expr {$drive_r * $input_c - $trunk_slew / 2.2}]
set spacing    [expr {(-$linear + sqrt($linear * $linear - 4.0 * $quadratic * $constant)) / (2.0 * $quadratic)}]
set tap_size   $spacing
puts [format "cts: trunk buffer %s, drive %.3f kohm, input %.4f pF, spacing %.0f um" \
    $trunk_cell $drive_r $input_c $spacing]

# Channel grid
# Trunks run on a 10 um grid over the core. Cells within a macro or its
# 20 um halo are closed, so that no trunk crosses a macro row north to
# south and every trunk buffer lands in a channel.
set pitch 10.0
set halo  20.0
set columns [expr {int(($core_x1 - $core_x0) / $pitch)}]
set rows    [expr {int(($core_y1 - $core_y0) / $pitch)}]
set closed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend closed [list [expr {[$box xMin] / $dbu - $halo}] [expr {[$box yMin] / $dbu - $halo}] \
        [expr {[$box xMax] / $dbu + $halo}] [expr {[$box yMax] / $dbu + $halo}]]
}
array set open {}
for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$core_x0 + ($i + 0.5) * $pitch}]
    for {set j 0} {$j < $rows} {incr j} {
        set y [expr {$core_y0 + ($j + 0.5) * $pitch}]
        set open($i,$j) 1
        foreach box $closed {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set open($i,$j) 0; break }
        }
    }
}

proc grid_cell {x y} {
    global core_x0 core_y0 pitch columns rows
    set i [expr {min($columns - 1, max(0, int(($x - $core_x0) / $pitch)))}]
    set j [expr {min($rows - 1, max(0, int(($y - $core_y0) / $pitch)))}]
    return [list $i $j]
}

proc cell_centre {cell} {
    global core_x0 core_y0 pitch
    lassign $cell i j
    return [list [expr {$core_x0 + ($i + 0.5) * $pitch}] [expr {$core_y0 + ($j + 0.5) * $pitch}]]
}

# Nearest open cell, by rings around a point
proc open_cell {x y} {
    global open
    lassign [grid_cell $x $y] i0 j0
    for {set radius 0} {$radius < 100} {incr radius} {
        set best {}
        for {set i [expr {$i0 - $radius}]} {$i <= $i0 + $radius} {incr i} {
            for {set j [expr {$j0 - $radius}]} {$j <= $j0 + $radius} {incr j} {
                if {max(abs($i - $i0), abs($j - $j0)) != $radius} continue
                if {![info exists open($i,$j)] || !$open($i,$j)} continue
                set distance [expr {abs($i - $i0) + abs($j - $j0)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $i $j] }
            }
        }
        if {$best ne ""} { return [lrange $best 1 2] }
    }
    error "cts: no open grid cell near $x $y"
}

# Shortest channel paths from a root, as parent links
proc channel_paths {root} {
    global open parent trunk_root
    array unset parent
    set trunk_root [join $root ,]
    set parent($trunk_root) ""
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach cell $frontier {
            lassign $cell i j
            foreach {di dj} {1 0 -1 0 0 1 0 -1} {
                set key [expr {$i + $di}],[expr {$j + $dj}]
                if {![info exists open($key)] || !$open($key) || [info exists parent($key)]} continue
                set parent($key) "$i,$j"
                lappend next [list [expr {$i + $di}] [expr {$j + $dj}]]
            }
        }
        set frontier $next
    }
}

proc place_buffer {name x y} {
    global block trunk_master dbu
    set inst [odb::dbInst_create $block $trunk_master $name]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu - $height / 2)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A net takes its driver's name with a suffix, since Verilator rejects an
# instance and a net of one name.
proc new_clock_net {name} {
    global block
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    return $net
}

# A net over the fanout limit keeps as many of its loads as it can. The
# others move, in groups of at most eight by position, behind one more
# buffer at the middle of each group.
proc split_fanout {net prefix} {
    global fanout_limit dbu
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [$term getAvgXY] found px py
        set name [[$term getInst] getName]
        if {[string match clock_tap_* $name]} {
            set rank 0
        } elseif {[string match clock_sram_* $name]} {
            set rank 1
        } elseif {[regexp {^(clock_trunk_|clkbuf_)} $name]} {
            set rank 3
        } elseif {[[[$term getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            # Gates rank by the loads they drive, the smallest first
            set gated [[[$term getInst] findITerm GCLK] getNet]
            set rank [expr {2.0 + ($gated eq "NULL" ? 0 : [llength [$gated getITerms]]) / 1e5}]
        } else {
            set rank 2
        }
        lappend loads [list $px $py $term $rank]
    }
    set count [llength $loads]
    if {$count <= $fanout_limit} { return 0 }

    # Only as many loads move below split buffers as the limit needs, so
    # that the rest keep their arrival. Register taps move first, whose
    # branches are the shortest, then SRAM clock buffers, then gates and
    # registers, and the buffers that carry the trunk or the tree on last.
    # Gates move in order of their loads, the fewest first, so that the
    # gates of the largest register groups keep the earlier arrival.
    set moved 1
    while {$moved < $count && $count - $moved + int(ceil($moved / double($fanout_limit))) > $fanout_limit} { incr moved }
    set loads [lsort -real -index 3 $loads]
    set group_loads [lsort -integer -index 0 [lrange $loads 0 [expr {$moved - 1}]]]
    set groups [expr {int(ceil($moved / double($fanout_limit)))}]
    set size [expr {int(ceil($moved / double($groups)))}]
    set added 0
    for {set first 0} {$first < $moved} {incr first $size} {
        set group [lrange $group_loads $first [expr {$first + $size - 1}]]
        set gx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]) / $dbu}]
        set gy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
        set name ${prefix}_split_[incr ::split_count]
        set buffer [place_buffer $name {*}[cell_centre [open_cell $gx $gy]]]
        set split [new_clock_net $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $split
        foreach load $group {
            set term [lindex $load 2]
            $term disconnect
            $term connect $split
        }
        incr added
    }
    # Over 64 loads leave more than 8 split buffers, which split again.
    if {$count - $moved + $added > $fanout_limit} { incr added [split_fanout $net $prefix] }
    return $added
}

# Trunk of one driver
# The loads of a net are grouped into square taps of one buffer spacing.
# The union of the channel paths from the root to the taps is the trunk.
# Buffers go in at every spacing along it. At each tap the clock gates
# join the trunk net, and the registers and each SRAM clock pin get a
# buffer of their own. Only the register taps are left to the tree
# builder, which it returns.
proc build_trunk {net name x y} {
    global block dbu tap_size spacing pitch fanout_limit parent trunk_root trunk_count
    array unset loads_of
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        lassign [$term getAvgXY] found px py
        set px [expr {double($px) / $dbu}]
        set py [expr {double($py) / $dbu}]
        if {[$master isBlock]} {
            set kind sram
            set cell [join [open_cell $px $py] ,]
        } else {
            set kind [expr {[$master getName] eq "sg13g2_slgcp_1" ? "gates" : "registers"}]
            set cell [list [expr {int($px / $tap_size)}] [expr {int($py / $tap_size)}]]
        }
        lappend loads_of($cell) [list $kind $term $px $py]
    }

    # Tap cells at the centre of their loads
    foreach bin [array names loads_of] {
        if {[string match *,* $bin]} continue
        set loads $loads_of($bin)
        unset loads_of($bin)
        set cx [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 3}]] / [llength $loads]}]
        lappend loads_of([join [open_cell $cx $cy] ,]) {*}$loads
    }
    foreach cell [array names loads_of] {
        if {![info exists parent($cell)]} { error "cts: tap $cell of $name is cut off from its root" }
    }

    # Union of the paths
    array unset children
    foreach cell [array names loads_of] {
        while {$cell ne $trunk_root} {
            set up $parent($cell)
            if {[info exists children($up)] && $cell in $children($up)} break
            lappend children($up) $cell
            set cell $up
        }
    }

    # Depth of each subtree, the longest channel path below a cell
    array unset depth
    proc subtree_depth {cell} {
        upvar 1 children children depth depth
        global pitch
        if {[info exists depth($cell)]} { return $depth($cell) }
        set longest 0.0
        if {[info exists children($cell)]} {
            foreach child $children($cell) { set longest [expr {max($longest, [subtree_depth $child] + $pitch)}] }
        }
        return [set depth($cell) $longest]
    }
    subtree_depth $trunk_root

    # Buffers along the trunk
    # A buffer drives at most one spacing of wire in all, counted over every
    # branch below it up to the next buffers. A branch point leaves the rest
    # of the upstream net to its deepest branch, and once that is spent the
    # shorter branches get a buffer of their own at their start, so that a
    # branch point adds no wire to the longest paths. The gates of a tap join
    # the through net while their wires (tap to gate) fit in what is left of
    # it, and otherwise get a buffer of their own at the tap. Counting each
    # branch on its own, as before, left the first ref_cache buffer with
    # eight loads over its branches (0.39 ns for its stage); on the fixed
    # outline's placement the tree stage went from 2.912 to 2.754 ns.
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} { $term disconnect }
    }
    set count 0
    set driver [place_buffer clock_trunk_${name}_0 $x $y]
    [$driver findITerm A] connect $net
    set driven [new_clock_net clock_trunk_${name}_0]
    [$driver findITerm X] connect $driven
    array unset wire_on
    set wire_on($driven) 0.0
    set tap_nets {}
    set pending [list [list $trunk_root $driven]]
    while {[llength $pending]} {
        lassign [lindex $pending end] cell upstream
        set pending [lrange $pending 0 end-1]
        lassign [cell_centre [split $cell ,]] cx cy
        set edge [expr {$cell eq $trunk_root ? 0.0 : $pitch}]
        set gate_wire 0.0
        if {[info exists loads_of($cell)]} {
            foreach load $loads_of($cell) {
                if {[lindex $load 0] eq "gates"} {
                    set gate_wire [expr {$gate_wire + abs([lindex $load 2] - $cx) + abs([lindex $load 3] - $cy)}]
                }
            }
        }
        if {$cell ne $trunk_root && $wire_on($upstream) + $edge >= $spacing} {
            set wire_on($upstream) [expr {$wire_on($upstream) + $edge}]
            incr count
            set buffer [place_buffer clock_trunk_${name}_$count $cx $cy]
            [$buffer findITerm A] connect $upstream
            set upstream [new_clock_net clock_trunk_${name}_$count]
            [$buffer findITerm X] connect $upstream
            set wire_on($upstream) 0.0
            set edge 0.0
        }
        set wire_on($upstream) [expr {$wire_on($upstream) + $edge}]
        # Gates whose wires would overload the through net get a buffer of
        # their own, so that the deeper branches keep the through net.
        set gate_net $upstream
        if {$gate_wire > 0.0 && $wire_on($upstream) + $gate_wire >= $spacing} {
            incr count
            set buffer [place_buffer clock_trunk_${name}_$count $cx $cy]
            [$buffer findITerm A] connect $upstream
            set gate_net [new_clock_net clock_trunk_${name}_$count]
            [$buffer findITerm X] connect $gate_net
            set wire_on($gate_net) $gate_wire
        } else {
            set wire_on($upstream) [expr {$wire_on($upstream) + $gate_wire}]
        }
        if {[info exists loads_of($cell)]} {
            foreach kind {registers gates sram} {
                set terms [lmap load $loads_of($cell) {expr {[lindex $load 0] eq $kind ? [lindex $load 1] : [continue]}}]
                if {![llength $terms]} continue
                if {$kind eq "gates"} {
                    foreach term $terms { $term connect $gate_net }
                    continue
                }
                incr count
                set prefix [dict get {registers clock_tap sram clock_sram} $kind]
                set buffer [place_buffer ${prefix}_${name}_$count $cx $cy]
                [$buffer findITerm A] connect $upstream
                set tap [new_clock_net ${prefix}_${name}_$count]
                [$buffer findITerm X] connect $tap
                foreach term $terms { $term connect $tap }
                if {$kind eq "registers"} { lappend tap_nets [$tap getName] }
            }
        }
        if {[info exists children($cell)]} {
            # The deepest branch is taken first, and keeps the upstream net.
            set order [lsort -real -index 1 [lmap child $children($cell) {list $child $depth($child)}]]
            foreach child $order { lappend pending [list [lindex $child 0] $upstream] }
        }
    }

    # A branch point near a buffer can leave it more than eight loads
    foreach trunk [$block getNets] {
        if {[regexp "^clock_trunk_${name}_\\d+_net\$" [$trunk getName]]} { split_fanout $trunk clock_trunk_$name }
    }

    foreach trunk [$block getNets] {
        if {![regexp "^clock_(trunk|sram)_${name}_\\d+_net\$" [$trunk getName]]} continue
        set fanout [expr {[llength [$trunk getITerms]] - 1}]
        if {$fanout > $fanout_limit} { error "cts: [$trunk getName] drives $fanout loads" }
    }
    incr trunk_count [expr {$count + 1}]
    puts [format "cts: trunk %-14s %3d buffers, %2d taps" $name [expr {$count + 1}] [array size loads_of]]
    return $tap_nets
}

# ---------------------------------------------------------------------------
# Group gates over a wide area
# ---------------------------------------------------------------------------
# Synthesis gives one gate to each enable, and some enables hold registers
# across the die: each fill FIFO word gate clocks 259 registers over
# 2.3 mm. Below one gate the builder then strings long leaf wires, which
# carried the clock-pin slew of route run 3 (772 ps at the typical corner),
# and a gate whose registers lie apart gets a leaf level more than its
# count needs. Each gate whose registers span more than one trunk spacing
# (half perimeter), or that clocks more than the fanout limit squared of
# registers, is cloned, one gate for each group of its registers within one
# spacing and that count, on the same clock, enable and test enable, so
# that every clone sits at its own registers and its tree needs no more
# than a root and leaves.
# Loads as {x y term}, split in halves along the longer side until each
# group spans at most span and holds at most limit loads
proc split_by_position {loads span {limit 1000000}} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || ($width + $height <= $span && [llength $loads] <= $limit)} { return [list $loads] }
    set loads [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $loads] / 2}]
    return [concat [split_by_position [lrange $loads 0 [expr {$half - 1}]] $span $limit] \
                   [split_by_position [lrange $loads $half end] $span $limit]]
}

set clone_span  $spacing
set clone_limit [expr {$fanout_limit * $fanout_limit}]
set clones 0
set cloned 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_cg_* [$inst getName]]} continue
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
    set output [$inst findITerm GCLK]
    set loads {}
    foreach term [[$output getNet] getITerms] {
        if {$term eq $output} continue
        lassign [$term getAvgXY] found px py
        lappend loads [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] $term]
    }
    if {[llength $loads] < 2} continue
    set groups [split_by_position $loads $clone_span $clone_limit]
    if {[llength $groups] < 2} continue
    incr cloned
    foreach group [lrange $groups 1 end] {
        set name clock_gate_clone_[incr clones]
        set clone [odb::dbInst_create $block [$inst getMaster] $name]
        foreach pin {CLK GATE SCE} { [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        set net [new_clock_net $name]
        [$clone findITerm GCLK] connect $net
        foreach load $group {
            set term [lindex $load 2]
            $term disconnect
            $term connect $net
        }
        $clone setLocation {*}[$inst getLocation]
        $clone setPlacementStatus PLACED
    }
}
puts [format "cts: %d group gates over %.0f um or %d registers cloned into %d more" $cloned $clone_span $clone_limit $clones]
set gates_before [gate_count]

# ---------------------------------------------------------------------------
# Group gates at their registers
# ---------------------------------------------------------------------------
# Placement leaves some group gates up to 900 um from the middle of their
# registers, beside the logic of their enable, and the gate then drives
# that wire itself (1.2 ns of slew). Each group gate outside a fence moves
# to the open grid cell nearest the middle of its loads, so that its tap
# and the root of its tree lie there too. The enable has most of a cycle
# to travel.
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_cg_* [$inst getName]]} continue
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
    set output [$inst findITerm GCLK]
    set xs {}
    set ys {}
    foreach term [[$output getNet] getITerms] {
        if {$term eq $output} continue
        lassign [$term getAvgXY] found px py
        lappend xs [expr {double($px) / $dbu}]
        lappend ys [expr {double($py) / $dbu}]
    }
    if {![llength $xs]} continue
    lassign [cell_centre [open_cell [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]] cx cy
    $inst setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
    incr moved
}
puts "cts: $moved group gates moved to the middle of their registers"

# ---------------------------------------------------------------------------
# Roots, unit gates and trunks
# ---------------------------------------------------------------------------
# Each clock port drives one root buffer for every eight unit gates, on the
# port side of the gate row, and the trunk of its ungated registers. Each
# unit gate drives its own trunk from a buffer one row inwards.
set row_height 3.78
set trunk_count 0
set split_count 0
set builder_nets {}
foreach port {clk axi_clk} {
    set name [dict get {clk core_clk axi_clk axi_clk} $port]
    set net [[$block findBTerm $port] getNet]
    set gates {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[string match u_cg_*.u_cell [$inst getName]]} { lappend gates $inst }
    }
    set gates [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $gates]
    set xs [lmap gate $gates {expr {[lindex [$gate getLocation] 0] / double($dbu)}}]
    set ys [lmap gate $gates {expr {[lindex [$gate getLocation] 1] / double($dbu) + $row_height / 2.0}}]
    set root_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set root_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set inward [expr {$root_y < ($core_y0 + $core_y1) / 2.0 ? 1 : -1}]
    channel_paths [open_cell $root_x [expr {$root_y + 2 * $inward * $row_height}]]

    # Unit gates
    foreach gate $gates {
        regexp {^u_cg_(.+)\.u_cell$} [$gate getName] -> unit
        lassign [$gate getLocation] x y
        set x [expr {double($x) / $dbu + 4.0}]
        set y [expr {double($y) / $dbu + $row_height / 2.0 + $inward * $row_height}]
        lappend builder_nets {*}[build_trunk [[$gate findITerm GCLK] getNet] $unit $x $y]
        [$gate findITerm CLK] disconnect
    }

    # Ungated registers
    lappend builder_nets {*}[build_trunk $net ${name}_free $root_x [expr {$root_y + 2 * $inward * $row_height}]]

    # Root buffers
    set groups [expr {int(ceil([llength $gates] / double($fanout_limit)))}]
    set size [expr {int(ceil([llength $gates] / double($groups)))}]
    set index 0
    for {set first 0} {$first < [llength $gates]} {incr first $size} {
        set group [lrange $gates $first [expr {$first + $size - 1}]]
        set group_x [expr {[tcl::mathop::+ {*}[lmap gate $group {expr {[lindex [$gate getLocation] 0] / double($dbu)}}]] / [llength $group]}]
        set buffer [place_buffer clock_root_${name}_$index $group_x [expr {$root_y - $inward * $row_height}]]
        [$buffer findITerm A] connect $net
        set root_net [new_clock_net clock_root_${name}_$index]
        [$buffer findITerm X] connect $root_net
        foreach gate $group { [$gate findITerm CLK] connect $root_net }
        incr index
        incr trunk_count
    }
}
puts "cts: $trunk_count trunk, tap and root buffers, [llength $builder_nets] tap nets for the tree builder"

# Group gates
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_cg_* [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend builder_nets [$net getName] }
}

# ---------------------------------------------------------------------------
# Tree below the taps and the group gates
# ---------------------------------------------------------------------------
# The builder keeps to the Liberty fanout limit of 8 on clock nets too, so
# leaf clusters take at most 8 sinks.
clock_tree_synthesis \
    -clk_nets                     $builder_nets \
    -buf_list                     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf                     sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size         8 \
    -sink_clustering_max_diameter 100 \
    -distance_between_buffers     [expr {round($spacing)}] \
    -apply_ndr                    none \
    -repair_clock_nets

# ---------------------------------------------------------------------------
# Long leaf nets
# ---------------------------------------------------------------------------
# Some groups hold registers far apart, and the builder then leaves a leaf
# buffer with a few sinks spread over up to 1 mm, whose far sinks see
# 260 ps of slew at the typical corner. The sinks of every leaf net whose
# half perimeter exceeds one trunk spacing are split by position into groups
# of that size at most, each behind a buffer of its own at its middle.
set leaf_span $spacing
set leaf_buffers 0
foreach net [$block getNets] {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match clkbuf_* [[$output getInst] getName]]} continue
    set loads {}
    foreach term [$net getITerms] {
        if {$term eq $output} continue
        if {[string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} { set loads {}; break }
        lassign [$term getAvgXY] found px py
        lappend loads [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] $term]
    }
    if {[llength $loads] < 2} continue
    set groups [split_by_position $loads $leaf_span]
    if {[llength $groups] < 2} continue
    foreach group $groups {
        set gx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
        set gy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set name clock_leaf_[incr leaf_buffers]
        set buffer [place_buffer $name $gx $gy]
        set leaf [new_clock_net $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
        foreach load $group {
            set term [lindex $load 2]
            $term disconnect
            $term connect $leaf
        }
    }
}
puts [format "cts: %d buffers on leaf nets wider than %.0f um" $leaf_buffers $leaf_span]

# Leaf buffers below a tree net
# The loads of a net driven by a builder buffer, when every one is a
# builder buffer that drives register clock pins alone: the list of those
# buffers and of their pins as {x y term}, or an empty list otherwise.
proc leaves_below {net} {
    global dbu
    set output [$net getFirstOutput]
    set leaves {}
    set sinks {}
    foreach term [$net getITerms] {
        if {$term eq $output} continue
        set inst [$term getInst]
        if {![string match clkbuf_* [$inst getName]]} { return {} }
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            if {[regexp {^sg13g2_(buf|dlygate|slgcp)} [[[$load getInst] getMaster] getName]]} { return {} }
            lassign [$load getAvgXY] found px py
            lappend sinks [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] $load]
        }
        lappend leaves $inst
    }
    return [list $leaves $sinks]
}

proc remove_leaf {leaf} {
    set net [[$leaf findITerm X] getNet]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
}

# Small and wide trees
# The builder gives a net of a few registers a root and leaves of two or
# three registers each, and its leaf clusters can hold as few as four
# registers, so that a root over a few dozen registers gets more leaves
# than the fanout limit and a split level below it. A tree net whose loads
# are all leaf buffers is redrawn by its register pins: at most the fanout
# limit of them within one leaf span hang on the net itself, and the leaf
# buffers go; more leaves than the limit over at most the limit squared of
# pins are grouped again by position into groups of at most the limit, one
# leaf buffer at the middle of each.
# The nets are taken by name, since the steps remove leaf nets.
set collapsed 0
set regrouped 0
set tree_nets {}
foreach net [$block getNets] {
    set output [$net getFirstOutput]
    if {$output ne "NULL" && [string match clkbuf_* [[$output getInst] getName]]} { lappend tree_nets [$net getName] }
}
foreach name $tree_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lassign [leaves_below $net] leaves sinks
    if {[llength $leaves] < 2} continue
    if {[llength $sinks] <= $fanout_limit} {
        set xs [lmap sink $sinks {lindex $sink 0}]
        set ys [lmap sink $sinks {lindex $sink 1}]
        if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $leaf_span} continue
        foreach sink $sinks {
            set term [lindex $sink 2]
            $term disconnect
            $term connect $net
        }
        foreach leaf $leaves { remove_leaf $leaf }
        incr collapsed
        continue
    }
    if {[llength $leaves] <= $fanout_limit || [llength $sinks] > $fanout_limit * $fanout_limit} continue
    set groups [split_by_position $sinks 1e12 $fanout_limit]
    if {[llength $groups] > $fanout_limit} continue
    foreach sink $sinks { [lindex $sink 2] disconnect }
    foreach group $groups leaf [lrange $leaves 0 [expr {[llength $groups] - 1}]] {
        set gx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
        set gy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        $leaf setLocation [expr {round($gx * $dbu - [[$leaf getMaster] getWidth] / 2)}] \
            [expr {round($gy * $dbu - [[$leaf getMaster] getHeight] / 2)}]
        set leaf_net [[$leaf findITerm X] getNet]
        foreach sink $group { [lindex $sink 2] connect $leaf_net }
    }
    foreach leaf [lrange $leaves [llength $groups] end] { remove_leaf $leaf }
    incr regrouped
}
puts "cts: $collapsed small trees drive their registers from the root, $regrouped wide roots regrouped under at most $fanout_limit leaves"

# The builder leaves the root buffer of some trees with 16 or 32 loads,
# over the Liberty fanout limit of 8.
set split_buffers 0
foreach net [$block getNets] {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![regexp {^(clkbuf|clock_leaf)_} [[$output getInst] getName]]} continue
    incr split_buffers [split_fanout $net clock_fanout]
}
puts "cts: $split_buffers buffers on tree nets over the fanout limit"

# ---------------------------------------------------------------------------
# Leaf buffers sized to their load
# ---------------------------------------------------------------------------
# The builder puts a buf_16 at every level, the leaf clusters included,
# although a leaf buffer drives at most 8 clock pins close together. On route
# run 8b these buffers took 170,000 um2, 9.2% of the final cell area. Each
# buffer that drives only register clock pins takes the smallest of buf_4
# and buf_8 that keeps the slew at each of its pins within leaf_slew at the
# slow corner on placement parasitics, or stays a buf_16. leaf_slew is half
# of the 0.16 ns at which the resize stage buffers a clock pin, which leaves
# room for the routed wires. On the tree of route run 9 the slow-corner
# slew at the leaf pins stayed at 0.144 ns worst with buf_8 as with buf_16.
set leaf_slew 0.080

proc leaf_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(clkbuf_|clock_leaf_|clock_fanout_split_)} [$inst getName]]} continue
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set leaf 1
        foreach term [$net getITerms] {
            if {$term eq $output} continue
            if {[regexp {^sg13g2_(buf|dlygate|slgcp)} [[[$term getInst] getMaster] getName]]} { set leaf 0; break }
        }
        if {$leaf} { lappend found $inst }
    }
    return $found
}

proc leaf_slew {inst} {
    set worst 0.0
    set output [$inst findITerm X]
    foreach term [[$output getNet] getITerms] {
        if {$term eq $output} continue
        set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Slews are read on the built tree, so the clocks propagate from here on.
set_propagated_clock [all_clocks]
set leaves [leaf_buffers]
set pending $leaves
foreach cell {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    foreach inst $pending { replace_cell [get_cells [$inst getName]] $cell }
    if {$cell eq "sg13g2_buf_16"} break
    estimate_parasitics -placement
    set kept 0
    set over {}
    foreach inst $pending {
        if {[leaf_slew $inst] > $leaf_slew} { lappend over $inst } else { incr kept }
    }
    puts "cts: $kept leaf buffers $cell"
    set pending $over
}
puts "cts: [llength $pending] leaf buffers sg13g2_buf_16, of [llength $leaves]"

set gates_after [gate_count]
if {$gates_after != $gates_before} {
    error "cts: $gates_before clock gates before the tree, $gates_after after it"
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
# Balance of the trunks
# ---------------------------------------------------------------------------
# Units near the root reach their registers up to 1.5 ns before the far
# ones, which costs port paths, since the ports count from the mean
# arrival. Delay cells go in ahead of each unit's first trunk buffer until
# its latest register is within one delay cell of the latest register of
# its clock before any padding, so the insertion delay does not grow. The trunk of the
# registers that no gate clocks (the synchronizers and the reset
# synchronizers) is padded to the median arrival of its clock instead,
# because an early reset synchronizer would break removal on the flops
# that it resets, and an early synchronizer hold on the paths it starts.
set pad_cell sg13g2_dlygate4sd1_1

proc register_arrivals {} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        set cell [[[$pin instance] cell] name]
        if {$cell eq "sg13g2_slgcp_1" || [string match RM_* $cell]} continue
        dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
            lassign $key clock corner edge
            if {$corner ne "slow" || $edge ne "rise"} continue
            set term [sta::sta_to_db_pin $pin]
            dict set arrivals "[[$term getInst] getName]/[[$term getMTerm] getName]" [list $clock $time]
        }
    }
    return $arrivals
}

# Register clock pins below a cell, through buffers and clock gates
proc branch_sinks {inst} {
    set sinks {}
    set pending [list $inst]
    while {[llength $pending]} {
        set cell [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set output [$cell findITerm [expr {[[$cell getMaster] getName] eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach term [[$output getNet] getITerms] {
            if {[$term isOutputSignal]} continue
            set load [$term getInst]
            set master [[$load getMaster] getName]
            if {$master in [list sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_slgcp_1 $::pad_cell]} {
                lappend pending $load
            } else {
                lappend sinks "[$load getName]/[[$term getMTerm] getName]"
            }
        }
    }
    return $sinks
}

proc branch_late {sinks arrivals} {
    set late 0.0
    foreach sink $sinks {
        if {[dict exists $arrivals $sink]} { set late [expr {max($late, [lindex [dict get $arrivals $sink] 1])}] }
    }
    return $late
}

# Pad cells at the head of the chain ahead of a driver
proc pad_ahead {driver count} {
    global block dbu pad_cell
    set input [[[$driver findITerm A] getNet] getName]
    lassign [$driver getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set head [$driver getName]
        foreach term [[$block findNet $input] getITerms] {
            if {[[[$term getInst] getMaster] getName] eq $pad_cell} { set head [[$term getInst] getName] }
        }
        insert_buffer -buffer_cell $pad_cell -net $input -load_pins [list $head/A] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_pad
    }
}

# Branches: the trunk driver of each unit, then the ungated trunk
set branches {}
foreach port {clk axi_clk} {
    set clock [dict get {clk core_clk axi_clk axi_clk} $port]
    foreach inst [$block getInsts] {
        if {![regexp {^u_cg_(.+)\.u_cell$} [$inst getName] -> unit]} continue
        set driver [$block findInst clock_trunk_${unit}_0]
        if {[[[$inst findITerm CLK] getNet] getName] ni [lmap index {0 1 2} {string cat clock_root_${clock}_${index}_net}]} continue
        lappend branches [list $driver $clock unit [branch_sinks $driver]]
    }
    set driver [$block findInst clock_trunk_${clock}_free_0]
    lappend branches [list $driver $clock free [branch_sinks $driver]]
}

# Registers on port paths
# Port budgets count from the mean arrival of all registers of a clock, and
# sign-off's clock check holds every register on a port path within 0.5 ns
# of that mean at each corner. In route run 3 the unit padding left the AXI
# port registers near the root at 1.1 to 1.5 ns against a mean of 2.1 ns,
# and the padded output queue of pred_out at 2.9 against 2.3. The ports of
# the resets are left out: they reach only the reset synchronizers, on the
# ungated trunk. The window keeps 0.2 ns of the 0.5 for the change from the
# placed tree to the extracted layout.
set port_window 0.30e-9
set port_insts {}
foreach port [all_inputs] {
    if {[get_name $port] in {clk axi_clk rst_n axi_rst_n}} continue
    foreach inst [get_fanout -from $port -endpoints_only -only_cells] {
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst ne "NULL"} { dict set port_insts [$db_inst getName] 1 }
    }
}
foreach port [all_outputs] {
    foreach inst [get_fanin -to $port -startpoints_only -only_cells] {
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst ne "NULL"} { dict set port_insts [$db_inst getName] 1 }
    }
}
proc is_port_sink {sink} {
    return [dict exists $::port_insts [string range $sink 0 [expr {[string last / $sink] - 1}]]]
}
proc port_late {sinks arrivals} {
    set late ""
    foreach sink $sinks {
        if {![is_port_sink $sink] || ![dict exists $arrivals $sink]} continue
        set time [lindex [dict get $arrivals $sink] 1]
        if {$late eq "" || $time > $late} { set late $time }
    }
    return $late
}
puts "cts: [dict size $port_insts] cells on port paths"

# Latest, median and mean register arrival of each clock
proc clock_figures {arrivals latest round} {
    set all {}
    dict for {pin value} $arrivals {
        lassign $value clock time
        dict lappend all $clock $time
    }
    set figures {}
    foreach clock [dict keys $all] {
        set times [lsort -real [dict get $all $clock]]
        set median [lindex $times [expr {[llength $times] / 2}]]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set target [expr {$round == 1 ? [lindex $times end] : [lindex [dict get $latest $clock] 0]}]
        dict set figures $clock [list $target $median $mean]
    }
    return $figures
}

# Leaves of the latest registers
# The registers in the far corners set the insertion delay, and the units
# are then padded up to it. Before padding, the leaf buffer of each
# core_clk register within late_window of the latest one goes up a size. A
# round that leaves the latest register no earlier is undone.
set late_window 0.10e-9
proc latest_core_arrival {arrivals} {
    set latest 0.0
    dict for {pin value} $arrivals {
        lassign $value clock time
        if {$clock eq "core_clk"} { set latest [expr {max($latest, $time)}] }
    }
    return $latest
}
set arrivals [register_arrivals]
set before [latest_core_arrival $arrivals]
set latest_now $before
set sized_up 0
foreach round {1 2 3} {
    set changed {}
    dict for {pin value} $arrivals {
        lassign $value clock time
        if {$clock ne "core_clk" || $time < $latest_now - $late_window} continue
        set register [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        set driver [[[$register findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        set master [[$leaf getMaster] getName]
        if {[dict exists $changed [$leaf getName]]} continue
        if {$master ni {sg13g2_buf_4 sg13g2_buf_8}} continue
        dict set changed [$leaf getName] $master
    }
    if {![dict size $changed]} break
    dict for {name master} $changed {
        replace_cell [get_cells $name] [dict get {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16} $master]
    }
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    set latest [latest_core_arrival $arrivals]
    if {$latest >= $latest_now} {
        dict for {name master} $changed { replace_cell [get_cells $name] $master }
        estimate_parasitics -placement
        set arrivals [register_arrivals]
        break
    }
    incr sized_up [dict size $changed]
    set latest_now $latest
}
puts [format "cts: %d leaf buffers of the latest registers sized up, latest core_clk register %.3f to %.3f ns" \
    $sized_up [expr {$before * 1e9}] [expr {$latest_now * 1e9}]]

# The first cell gives the delay of a pad on each branch, and two more
# rounds correct the count, since the delay of a pad changes with its load
# and place. A unit that ends past the target loses pads again. A unit
# with port registers is padded no further than puts its latest one at the
# window above the mean. The last round only reports.
set steps {}
set pads {}
set latest {}
foreach round {1 2 3 4} {
    set arrivals [register_arrivals]
    set latest [clock_figures $arrivals $latest $round]
    foreach branch $branches {
        lassign $branch driver clock kind sinks
        set name [$driver getName]
        set late [branch_late $sinks $arrivals]
        if {$late <= 0.0} { error "cts: no register arrival below $name" }
        lassign [dict get $latest $clock] clock_latest clock_median clock_mean
        set room [expr {$clock_latest - $late}]
        set port_late [port_late $sinks $arrivals]
        if {$kind eq "unit" && $port_late ne ""} {
            set room [expr {min($room, $clock_mean + $port_window - $port_late)}]
        }
        if {$round == 1} {
            dict set steps $name $late
            dict set pads $name 0
            set wanted [expr {($kind eq "free" ? $clock_median - $late : $room) > 0.3e-9 ? 1 : 0}]
        } else {
            if {[dict get $pads $name] == 1 && $round == 2} { dict set steps $name [expr {$late - [dict get $steps $name]}] }
            if {[dict get $pads $name] == 0} continue
            set step [dict get $steps $name]
            if {$step <= 0.0} { error "cts: a pad cell adds no delay ahead of $name" }
            if {$kind eq "free"} {
                set wanted [expr {int(round(($clock_median - $late) / $step))}]
            } else {
                set wanted [expr {int(floor($room / $step))}]
            }
            if {$round == 4} {
                puts [format "cts: %-28s %2d pad cells of %.3f ns, latest register %.3f ns, clock target %.3f median %.3f mean %.3f" \
                    $name [dict get $pads $name] [expr {$step * 1e9}] [expr {$late * 1e9}] \
                    [expr {$clock_latest * 1e9}] [expr {$clock_median * 1e9}] [expr {$clock_mean * 1e9}]]
                continue
            }
        }
        if {$wanted > 0} {
            pad_ahead $driver $wanted
            dict incr pads $name $wanted
        } elseif {$wanted < 0 && $kind eq "unit"} {
            set chain {}
            set net [[$driver findITerm A] getNet]
            while {[$net getFirstOutput] ne "NULL"} {
                set pad [[$net getFirstOutput] getInst]
                if {[[$pad getMaster] getName] ne $pad_cell} break
                lappend chain [$pad getName]
                set net [[$pad findITerm A] getNet]
            }
            set chain [lrange $chain 0 [expr {min(-$wanted, [llength $chain]) - 1}]]
            if {[llength $chain]} {
                remove_buffers {*}$chain
                dict incr pads $name [expr {-[llength $chain]}]
            }
        }
    }
    estimate_parasitics -placement
}

# Early registers
# Port registers more than the window below the mean, and any register more
# than the spread target below the latest of its clock, are delayed at their
# head, the first cell below the trunk on their clock path (the root of a
# tap's tree or a group gate): pad cells go in right ahead of it, as many as
# bring its port registers to the mean and its earliest register within
# the spread target, but none that put a port register past the window or
# any register below the head past the latest of its clock. The spread
# target keeps 0.2 ns of the specification's 1.8 ns register spread. The
# trial tree of this stage on route run 3's database left the core reset
# synchronizer at 0.58 ns against a latest register at 2.84 ns.
# Rounds as above: one pad measures the step, two correct, one reports.
proc head_of {sink} {
    global block
    set inst [$block findInst [string range $sink 0 [expr {[string last / $sink] - 1}]]]
    set net [[$inst findITerm [string range $sink [expr {[string last / $sink] + 1}] end]] getNet]
    set head ""
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        set name [$driver getName]
        if {[regexp {^(clock_(trunk|tap|root|sram|port_pad)|u_cg_)} $name]} break
        if {[[$driver getMaster] getName] eq $::pad_cell} break
        set head $driver
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $head
}
proc head_input {head} {
    set input [$head findITerm A]
    if {$input eq "NULL"} { set input [$head findITerm CLK] }
    return $input
}
proc pad_before {head count} {
    global dbu pad_cell
    lassign [$head getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $pad_cell -net [[[head_input $head] getNet] getName] \
            -load_pins [list [$head getName]/[[[head_input $head] getMTerm] getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_port_pad
    }
}
proc unpad_before {head count} {
    global pad_cell
    set chain {}
    set net [[head_input $head] getNet]
    while {[llength $chain] < $count && [$net getFirstOutput] ne "NULL"} {
        set pad [[$net getFirstOutput] getInst]
        if {![string match clock_port_pad* [$pad getName]]} break
        lappend chain [$pad getName]
        set net [[$pad findITerm A] getNet]
    }
    if {[llength $chain]} { remove_buffers {*}$chain }
    return [llength $chain]
}

set spread_target 1.6e-9
set heads {}
set arrivals [register_arrivals]
set latest [clock_figures $arrivals $latest 2]
dict for {sink value} $arrivals {
    lassign $value clock time
    lassign [dict get $latest $clock] clock_latest clock_median clock_mean
    set early_port [expr {[is_port_sink $sink] && $time < $clock_mean - $port_window}]
    if {!$early_port && $time >= $clock_latest - $spread_target} continue
    set head [head_of $sink]
    if {$head eq ""} continue
    dict set heads [$head getName] $clock
}
puts "cts: [dict size $heads] heads of early registers"
set head_pads {}
set head_steps {}
foreach round {1 2 3 4} {
    if {$round > 1} {
        set arrivals [register_arrivals]
        set latest [clock_figures $arrivals $latest 2]
    }
    dict for {name clock} $heads {
        set head [$block findInst $name]
        set sinks [branch_sinks $head]
        if {[llength $sinks] == 0} { set sinks [list "$name/[[[head_input $head] getMTerm] getName]"] }
        set times [lmap sink $sinks {expr {[dict exists $arrivals $sink] ? [lindex [dict get $arrivals $sink] 1] : [continue]}}]
        if {![llength $times]} { error "cts: no register arrival below $name" }
        set early [tcl::mathfunc::min {*}$times]
        set late [tcl::mathfunc::max {*}$times]
        set ports [lmap sink $sinks {expr {[is_port_sink $sink] && [dict exists $arrivals $sink] ? [lindex [dict get $arrivals $sink] 1] : [continue]}}]
        lassign [dict get $latest $clock] clock_latest clock_median clock_mean
        if {$round == 1} {
            dict set head_steps $name $late
            dict set head_pads $name 1
            pad_before $head 1
            continue
        }
        if {$round == 2} { dict set head_steps $name [expr {$late - [dict get $head_steps $name]}] }
        set step [dict get $head_steps $name]
        if {$step <= 0.0} { error "cts: a pad cell adds no delay ahead of $name" }
        set wanted [expr {int(ceil(($clock_latest - $spread_target - $early) / $step))}]
        if {[llength $ports]} {
            set port_min [tcl::mathfunc::min {*}$ports]
            set port_max [tcl::mathfunc::max {*}$ports]
            set wanted [expr {max($wanted, int(round(($clock_mean - ($port_min + $port_max) / 2.0) / $step)))}]
            set wanted [expr {min($wanted, int(floor(($clock_mean + $port_window - $port_max) / $step)))}]
        }
        set wanted [expr {min($wanted, int(floor(($clock_latest - $late) / $step)))}]
        set wanted [expr {max($wanted, -[dict get $head_pads $name])}]
        if {$round == 4} {
            puts [format "cts: early head %-24s %2d pad cells of %.3f ns, registers %.3f to %.3f ns, %d on port paths, clock mean %.3f latest %.3f" \
                $name [dict get $head_pads $name] [expr {$step * 1e9}] [expr {$early * 1e9}] \
                [expr {$late * 1e9}] [llength $ports] [expr {$clock_mean * 1e9}] [expr {$clock_latest * 1e9}]]
            continue
        }
        if {$wanted > 0} {
            pad_before $head $wanted
            dict incr head_pads $name $wanted
        } elseif {$wanted < 0} {
            dict incr head_pads $name [expr {-[unpad_before $head [expr {-$wanted}]]}]
        }
    }
    if {$round < 4} { estimate_parasitics -placement }
}

# Port registers outside the window, by clock
set outside {}
dict for {sink value} $arrivals {
    lassign $value clock time
    if {![is_port_sink $sink]} continue
    if {abs($time - [lindex [dict get $latest $clock] 2]) > $port_window} { dict incr outside $clock }
}
set early_count {}
dict for {sink value} $arrivals {
    lassign $value clock time
    if {$time < [lindex [dict get $latest $clock] 0] - $spread_target} { dict incr early_count $clock }
}
foreach clock {core_clk axi_clk} {
    puts [format "cts: %s port registers outside %.2f ns of the mean %.3f ns: %d, registers over %.1f ns before the latest: %d" \
        $clock [expr {$port_window * 1e9}] [expr {[lindex [dict get $latest $clock] 2] * 1e9}] \
        [expr {[dict exists $outside $clock] ? [dict get $outside $clock] : 0}] [expr {$spread_target * 1e9}] \
        [expr {[dict exists $early_count $clock] ? [dict get $early_count $clock] : 0}]]
}
report_clock_latency -clocks {core_clk axi_clk}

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

# ---------------------------------------------------------------------------
# Legal placement and mirroring
# ---------------------------------------------------------------------------
# optimize_mirroring takes its candidates in the order of the nets'
# addresses in memory. After the multithreaded repairs that order differs
# from run to run, even with address randomization off, so one legal
# placement came out with 30,324, 30,325 and 30,326 cells mirrored. A
# session that has only read the database mirrors the same cells every
# time, so the mirroring runs in one and its orientations are copied back.
proc mirror_in_own_session {base} {
    write_db $base.odb
    set handle [open $base.tcl w]
    puts $handle "read_db $base.odb"
    puts $handle "optimize_mirroring"
    puts $handle "set handle \[open $base.txt w\]"
    puts $handle {foreach inst [[ord::get_db_block] getInsts] { puts $handle [list [$inst getName] [$inst getOrient] {*}[$inst getLocation]] }}
    puts $handle {close $handle}
    close $handle
    exec openroad -no_init -no_splash -threads 1 -exit $base.tcl >& $base.log

    set block [ord::get_db_block]
    set changed 0
    set handle [open $base.txt]
    while {[gets $handle line] >= 0} {
        lassign $line name orient x y
        set inst [$block findInst $name]
        if {[$inst getOrient] eq $orient && [$inst getLocation] eq [list $x $y]} continue
        $inst setOrient $orient
        $inst setLocation $x $y
        incr changed
    }
    close $handle
    puts [exec grep {DPL-00[0-9]*\]} $base.log]
    return $changed
}

global_connect
pull_off_macros
adopt_fenced_cells
detailed_placement
puts "cts: [mirror_in_own_session $build/cts/mirror] cells mirrored in a session of their own"
check_placement -verbose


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

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
# The final insertion has come out 0.11 to 0.22 ns above this stage's figure,
# so a tree over 2.77 ns is not taken on to routing.
set insertion_ceiling 2.77
if {$insertion > $insertion_ceiling} {
    write_db $build/cts/cts_rejected.odb
    error [format "cts: insertion %.3f ns over the ceiling of %.2f ns for this stage" $insertion $insertion_ceiling]
}
write_db $build/cts/cts.odb
