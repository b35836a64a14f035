# ---------------------------------------------------------------------------
# floorplan.tcl : outline, macro cluster and pins from the data flow
# ---------------------------------------------------------------------------
source flow/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_verilog $build/synth/synth.v
link_design $top

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The die is 4:3 with the core one margin inside it, held in whole rows and
# sites so that synthesis does not move the power taps and pins. It is sized
# for 53% at 1.47 times the synthesized cells, in the whole rows and sites
# nearest to 4:3.
set rows        541
set sites       5722
set margin      30.24
set growth      1.47
set site_width  0.48
set row_height  3.78
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set m $margin

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ABC's buffer chains go, so that repair builds the fanout trees from the
# placement.
remove_buffers

puts [format "floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.4f), planned utilization %.1f%%" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {100.0 * ($growth * $cell_area + $macro_area) / ($core_width * $core_height)}]]
if {abs($die_width / $die_height - 4.0 / 3.0) > 0.001} {
    error [format "die %.2f x %.2f um is not 4:3" $die_width $die_height]
}

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

set_wire_models
read_constraints constraints/ardara_mc_func.sdc

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Distances are between macro edges, and each halo lies inside them.
set halo           20.0
set edge_clearance 40.0
set column_gap     100.0
set tag_gap        60.0
set pair_channel   100.0

proc macros_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} { error "no macro matches $pattern" }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Core coordinates, lower-left corner of the placed macro
set plan {}
proc plan_macro {inst x y orientation} {
    global plan
    dict set plan [$inst getName] [list $inst $x $y $orientation]
}

# Bank cluster: two columns, three rows, chroma row flush with the north edge
file mkdir $build/floorplan
set chroma_banks [macros_matching u_ref_cache.u_bank_chroma*]
set luma_banks   [macros_matching u_ref_cache.u_bank_luma*]
lassign [macro_size [lindex $luma_banks 0]] bank_width bank_height

# Each channel holds its aligner and interpolator with the logic that only
# they read, between the banks whose pins face it. Its rows are sized for
# that area grown as these units grew from synthesis to the final layout of
# route run 2 (1.21 times to placement, 1.20 more to the end), at the
# placer's target density, across the cluster and inside the halos. One
# row more covers the rows that the halo edges cut.
#
# Along each pin edge a strip of four rows stays outside the units' region,
# for the cells whose loads are bank pins: tie cells, the fill write stage
# and the read address drivers. Without it a tie cell at a bank pin had no
# legal site within reach (channel fence trial, DPL-0017).
set channel_density 0.60
set channel_growth  1.45
set pin_strip       [expr {4 * $row_height}]
set cluster_width   [expr {2.0 * $bank_width + $column_gap}]
set channel_report  [open $build/floorplan/channels.rpt w]
puts $channel_report [format "%-8s %-28s %10s %10s %10s %8s %6s %8s" \
    channel units unit_um2 grown_um2 rows_um2 density strips height_um]
proc channel_height {name pattern strips minimum} {
    global channel_density channel_growth cluster_width halo row_height pin_strip channel_report
    set area [cell_area [unit_members $pattern]]
    set grown [expr {$channel_growth * $area}]
    set rows [expr {(ceil($grown / $channel_density / $cluster_width / $row_height) + 1) * $row_height}]
    set height [expr {max($minimum, $rows + 2.0 * $halo + $strips * $pin_strip)}]
    set row_area [expr {($height - 2.0 * $halo - $strips * $pin_strip) * $cluster_width}]
    set line [format "%-8s %-28s %10.0f %10.0f %10.0f %8.3f %6d %8.2f" \
        $name $pattern $area $grown $row_area [expr {$grown / $row_area}] $strips $height]
    puts $channel_report $line
    puts "floorplan: channel $line"
    return $height
}
set chroma_channel [channel_height chroma {^u_chroma_(align|interp)\.} 1 120.0]
set luma_channel   [channel_height luma {^u_luma_(align|interp)\.} 2 200.0]
close $channel_report

