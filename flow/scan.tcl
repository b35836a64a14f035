# ---------------------------------------------------------------------------
# scan.tcl : scan flop replacement and the chain plan
# ---------------------------------------------------------------------------
source flow/kit.tcl

read_db $build/floorplan/floorplan.odb
set_wire_models
read_constraints constraints/ardara_mc_func.sdc

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Register-group gates
# ---------------------------------------------------------------------------
# Synthesis tied the test enable of each inferred gate low. Join it to
# scan_en, as the unit gates of the RTL are, so that shifting opens every gate.
set scan_enable [$block findNet scan_en]
set joined 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set pin [$inst findITerm SCE]
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
    $pin disconnect
    $pin connect $scan_enable
    incr joined
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "scan: $joined register-group gates joined to scan_en"

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
scan_replace

# Twelve chains, each within one clock domain, divided in proportion to the
# domains' flops. The chain length is one figure for both domains, so the
# lengths that give exactly twelve chains are tried, and the one whose chains
# lie closest together is kept.
set chains 12
set domain_flops {}
foreach clock {core_clk axi_clk} {
    set count 0
    foreach cell [all_registers -clock $clock -cells] {
        if {[string match sg13g2_sdf* [get_property $cell ref_name]]} { incr count }
    }
    if {$count} { dict set domain_flops $clock $count }
}
set total [tcl::mathop::+ {*}[dict values $domain_flops]]
set length ""
set best_spread 1.0
for {set candidate [expr {int(ceil(double($total) / $chains))}]} {$candidate <= $total} {incr candidate} {
    set needed 0
    set lengths {}
    dict for {clock count} $domain_flops {
        set domain_chains [expr {int(ceil(double($count) / $candidate))}]
        incr needed $domain_chains
        lappend lengths [expr {double($count) / $domain_chains}]
    }
    if {$needed < $chains} break
    if {$needed > $chains} continue
    set spread [expr {1.0 - [tcl::mathfunc::min {*}$lengths] / [tcl::mathfunc::max {*}$lengths]}]
    if {$length eq "" || $spread < $best_spread} {
        set length $candidate
        set best_spread $spread
    }
}
if {$length eq ""} {
    error "scan: no chain length gives $chains chains for [dict values $domain_flops] flops"
}
dict for {clock count} $domain_flops {
    set domain_chains [expr {int(ceil(double($count) / $length))}]
    puts [format "scan: %-8s %6d flops (%4.1f%%) in %2d chains of about %d" $clock $count \
        [expr {100.0 * $count / $total}] $domain_chains [expr {int(ceil(double($count) / $domain_chains))}]]
}
puts [format "scan: chain length at most %d, chains %.1f%% apart" $length [expr {100.0 * $best_spread}]]

set_dft_config -max_length $length -clock_mixing no_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern  "scan_in\[{}\]" \
    -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config

file mkdir $build/scan
set report $build/scan/dft_plan.rpt
tee -file $report -quiet {report_dft_plan -verbose}
set handle [open $report]
set planned [regexp -all -line {^Scan chain '} [read $handle]]
close $handle
if {$planned != $chains} { error "scan: the plan has $planned chains, not $chains" }

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db $build/scan/scan.odb
