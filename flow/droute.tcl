# ---------------------------------------------------------------------------
# droute.tcl : filler, detailed route, antenna repair
# ---------------------------------------------------------------------------
source flow/kit.tcl

read_db $build/detour/detour.odb
set_wire_models

set block [ord::get_db_block]
file mkdir $build/droute

# ---------------------------------------------------------------------------
# Filler
# ---------------------------------------------------------------------------
# Plain filler only, no decap cells. Filler placed ahead of routing routes
# clean on this kit.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# This stage alone runs 12 threads. The layers are those of set_wire_models
# (Metal2 to Metal5, pins reached on Metal1).
set_thread_count 12
set route_options [list -output_drc $build/droute/drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# Diodes need free sites, so the filler is taken out for each repair and
# put back before the router mends the touched nets. The diodes join no
# group, so the fences, which have done their work once every cell is
# routed, are removed first (route run 2: DPL-0036 on a diode in the chroma
# fence).
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
set antenna_nets [check_antennas -report_file $build/droute/antenna.rpt]
set round 0
while {$antenna_nets > 0 && $round < 3} {
    incr round
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    filler_placement $fillers
    global_connect
    check_placement -verbose
    detailed_route {*}$route_options
    set antenna_nets [check_antennas -report_file $build/droute/antenna.rpt]
    puts "droute: antenna round $round leaves $antenna_nets nets"
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
# The router's own log gives the wire length by layer.
set unrouted [unrouted_count]
if {$unrouted} { error "droute: $unrouted nets have no wire" }
set violations [drc_count $build/droute/drc.rpt]
puts "droute: $violations DRC violations, $antenna_nets antenna nets, $unrouted unrouted nets"

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
write_db $build/droute/droute.odb
