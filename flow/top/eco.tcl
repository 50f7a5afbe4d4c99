source flow/top/setup.tcl

# ECO ON THE ROUTED TOP
# With ECO_DRY=1 every edit is made and timed, and nothing is routed or
# written. ECO_SPEF names parasitics already extracted from the same routing.
set dry [expr {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY) eq "1"}]
set build $::env(TOP_BUILD)

# A second round starts from the first round's routed database read on the
# abstract (ECO_FROM=5_3_abstract), writes under its own name (ECO_NAME) and
# names its cells with its own prefix (ECO_PREFIX), so that its legalizer
# moves only its own cells.
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_route"}]
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "5_2_eco"}]
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]
read_db $build/$from.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints constraints/trg_top.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $build/reports

# PARASITICS
# The routed wires, extracted with the kit's one set of RC rules for both
# corners, as sign-off does.
if {[info exists ::env(ECO_SPEF)]} {
    set spef $::env(ECO_SPEF)
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $build/$from.spef
    write_spef $spef
}
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage "routed, extracted"
if {!$dry && $from eq "5_route"} {
    global_route -start_incremental
}

# HELPERS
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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name in the routed database"
    }
    return $net
}

proc pin_xy {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer at x, y (um) driven from in_net; its output net is returned.
proc add_buffer {name master x y in_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "ECO: could not create $name"
    }
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType [$in_net getSigType]
    [$inst findITerm A] connect $in_net
    [$inst findITerm Y] connect $out
    touch_net $in_net
    touch_net $out
    return $out
}

proc move_loads {loads net} {
    foreach iterm $loads {
        touch_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    touch_net $net
}

# A buffer left without loads goes, and so does the one that fed it alone.
proc prune {inst} {
    set block [ord::get_db_block]
    while {$inst ne ""} {
        set out [[$inst findITerm Y] getNet]
        if {[llength [net_loads $out]]} return
        set in [[$inst findITerm A] getNet]
        puts "ECO: [$inst getName] removed, no loads left"
        dict unset ::touched [$out getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        touch_net $in
        set driver [net_driver $in]
        set inst ""
        if {$driver ne "" && [llength [net_loads $in]] == 0} {
            set master [[[$driver getInst] getMaster] getName]
            if {[regexp {^BUF} $master]} {
                set inst [$driver getInst]
            }
        }
    }
}

# insert_buffer and new cells need the detailed placer's grid, which only a
# pass of that placer sets up. Every cell but the ECO's own and the resized
# ones is locked for the pass, so only those move.
set movable {}
proc legalize {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${::prefix}_* [$inst getName]] || [dict exists $::movable [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize

report_clock_groups "before the ECO"

# FAR CLOCK SINKS
# The tree builder left a few registers on leaf nets whose other sinks stand
# about 100 um away, and their clock slew reached 82 ps at TT against the
# 60 ps of sign-off (top-12). The sinks of a leaf net that lie more than
# 80 um from its driver get a buffer of their own beside the driver, which
# then drives the long wire alone. A lower limit takes in sinks of the
# gates' trees too, whose nets the ECO can only estimate (a star from the
# driver), and the estimate then calls for thousands of needless swaps.
set far_limit 80.0
set far_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set far [far_clock_sinks $net $far_limit]
    if {![llength $far]} continue
    lassign [pin_xy [net_driver $net]] driver_x driver_y
    set out [add_buffer ${prefix}_clock_far_[incr far_count] BUFx4_ASAP7_75t_L \
        [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y] $net]
    move_loads $far $out
    puts "ECO: [llength $far] far sinks of [$net getName] on a buffer of their own"
}

# LARGE FANOUT NETS
# The selects of the SRAM read-data trees drive about a hundred gates each
# over the capture column, and their far loads saw 0.375 ns of slew at SS
# against 0.32 ns (top-8). Each net over 80 loads is split into groups of at
# most 36 by position, each with a buffer at its middle.
set split_limit 80
set split_group 36
set split_nets {}
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set loads [net_loads $net]
    if {[llength $loads] <= $split_limit || [net_driver $net] eq ""} continue
    # Scan enables are left alone: they switch only for shift, at 100 MHz.
    if {[lsearch -exact [lmap iterm $loads {[$iterm getMTerm] getName}] SE] >= 0} continue
    lappend split_nets $net
}
foreach net $split_nets {
    set loads [lsort -command {apply {{a b} {
        lassign [pin_xy $a] ax ay
        lassign [pin_xy $b] bx by
        expr {$ay != $by ? $ay - $by : $ax - $bx}
    }}} [net_loads $net]]
    set count [llength $loads]
    set groups [expr {($count + $split_group - 1) / $split_group}]
    set size [expr {($count + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set part [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set xs [lmap iterm $part {ord::dbu_to_microns [lindex [pin_xy $iterm] 0]}]
        set ys [lmap iterm $part {ord::dbu_to_microns [lindex [pin_xy $iterm] 1]}]
        set out [add_buffer ${prefix}_split_[incr split_count] BUFx6f_ASAP7_75t_R [mean $xs] [mean $ys] $net]
        move_loads $part $out
    }
    puts "ECO: [$net getName] split, $count loads in $groups groups"
}
legalize

# PARASITICS OF THE CHANGED NETS
# The extracted SPEF with each changed or new net replaced by a star of wires
# from its driver, at about the resistance and capacitance per um that the
# extraction gave the tree's and the logic's routed nets.
proc refresh_parasitics {} {
    set pins $::build/reports/${::eco_name}_touched.tsv
    set out [open $pins w]
    dict for {name net} $::touched {
        if {[[ord::get_db_block] findNet $name] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            lassign [pin_xy $iterm] x y
            set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
            puts $out [join [list $name [$net getSigType] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                $direction [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [[[$iterm getInst] getMaster] getName]] "\t"]
        }
    }
    close $out
    exec python3 flow/common/spef_patch.py --clock-rc 12.0 0.20 $::spef $pins $::build/${::eco_name}_estimated.spef >@ stdout
    read_spef -corner slow $::build/${::eco_name}_estimated.spef
    read_spef -corner fast $::build/${::eco_name}_estimated.spef
}
refresh_parasitics
report_stage "after the fanout edits"
# SETUP
# Cells on paths within the margin of a setup miss at SS go to SLVT, whose
# layouts match the other flavours but for the implant, so no wire moves.
set setup_margin 5.0
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $setup_margin]
    set count 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output [$iterm getNet]
                }
            }
            if {$output eq "" || $output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
            set faster [$db findMaster ${stem}SL]
            if {$faster eq "NULL"} continue
            $inst swapMaster $faster
            incr count
        }
    }
    incr swapped $count
    puts "ECO setup round $round: [llength $paths] paths within $setup_margin ps, $count cells to SLVT"
    if {!$count} break
}
puts "ECO: $swapped cells to SLVT"

# SIZING
# Paths that SLVT leaves short get larger cells. Only sizing is allowed, so
# every net keeps its extracted wire, and a cell whose width changed is moved
# by the legalizer and its nets are routed again.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}
# Registers and clock gates keep their size: a new width would move a clock
# net, whose star estimate here is far from its routed wire.
set fixed [all_registers]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend fixed [get_cells [string map {\\ {}} [$inst getName]]]
    }
}
set_dont_touch $fixed
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_buffering
unset_dont_touch $fixed
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "ECO: sizing added $name"
    }
    set before [dict get $masters $name]
    if {$before ne [$inst getMaster] && [$before getWidth] != [[$inst getMaster] getWidth]} {
        dict set movable $name 1
        touch_inst $inst
        incr resized
    }
}
puts "ECO: $resized cells resized to another width"

