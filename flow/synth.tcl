# ---------------------------------------------------------------------------
# synth.tcl : Yosys synthesis to the SG13G2 slow corner
# ---------------------------------------------------------------------------
package require json
yosys -import

set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set columns     [expr {[info exists ::env(INTERP_COLUMNS)] ? $::env(INTERP_COLUMNS) : 4}]
set out         [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/ardara_mc/synth"}]
file mkdir $out

# Partitions are 4, 8 or 16 samples wide, so only 4 and 6 columns serve.
if {$columns ni {4 6}} { error "INTERP_COLUMNS is $columns, not 4 or 6" }

set handle [open $design_json]
set design [::json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use  {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_sdfbbp_1 sg13g2_dfrbp_2}
set period_ps [expr {round([dict get [lindex [dict get $design clocks] 0] period_ns] * 1000)}]

# ---------------------------------------------------------------------------
# Libraries and RTL
# ---------------------------------------------------------------------------
read_liberty -lib $cell_lib
foreach macro [dict get $design macros] {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_slang --threads 4 --top $top -G INTERP_COLUMNS=$columns {*}[dict get $design files]
hierarchy -check -top $top

# Assertions and prints of the RTL serve simulation only.
chformal -remove
delete {t:$print}

# ---------------------------------------------------------------------------
# Coarse synthesis, flat
# ---------------------------------------------------------------------------
flatten
synth -top $top -run begin:fine

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------
synth -top $top -noabc -run fine:check

# Register-group gates sit below the unit gates of the RTL. They are inferred
# after the fine-grained pass, where every enabled flop is one cell; before
# it only a few wide registers were found. Their test enables are tied low
# here and joined to scan_en by the scan stage, so that this netlist stays
# equal to the RTL in every mode. Groups of fewer than four flops keep their
# enable muxes, which cost less than a gate and its clock pin.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# Registers keep the names of their RTL signals.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

dfflibmap -liberty $cell_lib {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt -purge

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -liberty $cell_lib -D $period_ps -constr $constraints {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

# ---------------------------------------------------------------------------
# Clean-up for the back end
# ---------------------------------------------------------------------------
setundef -zero
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert

write_verilog -noexpr -noattr -nohex -nodec $out/synth.v

# ---------------------------------------------------------------------------
# Cell count
# ---------------------------------------------------------------------------
tee -q -o $out/stat.json stat -json -liberty $cell_lib
tee -o $out/stat.txt stat -liberty $cell_lib

set handle [open $out/stat.json]
set stat [::json::json2dict [read $handle]]
close $handle
set counts [dict get $stat modules \\$top num_cells_by_type]
set cells 0
set buffers 0
set ties 0
set macros 0
dict for {type count} $counts {
    incr cells $count
    if {[string match sg13g2_buf_* $type]} { incr buffers $count }
    if {[string match sg13g2_tie* $type]} { incr ties $count }
    if {[string match RM_IHPSG13_* $type]} { incr macros $count }
}

set handle [open $out/cells.txt w]
puts $handle [format "%-22s %d" interp_columns $columns]
puts $handle [format "%-22s %d" cells $cells]
puts $handle [format "%-22s %d" buffers $buffers]
puts $handle [format "%-22s %d" ties $ties]
puts $handle [format "%-22s %d" macros $macros]
puts $handle [format "%-22s %d" cells_without_buffers [expr {$cells - $buffers}]]
close $handle
puts "cells without buffers: [expr {$cells - $buffers}] (INTERP_COLUMNS $columns)"
