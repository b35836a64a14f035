# ---------------------------------------------------------------------------
# diodes.tcl : antenna diodes at the SRAM pins
# ---------------------------------------------------------------------------
# check_antennas sees an SRAM pin through the antenna values of its LEF
# only, not through the metal and gates inside the macro, and the kit's
# antenna deck on the GDS counts a driver that only a higher metal joins.
# Measured on the GDS with the macros' own metal and gates, and with a
# driver or diode counted only from the metal that joins it, release 3.0
# had three SRAM address inputs over the limit of 200 on Metal3 (239 to
# 253). An SRAM's own wire takes up to 41% of that limit, and
# repair_antennas leaves some such nets at any margin, so every input of a
# macro gets a diode beside its pin, and every gate that a macro drives
# gets a diode beside it, before the nets are routed. A new route moves the
# misses to other nets, so the rule is kept for all of them.
#
# Each stage that adds or moves cells on these nets calls macro_diodes
# before it legalizes, and it adds only the diodes that are missing. A pin
# or gate counts as served by a diode on its net within diode_reach of it
# (Manhattan). Rows stop at the macro halo, so the place for an input's
# diode is the point just past the halo straight out from its pin.
set diode_cell  sg13g2_antennanp
set diode_reach 30.0
set diode_halo  20.0

# The point 2 um past the halo straight out from a macro pin, in microns.
# The ECO stage puts its buffers of SRAM outputs there too.
proc point_beside_macro {term halo} {
    set box [[$term getInst] getBBox]
    lassign [$term getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    set out [expr {$halo + 2.0}]
    set edges [list [list [expr {$y - $y0}] $x [expr {$y0 - $out}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $out}]] \
                    [list [expr {$x - $x0}] [expr {$x0 - $out}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $out}] $y]]
    return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
}

# The same point in DBU
proc diode_point_beside {term} {
    global diode_halo
    return [lmap value [point_beside_macro $term $diode_halo] {ord::microns_to_dbu $value}]
}

# Each place that needs a diode, as {kind net x y name}: an input pin of a
# macro (the point past the halo) or an input pin of a standard cell on a
# net that a macro drives (the pin itself)
proc diode_targets {} {
    global diode_cell
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set name "[$inst getName]/[[$term getMTerm] getName]"
            if {[$term isInputSignal]} {
                lassign [diode_point_beside $term] x y
                lappend targets [list input $net $x $y $name]
            } elseif {[$term isOutputSignal]} {
                foreach sink [$net getITerms] {
                    set cell [$sink getInst]
                    if {[[$cell getMaster] isBlock] || [[$cell getMaster] getName] eq $diode_cell} continue
                    if {![$sink isInputSignal]} continue
                    lassign [$sink getAvgXY] found x y
                    lappend targets [list gate $net $x $y "[$cell getName]/[[$sink getMTerm] getName]"]
                }
            }
        }
    }
    return $targets
}

# Distance in microns from a point to the nearest diode on the net, or -1.
# A tie cell counts as a diode: its output's diffusion (0.30 um2 for tielo,
# 0.39 um2 for tiehi, against the deck's 0.16) joins the net on Metal1, and
# the placement stage gives each tied macro pin a tie cell of its own
# beside it.
set diode_like [list $diode_cell sg13g2_tielo sg13g2_tiehi]
proc diode_distance {net x y} {
    global diode_like
    set best -1
    foreach term [$net getITerms] {
        set cell [$term getInst]
        if {[[$cell getMaster] getName] ni $diode_like} continue
        set box [$cell getBBox]
        set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        set distance [ord::dbu_to_microns [expr {$dx + $dy}]]
        if {$best < 0 || $distance < $best} { set best $distance }
    }
    return $best
}

# Adds a diode for each target that has none within reach, placed on the
# target's point for the legalizer that follows. Returns the count.
proc macro_diodes {prefix} {
    global diode_cell diode_reach
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode_cell]
    set added 0
    set index 0
    foreach target [diode_targets] {
        lassign $target kind net x y name
        set distance [diode_distance $net $x $y]
        if {$distance >= 0 && $distance <= $diode_reach} continue
        while {[$block findInst "${prefix}_$index"] ne "NULL"} { incr index }
        set diode [odb::dbInst_create $block $master "${prefix}_$index"]
        set width [[$diode getMaster] getWidth]
        $diode setLocation [expr {$x - $width / 2}] [expr {$y - [[$diode getMaster] getHeight] / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr added
    }
    global_connect
    return $added
}

# Targets without a diode within reach after legalization, and the
# farthest diode that serves one, as {missing farthest}
proc diode_figures {} {
    global diode_reach
    set missing 0
    set farthest 0.0
    set count 0
    foreach target [diode_targets] {
        lassign $target kind net x y name
        incr count
        set distance [diode_distance $net $x $y]
        if {$distance < 0 || $distance > $diode_reach} {
            incr missing
        } elseif {$distance > $farthest} {
            set farthest $distance
        }
    }
    return [list $count $missing $farthest]
}