# HOLD
# Each endpoint within the margin of a hold miss at FF gets one delay cell
# ahead of it a round, so that a chain grows where one cell is not enough.
# A cell goes in only where setup at SS has the guard, the cell's delay at SS
# and some margin; the endpoints left out are listed.
set hold_margin 5.0
# One HB4xp67 took 36 ps at FF and 110 ps at SS in top-5: each cell needs
# that much setup slack at SS, and 5 ps more.
set setup_guard 115.0
set hold_cell HB4xp67_ASAP7_75t_R
# Where setup has less, an HB2xp67 (about 50 ps at SS, 22 ps at FF) goes in
# with this guard.
set short_guard 60.0
set short_cell HB2xp67_ASAP7_75t_R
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
    puts "ECO hold round $round: [llength $paths] hold paths, [dict size $pins] endpoints to delay"
    if {![dict size $pins]} break
    # Setup slacks are read before any edit, since each edit makes the
    # next read time the whole design again.
    set setup_slack {}
    dict for {name pin} $pins {
        dict set setup_slack $name [get_property $pin slack_max]
    }
    dict for {name pin} $pins {
        set setup [dict get $setup_slack $name]
        set cell $hold_cell
        if {$setup ne "" && $setup < $setup_guard} {
            set cell $short_cell
        }
        if {$setup ne "" && $setup < $short_guard} {
            puts [format "ECO: %s held back, setup slack %.1f ps" $name $setup]
            dict set held_back $name $setup
            continue
        }
        incr eco
        touch_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        insert_buffer -load_pins $pin -buffer_cell $cell \
            -buffer_name ${prefix}_hold_$eco -net_name ${prefix}_hold_net_$eco
    }
}
foreach inst [$block getInsts] {
    if {[string match ${prefix}_hold_* [$inst getName]]} {
        touch_inst $inst
    }
}
puts "ECO: $eco delay cells inserted, [dict size $held_back] endpoints held back"

legalize
check_placement -verbose
refresh_parasitics
report_clock_groups "after the ECO's edits"
report_stage "after the ECO's edits, changed nets estimated"
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $build/reports/${eco_name}_edits_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $build/reports/${eco_name}_edits_hold.rpt
report_check_types -max_slew -violators > $build/reports/${eco_name}_edits_slew.rpt
if {$dry} {
    exit
}

# ROUTING
# The router does not take this routed top incrementally: with every net's
# guides its first iteration met 590,394 violations at 30%, and without
# guides 934,738 at 60% (top-9). The touched nets lose their wires here and
# are routed in a scratch session in which every other net is a special net
# (eco_route.tcl), and their wiring goes back into this DEF (eco_splice.py).
puts "ECO: [dict size $touched] nets to route again"
set out [open $build/${eco_name}_nets.txt w]
dict for {name net} $touched {
    if {[$block findNet $name] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $out $name
}
close $out
write_db $build/${eco_name}_edits.odb
write_def $build/${eco_name}_edits.def
