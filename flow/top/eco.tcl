source flow/top/setup.tcl

# ECO ON THE ROUTED TOP
# Reads the routed database, extracts it, puts delay cells ahead of each
# endpoint that misses hold at FF where setup at SS leaves room for them,
# and routes again by the incremental way:
# global_route -start_incremental before the edits, the wires of every
# touched net destroyed, global_route -end_incremental, detailed_route.
#
# With ECO_DRY=1 the edits are made on the database of global route, timed
# with its parasitics, and nothing is routed or written: a quick look at what
# the stage would insert.
set dry [expr {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY) eq "1"}]
set build $::env(TOP_BUILD)

if {$dry} {
    read_db $build/5_1_global_route.odb
} else {
    read_db $build/5_route.odb
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints constraints/trg_top.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
file mkdir $build/reports

# PARASITICS
# The routed wires, extracted with the kit's one set of RC rules for both
# corners, as sign-off does.
if {$dry} {
    estimate_parasitics -global_routing
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/5_route.spef
    read_spef -corner slow $build/5_route.spef
    read_spef -corner fast $build/5_route.spef
    global_route -start_incremental
}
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

# insert_buffer places each new cell on the detailed placer's grid, which
# only a pass of that placer sets up (without it, a division by zero in
# pointOffMacro stopped the first try). Every cell is locked for the pass,
# so none moves.
proc lock_placed {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match eco_* [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}
proc unlock {insts} {
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
}
set locked [lock_placed]
detailed_placement
unlock $locked

# HOLD
# Each endpoint within the margin of a hold miss at FF gets one delay cell
# ahead of it a round, so that a chain grows where one cell is not enough.
# A cell goes in only where setup at SS has the guard, the cell's delay at SS
# and some margin; the endpoints left out are listed.
set hold_margin 4.0
# One HB4xp67 took 36 ps at FF and 110 ps at SS in top-5: each cell needs
# that much setup slack at SS, and 5 ps more.
set setup_guard 115.0
set hold_cell HB4xp67_ASAP7_75t_R
set eco 0
set held_back {}
for {set round 1} {$round <= 4} {incr round} {
    set paths [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $hold_margin]
    set pins {}
    foreach path $paths {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[dict exists $held_back $name]} continue
        dict set pins $name $pin
    }
    puts "ECO round $round: [llength $paths] hold paths, [dict size $pins] endpoints to delay"
    if {![dict size $pins]} break
    # Setup slacks are read before any edit, since each edit makes the
    # next read time the whole design again.
    set setup_slack {}
    dict for {name pin} $pins {
        dict set setup_slack $name [get_property $pin slack_max]
    }
    dict for {name pin} $pins {
        set setup [dict get $setup_slack $name]
        if {$setup ne "" && $setup < $setup_guard} {
            puts [format "ECO: %s held back, setup slack %.1f ps" $name $setup]
            dict set held_back $name $setup
            continue
        }
        incr eco
        touch_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        insert_buffer -load_pins $pin -buffer_cell $hold_cell \
            -buffer_name eco_hold_$eco -net_name eco_hold_net_$eco
    }
}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
        touch_inst $inst
    }
}
puts "ECO: $eco delay cells inserted, [dict size $held_back] endpoints held back"

# Only the new cells move: the rest stay where they were routed.
set locked [lock_placed]
detailed_placement
unlock $locked
check_placement -verbose
if {$dry} {
    estimate_parasitics -global_routing
    report_stage "after the ECO's edits (dry run)"
    exit
}
report_stage "after the ECO's edits, new nets unextracted"

# ROUTING
puts "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build/reports/5_eco_congestion.rpt
detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 12 -verbose 1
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

# The new nets extracted, for the stage's own figures.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_eco.spef
read_spef -corner slow $build/5_2_eco.spef
read_spef -corner fast $build/5_2_eco.spef
report_stage "ECO routed, extracted"
write_db $build/5_2_eco.odb