set west_x       [expr {($core_width - 2.0 * $bank_width - $column_gap) / 2.0}]
set east_x       [expr {$west_x + $bank_width + $column_gap}]
set chroma_y     [expr {$core_height - $bank_height}]
set luma_a_y     [expr {$chroma_y - $chroma_channel - $bank_height}]
set luma_b_y     [expr {$luma_a_y - $luma_channel - $bank_height}]

plan_macro [lindex $chroma_banks 0] $west_x $chroma_y R0
plan_macro [lindex $chroma_banks 1] $east_x $chroma_y R0
plan_macro [lindex $luma_banks 0]   $west_x $luma_a_y R0
plan_macro [lindex $luma_banks 1]   $east_x $luma_a_y R0
plan_macro [lindex $luma_banks 2]   $west_x $luma_b_y MX
plan_macro [lindex $luma_banks 3]   $east_x $luma_b_y MX

# Tag RAMs below the west end of luma row B, facing each other across the
# channel that holds the lookup pipeline
set tag_luma   [macros_matching u_ref_cache.u_tag_luma.*]
set tag_chroma [macros_matching u_ref_cache.u_tag_chroma.*]
lassign [macro_size $tag_luma] tag_width tag_height
set tag_luma_y   [expr {$luma_b_y - $tag_gap - $tag_height}]
set tag_chroma_y [expr {$tag_luma_y - $pair_channel - $tag_height}]
plan_macro $tag_luma   $west_x $tag_luma_y   R0
plan_macro $tag_chroma $west_x $tag_chroma_y MX

# List RAMs in the south-west corner, facing each other across their channel
set lists [macros_matching u_list_builder.u_list*]
lassign [macro_size [lindex $lists 0]] list_width list_height
set list_top [expr {2.0 * $list_height + $pair_channel}]
plan_macro [lindex $lists 0] 0.0 0.0 MX
plan_macro [lindex $lists 1] 0.0 [expr {$list_height + $pair_channel}] R0

# Output RAMs in the south-east corner, their channel open to the east edge
set outputs [macros_matching u_pred_out.u_out*]
lassign [macro_size [lindex $outputs 0]] output_width output_height
set output_x   [expr {$core_width - $output_width}]
set output_top [expr {2.0 * $output_height + $pair_channel}]
plan_macro [lindex $outputs 0] $output_x 0.0 MX
plan_macro [lindex $outputs 1] $output_x [expr {$output_height + $pair_channel}] R0

# Room for list_builder, addr_map and cmd_in between the lists and the tags
set west_logic [expr {$tag_chroma_y - $list_top - 2.0 * $halo}]
if {$west_x < $edge_clearance || $west_logic < 100.0} {
    error [format "core %.0f x %.0f um is too small for the macro plan (side channel %.0f um, list to tag %.0f um)" \
        $core_width $core_height $west_x $west_logic]
}
if {[llength $plan] / 2 != [llength [macros_matching *]]} {
    error "the plan places [expr {[llength $plan] / 2}] of [llength [macros_matching *]] macros"
}

