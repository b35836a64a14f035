# ---------------------------------------------------------------------------
# views.tcl : hand-off views of the routed block
# ---------------------------------------------------------------------------
source flow/kit.tcl

set corner $::env(KIT_CORNERS)
if {[llength $corner] != 1} {
    error "views.tcl: KIT_CORNERS must name one corner, not '$corner'"
}
set views $build/handoff
file mkdir $views

read_db $build/final/final.odb

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The kit gives one nominal rule set. The slow view takes its capacitance
# 12% up and the fast view 12% down, as sign-off does.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set scale [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $views/ardara_mc_$corner.spef
read_spef -corner $corner $views/ardara_mc_$corner.spef

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
# One corner a session, because with both loaded the fast model takes the
# slow corner's clock-to-output delays. The SDC's driving cells are left out,
# because write_timing_model would add the port driver to every arc, and the
# chip's own driver takes its place.
set ::clock_tree_built 1
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints constraints/ardara_mc_func.sdc
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell
write_timing_model -scene $corner -library_name ardara_mc_$corner $views/ardara_mc_$corner.lib

# ---------------------------------------------------------------------------
# Abstract, netlist and constraints
# ---------------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef $views/ardara_mc.lef
    file copy -force $build/final/final.v $views/ardara_mc.v
    file copy -force constraints/ardara_mc_func.sdc constraints/ardara_mc_shift.sdc $views
}
puts "handoff: $corner corner written to $views"
