# ---------------------------------------------------------------------------
# views.tcl : hand-off views of the routed block
# ---------------------------------------------------------------------------
source flow/kit.tcl

set corner $::env(KIT_CORNERS)
set views  $build/handoff
file mkdir $views

read_db $build/final/final.odb

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The kit gives one extraction rule set. The slow view takes its resistance
# and capacitance 11% up, the fast view 11% down and the typical view as
# extracted.
set rules /opt/orfs/flow/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set scale [dict get {slow 1.11 typ 1.00 fast 0.89} $corner]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $views/ardara_mc_$corner.spef
read_spef -corner $corner $views/ardara_mc_$corner.spef

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
# One corner a session, because with both loaded the fast model takes the
# slow corner's clock-to-output delays.
set ::clock_tree_built 1
read_constraints constraints/ardara_mc_func.sdc
write_timing_model -corner $corner -library_name ardara_mc_$corner $views/ardara_mc_$corner.lib

# ---------------------------------------------------------------------------
# Abstract, netlist and constraints
# ---------------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef $views/ardara_mc.lef
    file copy -force $build/final/final.v $views/ardara_mc.v
    file copy -force constraints/ardara_mc_func.sdc constraints/ardara_mc_shift.sdc $views
}
puts "handoff: $corner corner written to $views"
