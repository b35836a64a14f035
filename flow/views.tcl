# ---------------------------------------------------------------------------
# views.tcl : hand-off views of the routed block
# ---------------------------------------------------------------------------
source flow/kit.tcl

# One corner a session, because a model written with several corners loaded
# takes the slow clock-to-output delays into the fast view.
set corner $::env(KIT_CORNERS)
if {[llength $corner] != 1 || [llength $corners] != 1} {
    error "views.tcl: KIT_CORNERS must name one corner, not '$corner'"
}
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set views $build/handoff
set spef  $views/ardara_mc_$corner.spef
file mkdir $views

read_db $build/final/final.odb

# ---------------------------------------------------------------------------
# Abstract, netlist and parasitics
# ---------------------------------------------------------------------------
# The functional session of each corner writes these, and the shift
# session reads its parasitics back. The abstract is written before
# extraction, which drops the router's patches from the database.
if {$mode eq "func"} {
    if {$corner eq "slow"} {
        write_abstract_lef $views/ardara_mc.lef
        exec cp $build/final/final.v $views/ardara_mc.v
    }

    # The kit gives one nominal rule set. The slow view takes its
    # capacitance 12% up and the fast view 12% down, as sign-off does.
    set scale [dict get $capacitance_scale $corner]
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rcx_rules
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $spef
}

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
# The constraints are read between two reads of the parasitics, as in the
# final stage, because the SDC's loads are timed wrongly until the SPEF is
# read again.
set_wire_models
read_spef -corner $corner $spef
set ::clock_tree_built 1

# The SDC's driving cells are left out, because write_timing_model would
# count the port driver into every arc and the chip's own driver takes its
# place.
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints constraints/ardara_mc_$mode.sdc
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell
read_spef -corner $corner $spef

# ardara_mc_CORNER.lib in func, ardara_mc_shift_CORNER.lib in shift
set name [expr {$mode eq "func" ? "ardara_mc_$corner" : "ardara_mc_${mode}_$corner"}]
write_timing_model -scene $corner -library_name $name $views/$name.lib

# ---------------------------------------------------------------------------
# Derated port timing
# ---------------------------------------------------------------------------
# write_timing_model leaves out the SDC's derates and gives each output one
# arc, taken from the late paths. The chip derates the model's delay arcs,
# but not its setup and hold values, so on route run 3 the model read
# setup up to 300 ps and hold up to 203 ps short of the flat analysis at
# the slow corner. Setup and hold are therefore set to the flat figures
# with the derates and without uncertainty, which the chip adds. Each
# output also gets an early arc, moved from the late one by the flat
# difference between early and late paths without derates, so that hold at
# the chip does not rest on the late paths (61 ps apart at the fast corner
# with the kit's standard-cell Liberty, under 1 ps with the platform's).

# Worst setup and hold time of each input and latest and earliest arrival
# of each output, by port, clock, side and data edge (ns). A path that
# reaches no check (case analysis, an unused bit) reads a required time of
# exactly 0.
proc port_timing {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    sta::find_requireds
    set found {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set input [expr {[get_property $port direction] eq "input"}]
        set vertex [lindex [[sta::find_pin $name] vertices] 0]
        foreach side {max min} {
            foreach edge {rise fall} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {[string match "*(clock*" [$path tag]]} continue
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} continue
                    set source [sta::find_clock $clock]
                    set launch [$source time [expr {$mark eq "^" ? "rise" : "fall"}]]
                    if {$input} {
                        set required [$path required]
                        if {$required == 0.0 || abs($required) > 1e20} continue
                        set value [expr {$side eq "max" ? [$source period] + $launch - $required : $required - $launch}]
                        set pick max
                    } else {
                        set value [expr {[$path arrival] - $launch}]
                        set pick $side
                    }
                    set key [list $name $clock $side $edge]
                    if {[dict exists $found $key]} { set value [tcl::mathfunc::$pick $value [dict get $found $key]] }
                    dict set found $key [expr {$value * 1e9}]
                }
                $paths finish
            }
        }
    }
    return $found
}

# One timing group of the model, amended
proc amend_arc {pin group constraints arrivals clock_of} {
    set text [join $group "\n"]
    if {![regexp {related_pin : "([^"]+)";} $text -> related] || ![dict exists $clock_of $related]} { return $group }
    regexp {timing_type : (\w+);} $text -> type
    set clock [dict get $clock_of $related]
    set edge ""
    set amended {}
    foreach line $group {
        if {[regexp {^\s*(rise_constraint|cell_rise)} $line]} {
            set edge rise
        } elseif {[regexp {^\s*(fall_constraint|cell_fall)} $line]} {
            set edge fall
        } elseif {[regexp {^\s*\w+_transition} $line]} {
            set edge ""
        }
        if {$edge ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
            if {$type in {setup_rising hold_rising}} {
                set key [list $pin $clock [expr {$type eq "setup_rising" ? "max" : "min"}] $edge]
                if {[dict exists $constraints $key]} { set line [format "%s%.5f%s" $head [dict get $constraints $key] $tail] }
            } elseif {$type eq "rising_edge"} {
                set late [list $pin $clock max $edge]
                set early [list $pin $clock min $edge]
                if {[dict exists $arrivals $late] && [dict exists $arrivals $early]} {
                    set shift [expr {[dict get $arrivals $late] - [dict get $arrivals $early]}]
                    set line "$head[join [lmap value [split $values ,] {format %.5f [expr {$value - $shift}]}] ,]$tail"
                }
            }
        }
        lappend amended $line
    }
    if {$type ne "rising_edge"} { return $amended }
    return [concat $group [linsert $amended 1 "        min_delay_arc : true;"]]
}

# Every timing group of the model, in place
proc amend_model {path constraints arrivals} {
    set clock_of {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { dict set clock_of [get_full_name $source] [get_name $clock] }
    }
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set result {}
    set group {}
    set pin ""
    foreach line $lines {
        regexp {^    pin\("([^"]+)"\) \{$} $line -> pin
        if {[llength $group] || $line eq "      timing() \{"} {
            lappend group $line
            if {$line eq "      \}"} {
                lappend result {*}[amend_arc $pin $group $constraints $arrivals $clock_of]
                set group {}
            }
            continue
        }
        lappend result $line
    }
    set handle [open $path w]
    puts -nonewline $handle [join $result "\n"]
    close $handle
}

set_clock_uncertainty 0 [all_clocks]
set constraints [port_timing]
foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay
    set_timing_derate -$side 1.0 -net_delay
}
set arrivals [port_timing]
amend_model $views/$name.lib $constraints $arrivals
puts "handoff: $mode mode, $corner corner written to $views/$name.lib"
