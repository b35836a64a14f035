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

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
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
