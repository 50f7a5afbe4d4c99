source flow/tile/setup.tcl

read_db $build/5_route.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/trg_tile.sdc
set_tile_dont_use
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# PARASITICS
# The routed wires, extracted as sign-off does; the kit has one set of RC
# rules for both corners. The resizer cannot work from a SPEF (it fell back
# to wire-load models in run tile-5 and put 211 hold buffers where 3
# endpoints missed), so the edits below are made by hand, each on a miss
# that this extraction reports.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef
report_stage "routed, extracted"

set touched {}
proc touch_net {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] $net
    }
}
proc touch_inst {inst} {
    foreach iterm [$inst getITerms] {
        touch_net [$iterm getNet]
    }
}
# insert_buffer may add a number to the names it is given, so the new cells
# are found by their prefix.
proc touch_new {prefix} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${prefix}* [$inst getName]]} {
            touch_inst $inst
            incr found
        }
    }
    if {!$found} {
        error "no cell named $prefix after insert_buffer"
    }
}

# SLEW
# Each net whose loads see more than the limit less a margin is split: a new
# buffer beside the violating loads takes them over from the driver.
set slew_limit [expr {0.320 * 1000 - 15}]
set eco 0
set split {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $slew_limit} continue
    set net [get_nets -of_objects $pin]
    dict lappend split [get_full_name $net] $pin
}
dict for {net pins} $split {
    incr eco
    puts [format "ECO: net %s has %d loads over %.0f ps" $net [llength $pins] $slew_limit]
    touch_net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
    insert_buffer -load_pins $pins -buffer_cell BUFx10_ASAP7_75t_L \
        -buffer_name eco_slew_$eco -net_name eco_slew_net_$eco
    touch_new eco_slew_$eco
}

# HOLD
# Each endpoint with less than the margin at FF gets a buffer ahead of it.
set hold_margin 3.0
set hold_pins {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    dict set hold_pins [get_full_name $pin] $pin
}
dict for {name pin} $hold_pins {
    incr eco
    puts "ECO: hold buffer ahead of $name"
    touch_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name eco_hold_$eco -net_name eco_hold_net_$eco
    touch_new eco_hold_$eco
}
puts "ECO: $eco cells inserted"

# Only the new cells move: the rest stay where they were routed.
set moved {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend moved $inst
    }
}
detailed_placement
foreach inst $moved {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The touched nets lose their wires and are routed again. The router routes
# every net that carries guides, so the untouched nets, whose wires stay,
# lose theirs (tile-5 rerouted them over their own wires).
puts "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -congestion_report_file $build/reports/5_eco_congestion.rpt
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
        $net clearGuides
    }
}
detailed_route -output_drc $build/reports/5_eco_drc.rpt -verbose 1
global_connect
check_supplies

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "ECO: $unrouted nets without wires"
if {$unrouted} {
    error "ECO left $unrouted nets unrouted"
}
write_db $build/5_2_eco.odb
