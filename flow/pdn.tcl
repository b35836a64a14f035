# ---------------------------------------------------------------------------
# pdn.tcl : supply grid on Metal5, TopMetal1 and TopMetal2
# ---------------------------------------------------------------------------
source flow/kit.tcl

read_db $build/scan/scan.odb
set_wire_models

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
# The SRAM array supply VDDARRAY! is tied to VDD with the periphery.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$|^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard-cell grid
# ---------------------------------------------------------------------------
# A TopMetal2 ring takes the six taps of each rail from the chip grid, three
# on the north edge and three on the south. The kit wants 5 um of space
# beside a TopMetal2 line wider than 5 um over a run of more than 50 um
# (TM2.bR), so the two rings stand 5 um apart.
set ring_width   10.0
set ring_spacing 5.0
set ring_offset  4.0
set strap_width  5.0
set strap_pitch  75.6

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring    -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
                -core_offsets $ring_offset
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 13.6 \
                -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset 13.6 \
                -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# Metal5 straps cross the vertical Metal4 supply pins of each macro. The
# array supply pins cover only the 18.9 um of a macro farthest from its
# signal pins, so a VDD strap comes every 20 um. A 2 um strap blocks about
# six 0.42 um tracks, which leaves about 73% of the Metal5 tracks over a
# macro to signals, against at least 60%.
set macro_strap_width 2.0
set macro_strap_pitch 20.0

define_pdn_grid -name sram -macro -cells $macros -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Every supply pin of every instance is on its net, and each net is one piece.
set unconnected 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] ni {POWER GROUND}} continue
        if {[$pin getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$pin getMTerm] getName] has no supply net"
            incr unconnected
        }
    }
}
if {$unconnected} { error "pdn: $unconnected supply pins unconnected" }
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# ---------------------------------------------------------------------------
# Taps for sign-off
# ---------------------------------------------------------------------------
# Each rail is fed at 1/6, 1/2 and 5/6 of the die width on the north and
# south segments of its ring.
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
file mkdir $build/pdn
set taps [open $build/pdn/power_sources.toml w]
foreach net {VDD VSS} {
    set north {}
    set south {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            if {[$box xMax] - [$box xMin] < [$box yMax] - [$box yMin]} continue
            set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
            if {$width < 0.9 * $die_width - 2.0 * 30.24} continue
            set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {$north eq "" || $y > $north} { set north $y }
            if {$south eq "" || $y < $south} { set south $y }
        }
    }
    set points {}
    foreach y [list $north $south] {
        foreach fraction {0.16666667 0.5 0.83333333} {
            lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {$fraction * $die_width}] $y]
        }
    }
    puts $taps "sources.$net = \[[join $points {, }]\]"
}
close $taps

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db $build/pdn/pdn.odb
