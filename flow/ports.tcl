# ---------------------------------------------------------------------------
# ports.tcl : port register clock arrivals against the mean
# ---------------------------------------------------------------------------
# Sign-off holds each register on a port path near its clock's mean register
# arrival at every corner. The register is counted at the midway of its
# early and late arrivals, and the mean is the one that the SDC's
# mean_clock_arrival gives. The SDC sources the procedures used here.

# Registers on port paths: the endpoints of the data inputs and the
# startpoints of the outputs
proc port_register_clock_pins {} {
    set insts {}
    foreach port [all_inputs] {
        if {[get_name $port] in {clk axi_clk rst_n axi_rst_n}} continue
        foreach inst [get_fanout -from $port -endpoints_only -only_cells] { dict set insts [get_full_name $inst] $inst }
    }
    foreach port [all_outputs] {
        foreach inst [get_fanin -to $port -startpoints_only -only_cells] { dict set insts [get_full_name $inst] $inst }
    }
    set pins {}
    foreach inst [dict values $insts] {
        if {![string match sg13g2_sdf* [get_property $inst ref_name]]} continue
        lappend pins [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    }
    return $pins
}

# {clock corner} -> midway arrival of the rising edge, in seconds
proc midway_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set late [::clock_arrival::edges $vertex rise max]
    set early [::clock_arrival::edges $vertex rise min]
    set midway {}
    dict for {key time} $late {
        lassign $key clock corner edge
        if {$edge ne "rise" || ![dict exists $early $key]} continue
        dict set midway [list $clock $corner] [expr {($time + [dict get $early $key]) / 2.0}]
    }
    return $midway
}

# {clock corner} -> mean register arrival of each loaded corner
proc clock_means {} {
    set means {}
    foreach clock {core_clk axi_clk} {
        lassign [::clock_arrival::measure $clock] name pins corners
        dict for {corner time} $corners { dict set means [list $clock $corner] $time }
    }
    return $means
}

# Largest distance before (early_by) or after (late_by) the mean over the
# corners, in seconds
proc early_by {means pin} {
    set worst -1.0
    dict for {key time} [midway_arrivals $pin] {
        if {![dict exists $means $key]} continue
        set worst [expr {max($worst, [dict get $means $key] - $time)}]
    }
    return $worst
}
proc late_by {means pin} {
    set worst -1.0
    dict for {key time} [midway_arrivals $pin] {
        if {![dict exists $means $key]} continue
        set worst [expr {max($worst, $time - [dict get $means $key])}]
    }
    return $worst
}

# The port register furthest from its mean, as {pin seconds clock corner
# count}, early negative
proc worst_port_offset {means} {
    sta::worst_slack_cmd max
    set worst {"" 0.0 "" ""}
    set pins [port_register_clock_pins]
    foreach pin $pins {
        dict for {key time} [midway_arrivals $pin] {
            if {![dict exists $means $key]} continue
            set offset [expr {$time - [dict get $means $key]}]
            if {abs($offset) > abs([lindex $worst 1])} { set worst [list [get_full_name $pin] $offset {*}$key] }
        }
    }
    return [list {*}$worst [llength $pins]]
}