set halo_dbu [expr {round($halo * $dbu)}]
dict for {name placement} $plan {
    lassign $placement inst x y orientation
    set x [expr {round(($m + $x) * 200.0) / 200.0}]
    set y [expr {round(($m + $y) * 200.0) / 200.0}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    puts [format "floorplan: %-36s %8.2f %8.2f %s" $name $x $y $orientation]
}

# Every macro is flush with a core edge or clear of it, and no halo touches
# another macro.
set core [$block getCoreArea]
set clearance_dbu [expr {round($edge_clearance * $dbu)}]
set placed [macros_matching *]
foreach inst $placed {
    set box [$inst getBBox]
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                      [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap < 0 || ($gap > 0 && $gap < $clearance_dbu)} {
            error "[$inst getName] is [expr {double($gap) / $dbu}] um from a core edge"
        }
    }
    foreach other $placed {
        if {$other eq $inst} continue
        set near [$other getBBox]
        set dx [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
        set dy [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
        if {max($dx, $dy) < 2 * $halo_dbu} {
            error "[$inst getName] and [$other getName] are closer than two halos"
        }
    }
}

# No rows under a macro or its halo
cut_rows -halo_width_x $halo -halo_width_y $halo

# ---------------------------------------------------------------------------
# Pins by interface
# ---------------------------------------------------------------------------
# Coordinates on the die. Metal2 pins on the north and south edges, Metal3
# on the east and west.
set core_x0 $m
set core_y0 $m
set list_band_top  [expr {$core_y0 + $list_top + $halo}]
set cluster_bottom [expr {$core_y0 + $luma_b_y}]
set side_channel   [expr {$core_x0 + $west_x - $halo}]
set output_bottom  [expr {$core_y0 + $output_height + $halo}]
set output_channel [expr {$core_y0 + $output_height + $pair_channel - $halo}]
set south_west     [expr {$core_x0 + $list_width + 2.0 * $halo}]
set south_east     [expr {$core_x0 + $output_x - 2.0 * $halo}]
set middle         [expr {round($die_width / 2.0 / 0.48) * 0.48}]

# Clock and reset at the middle of the south edge, below the root gates
place_pin -pin_name clk   -layer Metal2 -location [list $middle 0] -pin_size {0.3 1.0} -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal2 -location [list [expr {$middle + 9.6}] 0] -pin_size {0.3 1.0} -force_to_die_boundary

set command_pins    [get_ports cmd_*]
set axi_pins        [get_ports {axi_*}]
set prediction_pins [get_ports pred_*]
set test_pins       [get_ports scan_*]

set_io_pin_constraint -pin_names $command_pins    -region [format "left:%.2f-%.2f" $list_band_top $cluster_bottom]
set_io_pin_constraint -pin_names $axi_pins        -region [format "top:%.2f-%.2f" $core_x0 $side_channel]
set_io_pin_constraint -pin_names $prediction_pins -region [format "right:%.2f-%.2f" $output_bottom $output_channel]
set_io_pin_constraint -pin_names $test_pins       -region [format "bottom:%.2f-%.2f" $south_west $south_east]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1.0

# ---------------------------------------------------------------------------
# Clock roots
# ---------------------------------------------------------------------------
# The unit gates are fixed in one row beside their clock pin, the core gates
# south of the cluster centre, so that the trunk up to them stays within the
# 0.15 ns that the insertion budget gives it.
set gate_pitch 12.0
proc place_root_gates {clock x_centre row_y} {
    global gate_pitch core_x0 site_width
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![string match u_cg_*.u_cell [$inst getName]]} continue
        if {[[[$inst findITerm CLK] getNet] getName] eq $clock} { lappend gates $inst }
    }
    set row_dbu [expr {round($row_y * $dbu)}]
    set orientation ""
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $row_dbu} { set orientation [$row getOrient] }
    }
    if {$orientation eq ""} { error "no row at $row_y um for the gates of $clock" }
    set x [expr {$x_centre - $gate_pitch * ([llength $gates] - 1) / 2.0}]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
        set site_x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
        $inst setOrient $orientation
        $inst setLocation [expr {round($site_x * $dbu)}] $row_dbu
        $inst setPlacementStatus FIRM
        set x [expr {$x + $gate_pitch}]
    }
    puts "floorplan: [llength $gates] unit gates of $clock at [format %.2f $x_centre] [format %.2f $row_y]"
}

set axi_clock_x [expr {double([[[$block findBTerm axi_clk] getBBox] xMin]) / $dbu}]
set axi_clock_x [expr {min(max($axi_clock_x, $core_x0 + 80.0), $side_channel - 80.0)}]
place_root_gates clk $middle [expr {$core_y0 + 4 * $row_height}]
place_root_gates axi_clk $axi_clock_x [expr {$core_y0 + $core_height - 5 * $row_height}]

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
file mkdir $build/floorplan
write_db $build/floorplan/floorplan.odb
