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
# The incremental global route gives the touched nets new guides at the end,
# and is started in a dry run too: without it, repair_timing's resizing
# crashed in the global router's callback on swapMaster.
# A database read from DEF (5_3_abstract) has no guides, and its reroute
# starts with a global route; a routed database (5_route, or the first
# round's 5_2_eco) keeps its guides and is updated incrementally.
set has_guides 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        set has_guides 1
        break
    }
}
if {$has_guides} {
    global_route -start_incremental
}

# HELPERS
# A touched net is routed again. A rewired net (new pins or loads) is also
# timed on a star estimate until it is routed; a net whose cells were only
# resized keeps its extracted wire for timing, since its pins move by a
# site or two.
set touched {}
set rewired {}
# Nets that keep their extracted wire with a new cell's pin standing in for
# an old one: name -> list of {old instance, old pin, new instance, new pin,
# new master} (spef_patch.py --rename). A buffer beside a driver takes over
# the driver's pin; a buffer put ahead of a load takes over the load's pin.
set renamed {}
proc rename_pin {net_name old_inst old_pin new_inst new_pin new_master} {
    dict lappend ::renamed $net_name [list $old_inst $old_pin $new_inst $new_pin $new_master]
}

# insert_buffer -load_pins on one load pin, with the net that fed the load
# keeping its extracted wire and the new buffer's input standing in for the
# load's pin there. Without the rename that net's parasitics still named the
# load's pin, so the timer gave the buffer's input no wire at all: in
# build-5's first round a delay chain ahead of a leaf buffer of stream 7
# lost the 41 ps of its 100 um input wire from the estimate, and hold at FF
# read +15.3 ps estimated and -40.3 ps once routed.
proc insert_buffer_ahead {pin cell name net_name} {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} {
        # A port: no instance pin to stand in for.
        insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name $name -net_name $net_name
        return
    }
    set net [$db_pin getNet]
    set old_inst [[$db_pin getInst] getName]
    set old_pin [[$db_pin getMTerm] getName]
    set before {}
    foreach iterm [$net getITerms] {
        dict set before [[$iterm getInst] getName] 1
    }
    insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name $name -net_name $net_name
    # The new buffer is the one new load of the net (insert_buffer may add a
    # suffix to the name given).
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $before [[$iterm getInst] getName]]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "ECO: [llength $found] new loads on [$net getName] after insert_buffer $name"
    }
    set iterm [lindex $found 0]
    rename_pin [$net getName] $old_inst $old_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[[$iterm getInst] getMaster] getName]
}
proc touch_net {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] $net
        dict set ::rewired [$net getName] $net
    }
}
proc touch_inst {inst} {
    foreach iterm [$inst getITerms] {
        touch_net [$iterm getNet]
    }
}
# A buffer put ahead of one load: the net that fed the load keeps its
# extracted wire for timing (the buffer stands where the load's pin was;
# a star from the driver to every load overstated a long net by 250 ps in
# a dry run), and only the buffer's own short output net is estimated.
proc touch_new_buffer {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set ::touched [$net getName] $net
        if {[$iterm isOutputSignal]} {
            dict set ::rewired [$net getName] $net
        }
    }
}
proc touch_inst_resized {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set ::touched [$net getName] $net
        }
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

# The block instances' outlines in um, which a new buffer keeps clear of by
# block_clearance.
set block_clearance 2.0
set block_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend block_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
proc in_block {x y} {
    foreach box $::block_boxes {
        lassign $box x0 y0 x1 y1
        set c $::block_clearance
        if {$x > $x0 - $c && $x < $x1 + $c && $y > $y0 - $c && $y < $y1 + $c} {
            return 1
        }
    }
    return 0
}
# The point at share of the way from (x0, y0) to (x1, y1), or the nearest
# to it, in steps of 5% of the way either side, that is clear of the blocks;
# the start itself if none is.
proc clear_point {x0 y0 x1 y1 share} {
    for {set step 0} {$step <= 20} {incr step} {
        foreach s [list [expr {$share - 0.05 * $step}] [expr {$share + 0.05 * $step}]] {
            if {$s < 0.0 || $s > 1.0} continue
            set x [expr {$x0 + $s * ($x1 - $x0)}]
            set y [expr {$y0 + $s * ($y1 - $y0)}]
            if {![in_block $x $y]} {
                return [list $x $y]
            }
        }
    }
    return [list $x0 $y0]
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
        dict unset ::rewired [$out getName]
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

# CLOCK SLEW AT TT
# The drivers that eco_clock.tcl chose, in its own session at TT, for the
# clock nets with a pin near sign-off's 60 ps. A same-width swap moves no
# wire; a wider cell is legalised with the ECO's cells and its nets routed
# again.
set swaps_file $build/reports/${eco_name}_clock_swaps.txt
if {![file exists $swaps_file]} {
    error "ECO: no clock swaps from eco_clock.tcl ($swaps_file)"
}
set swaps_in [open $swaps_file]
set far_lines {}
foreach line [split [read $swaps_in] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    if {[lindex $line 0] eq "far"} {
        lappend far_lines [lrange $line 1 end]
        continue
    }
    lassign $line inst_name before after
    set inst [sta::sta_to_db_inst [get_cells $inst_name]]
    if {[[$inst getMaster] getName] ne $before} {
        error "ECO: $inst_name is [[$inst getMaster] getName], the clock pass read $before"
    }
    set width [[$inst getMaster] getWidth]
    $inst swapMaster [$db findMaster $after]
    if {[[$inst getMaster] getWidth] != $width} {
        dict set movable [$inst getName] 1
        touch_inst_resized $inst
    }
    puts "ECO: clock driver $inst_name $before -> $after"
}
close $swaps_in

# FAR CLOCK SINKS
# The clock slew pass at TT (eco_clock.tcl) strengthens drivers where it
# can. Where the wire, not the driver, is too long, it lists the net's pins
# over the target ('far' lines): they get a buffer of their own, halfway
# between the driver and their middle, and both nets are timed on a star
# estimate until they are routed.
set far_master BUFx8_ASAP7_75t_L
set far_count 0
foreach item $far_lines {
    set net [find_net [lindex $item 0]]
    set driver [net_driver $net]
    if {$driver eq ""} {
        error "ECO: far clock pins on [$net getName], which has no driver"
    }
    set loads [lmap name [lrange $item 1 end] {sta::sta_to_db_pin [get_pins $name]}]
    lassign [pin_xy $driver] driver_x driver_y
    set x [expr {([ord::dbu_to_microns $driver_x] + [mean [lmap iterm $loads {ord::dbu_to_microns [lindex [pin_xy $iterm] 0]}]]) / 2}]
    set y [expr {([ord::dbu_to_microns $driver_y] + [mean [lmap iterm $loads {ord::dbu_to_microns [lindex [pin_xy $iterm] 1]}]]) / 2}]
    set out [add_buffer ${prefix}_far_[incr far_count] $far_master $x $y $net]
    $out setSigType CLOCK
    move_loads $loads $out
    puts [format "ECO: far clock pins of %s: %d behind %s_far_%d at (%.1f, %.1f) um" [$net getName] [llength $loads] $prefix $far_count $x $y]
}

# LARGE FANOUT NETS
# The selects of the SRAM read-data trees drive about a hundred gates each
# over the capture column, and their far loads saw 0.375 ns of slew at SS
# against 0.32 ns (top-8). Each net over 80 loads with a load pin within
# 20 ps of that limit at SS on the extracted wires is split into groups of
# at most 36 by position, each with a buffer at its middle. A net that
# meets the limit keeps its routed wire.
set split_limit 80
set split_group 36
set split_slew 300.0
set split_nets {}
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set loads [net_loads $net]
    if {[llength $loads] <= $split_limit || [net_driver $net] eq ""} continue
    set worst_slew 0.0
    foreach iterm $loads {
        set pin [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst_slew} {
            set worst_slew $slew
        }
    }
    if {$worst_slew <= $split_slew} continue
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

# DATA SLEW AT SS
# A net with a pin (its driver's or a load's) over sign-off's 0.32 ns at
# SS on the extracted wires, and which the fanout splits above left, gets a
# stronger driver of the same function: first the same cell in SLVT (same
# layout), then larger sizes in its own flavour and in SLVT, until every
# pin is under slew_target. In build-3, 27 pins missed at sign-off (0.348 ns at
# worst), 26 of them on one repair buffer (BUFx2) driving 36 loads over
# 170 um; the ECO's own slew report had listed them since round 1.
set slew_limit 320.0
set slew_target 300.0
proc slew_candidates {master} {
    if {![regexp {^(.+)x([0-9]+)(p[0-9]+)?(f|DC)?_ASAP7_75t_(L|R|SL)$} $master -> base size fraction suffix flavour]} {
        return {}
    }
    set current [expr {$size + ($fraction eq "" ? 0.0 : "0.[string range $fraction 1 end]")}]
    set list {}
    if {$flavour ne "SL"} {
        lappend list ${base}x${size}${fraction}${suffix}_ASAP7_75t_SL
    }
    set larger {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set name [$other getName]
            if {![regexp {^(.+)x([0-9]+)(p[0-9]+)?(f|DC)?_ASAP7_75t_(L|R|SL)$} $name -> b n fr suf fl]} continue
            if {$b ne $base || ($fl ne $flavour && $fl ne "SL")} continue
            set value [expr {$n + ($fr eq "" ? 0.0 : "0.[string range $fr 1 end]")}]
            if {$value <= $current} continue
            lappend larger [list $value [expr {$fl eq "SL"}] $name]
        }
    }
    foreach item [lsort -real -index 0 [lsort -integer -index 1 $larger]] {
        lappend list [lindex $item 2]
    }
    return $list
}
proc net_worst_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}
# Where no driver of the same function brings the loads under the target,
# a buffer takes over every load of the net. Behind a hold cell (HB*, whose
# output is weak by design: release 1.3's HB4xp67 hold20353 reached 342 ps
# at 14.5 fF, against 320 ps at sign-off) it stands beside the driver, so
# that the hold cell keeps its delay and drives only the buffer. Behind any
# other driver it is the wire that is too long (release 1.3's BUFx8 net
# net7214, 322 to 328 ps at six loads in rounds 3 and 4), and the buffer
# stands halfway between the driver and the middle of the loads, or at the
# nearest point on that line clear of the tiles and SRAMs (clear_point).
# Neither a tile pin nor a scan enable among the loads stops
# it: in build-4 the hold cell hold20079 (HB4xp67), whose net ends at a
# tile pin, was left at 423 ps.
# The new nets are timed on the star estimate until they are routed; the
# next round's report judges them on the extracted wires.
set slew_buffered 0
proc slew_buffer {net driver before worst} {
    set db_net [sta::sta_to_db_net $net]
    set loads [net_loads $db_net]
    lassign [pin_xy [sta::sta_to_db_pin $driver]] driver_x driver_y
    set driver_x [ord::dbu_to_microns $driver_x]
    set driver_y [ord::dbu_to_microns $driver_y]
    set load_x [mean [lmap iterm $loads {ord::dbu_to_microns [lindex [pin_xy $iterm] 0]}]]
    set load_y [mean [lmap iterm $loads {ord::dbu_to_microns [lindex [pin_xy $iterm] 1]}]]
    set share [expr {[string match HB* $before] ? 0.0 : 0.5}]
    lassign [clear_point $driver_x $driver_y $load_x $load_y $share] x y
    set master [expr {[regexp {^BUFx(12f|16f)_} $before] ? "BUFx12f_ASAP7_75t_R" : "BUFx6f_ASAP7_75t_R"}]
    set name ${::prefix}_slew_[incr ::slew_buffered]
    set out [add_buffer $name $master $x $y $db_net]
    move_loads $loads $out
    puts [format "ECO slew: %s, %.1f ps behind %s: %d loads behind %s (%s) at (%.1f, %.1f) um" \
        [$db_net getName] $worst $before [llength $loads] $name $master $x $y]
}
set slew_nets {}
# Judged against the target, so that pins just under the limit on the
# ECO's extraction are taken too (sign-off's own read 2.9 ps over on a pin
# that the ECO's had under it); the tighter limit stays for this session.
set_max_transition $slew_target [current_design]
report_check_types -max_slew -violators > $build/reports/${eco_name}_slew_before.rpt
set slew_in [open $build/reports/${eco_name}_slew_before.rpt]
set slew_lines [split [read $slew_in] "\n"]
close $slew_in
foreach line $slew_lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    # A driver's pin over the limit names its net as a load's does.
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
        dict set slew_nets [get_full_name $net] 1
    }
}
set slew_resized 0
foreach name [dict keys $slew_nets] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        puts "ECO slew: $name left, no single cell driver"
        continue
    }
    set inst [$driver instance]
    set before [get_property $inst ref_name]
    set worst [net_worst_slew $net]
    set chosen ""
    foreach master [slew_candidates $before] {
        replace_cell $inst $master
        set now [net_worst_slew $net]
        if {$now <= $slew_target} {
            set chosen $master
            break
        }
    }
    if {$chosen eq ""} {
        replace_cell $inst $before
        slew_buffer $net $driver $before $worst
        continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    dict set movable [$db_inst getName] 1
    touch_inst_resized $db_inst
    incr slew_resized
    puts [format "ECO slew: %s %s -> %s, worst load %.1f -> %.1f ps" [get_full_name $inst] $before $chosen $worst [net_worst_slew $net]]
}
puts "ECO: $slew_resized drivers strengthened and $slew_buffered buffers added for data slew"
legalize

# PARASITICS OF THE CHANGED NETS
# The extracted SPEF with each changed or new net replaced by a star of wires
# from its driver, at about the resistance and capacitance per um that the
# extraction gave the tree's and the logic's routed nets.
proc refresh_parasitics {} {
    set pins $::build/reports/${::eco_name}_touched.tsv
    set out [open $pins w]
    dict for {name net} $::rewired {
        if {[[ord::get_db_block] findNet $name] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            lassign [pin_xy $iterm] x y
            set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
            puts $out [join [list $name [$net getSigType] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                $direction [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [[[$iterm getInst] getMaster] getName]] "\t"]
        }
    }
    close $out
    # A net whose driver a buffer took over (the weak driver step below), or
    # one of whose loads a buffer took over (insert_buffer_ahead), keeps its
    # extracted wire, the buffer's pin standing in for the old one.
    set renames $::build/reports/${::eco_name}_renamed.tsv
    set out [open $renames w]
    dict for {name entries} $::renamed {
        if {[dict exists $::rewired $name] || [[ord::get_db_block] findNet $name] eq "NULL"} continue
        foreach value $entries {
            puts $out [join [list $name {*}$value] "\t"]
        }
    }
    close $out
    exec python3 flow/common/spef_patch.py --clock-rc 12.0 0.20 --rename $renames $::spef $pins $::build/${::eco_name}_estimated.spef >@ stdout
    read_spef -corner slow $::build/${::eco_name}_estimated.spef
    read_spef -corner fast $::build/${::eco_name}_estimated.spef
}
refresh_parasitics
report_stage "after the fanout edits"
# MARGINS
# Routing the whole top again on the kept guides moves every wire, and the
# slack with it: on top-15's database the ECO read setup -3.7 ps and hold
# +10.7 ps on its estimates, and sign-off after the reroute -29.5 and +6.0
# ps (top-16), the long broadcast nets into stream 2 26 ps slower. The
# setup edits (SLVT, sizing, clock delay) therefore take 30 ps of margin and
# the hold edits 15 ps.
set setup_margin 30.0
set hold_margin 15.0
# The setup slack that an HB4xp67 delay cell needs (the hold step's guard).
set hold_cell_guard 115.0

# CLOCK DELAY AHEAD OF A DRIVER
# Used by the port skew and useful skew steps below. A delay buffer goes
# ahead of a clock gate's or a leaf buffer's clock input only where every
# register that the driver clocks can spare it: as a launch point, the
# buffer's delay at SS and the margin of setup slack; at its data pins (and
# the gate at its enable), the buffer's delay at FF and the margin of hold
# slack. The buffer stands beside the driver's clock pin; the nets around it
# are timed on a star estimate.
set delay_cell BUFx4_ASAP7_75t_L
# A BUFx4 ahead of a clock gate's pin took 29 to 51 ps at SS on the star
# estimate in top-15's ECO; about 12 ps at FF is assumed for the room.
set delay_ss 30.0
set delay_ff 15.0

# The driver whose clock input takes the delay: for a clock gate's enable,
# that gate's own output; for a register, the driver of its clock net.
proc clock_driver_of {register_pin} {
    set inst [$register_pin instance]
    if {[string match ICG* [get_property $inst ref_name]]} {
        return [get_pins -quiet [get_full_name $inst]/GCLK]
    }
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {![llength $clock_pin]} {
        return ""
    }
    set net [get_nets -quiet -of_objects $clock_pin]
    if {![llength $net]} {
        return ""
    }
    return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# A dict: fit (0 or 1), clock_in (the pin to delay), why (the figures read).
proc clock_delay_room {driver launch_margin hold_margin} {
    set inst [$driver instance]
    set master [get_property $inst ref_name]
    if {[string match ICG* $master]} {
        set clock_in [get_pins [get_full_name $inst]/CLK]
        set own_data [get_pins -quiet [get_full_name $inst]/ENA]
    } elseif {[string match BUF* $master]} {
        set clock_in [get_pins [get_full_name $inst]/A]
        set own_data {}
    } else {
        return [dict create fit 0 clock_in {} why "driver $master"]
    }
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    set launch 1e9
    set hold 1e9
    foreach pin $loads {
        set cell [$pin instance]
        if {![regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $cell ref_name]]} {
            # Clock gates below and other cells would carry the delay on;
            # the tree's dummy loads drive nothing.
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                set output_net [get_nets -quiet -of_objects $output]
                if {[llength $output_net] && [llength [get_pins -quiet -of_objects $output_net -filter "direction == input"]]} {
                    return [dict create fit 0 clock_in $clock_in why "drives more than registers"]
                }
            }
            continue
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set s [get_property $output slack_max]
            if {$s ne "" && $s < $launch} {
                set launch $s
            }
        }
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $input lib_pin_name] eq "CLK"} continue
            set s [get_property $input slack_min]
            if {$s eq "" || $s >= $hold} continue
            # A pin whose setup slack takes an HB4 delay cell after the
            # clock's delay (scan inputs, mostly) is mended by the hold
            # step below and does not limit the delay.
            set setup [get_property $input slack_max]
            if {$setup ne "" && $setup >= $::hold_cell_guard + $::delay_ss} continue
            set hold $s
        }
    }
    foreach input $own_data {
        set s [get_property $input slack_min]
        if {$s ne "" && $s < $hold} {
            set hold $s
        }
    }
    set fit [expr {$launch >= $::delay_ss + $launch_margin && $hold >= $::delay_ff + $hold_margin}]
    return [dict create fit $fit clock_in $clock_in why [format "launch %.1f, hold %.1f ps" $launch $hold]]
}

proc delay_clock_input {clock_in name} {
    set net [sta::sta_to_db_net [get_nets -of_objects $clock_in]]
    dict set ::touched [$net getName] $net
    insert_buffer_ahead $clock_in $::delay_cell $name ${name}_net
}

# insert_buffer may add a suffix to the names given.
proc touch_delay_buffers {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${::prefix}_skew_* [$inst getName]] || [string match ${::prefix}_port_* [$inst getName]]} {
            touch_new_buffer $inst
        }
    }
}

# PORT SKEW
# Sign-off judges the stream-input port registers' clock arrival against
# the mean of the clk registers, at most 44.45 ps at SS and at FF. After
# routing, release 1.0's strip rows came 27 to 47 ps early (the tree stage
# takes every clock wire on M5). A driver whose port registers lie more
# than the limit less the guard ahead of the mean, at either corner, gets
# a delay buffer ahead of its clock input where its registers can spare it,
# and a round is timed again before the next. Drivers late against the
# mean are reported, not changed.
set port_limit 44.45
set port_guard 12.0
set port_flops [stream_port_registers]
set port_delayed 0
for {set round 1} {$round <= 3} {incr round} {
    set late {}
    set early {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set mean_late [mean $late]
    set mean_early [mean $early]
    set drivers {}
    dict for {name inst} $port_flops {
        set d [get_pins -quiet [string map {\\ {}} $name]/D]
        if {![llength $d]} continue
        set clock_pin [get_pins [string map {\\ {}} $name]/CLK]
        set offset [expr {min([get_property $clock_pin arrival_max_rise] - $mean_late, \
            [get_property $clock_pin arrival_min_rise] - $mean_early)}]
        set late_offset [expr {max([get_property $clock_pin arrival_max_rise] - $mean_late, \
            [get_property $clock_pin arrival_min_rise] - $mean_early)}]
        set driver [clock_driver_of $d]
        if {[llength $driver] != 1} continue
        set driver_name [get_full_name $driver]
        if {![dict exists $drivers $driver_name]} {
            dict set drivers $driver_name [list $offset $late_offset]
        } else {
            lassign [dict get $drivers $driver_name] low high
            dict set drivers $driver_name [list [expr {min($low, $offset)}] [expr {max($high, $late_offset)}]]
        }
    }
    set count 0
    dict for {driver_name span} $drivers {
        lassign $span low high
        if {$high > $port_limit - $port_guard} {
            puts [format "ECO port skew: %s late, %+.1f ps from the mean" $driver_name $high]
        }
        if {$low >= -($port_limit - $port_guard)} continue
        # The delay must not take the driver's latest register past the limit.
        if {$high + $delay_ss > $port_limit - $port_guard} {
            puts [format "ECO port skew: %s left (%+.1f to %+.1f ps from the mean)" $driver_name $low $high]
            continue
        }
        set room [clock_delay_room [get_pins $driver_name] $setup_margin $hold_margin]
        if {![dict get $room fit]} {
            puts [format "ECO port skew: %s left (%+.1f ps, %s)" $driver_name $low [dict get $room why]]
            continue
        }
        incr port_delayed
        incr count
        delay_clock_input [dict get $room clock_in] ${prefix}_port_$port_delayed
        puts [format "ECO port skew: %s delayed (%+.1f to %+.1f ps from the mean, %s)" $driver_name $low $high [dict get $room why]]
    }
    puts "ECO port skew round $round: [dict size $drivers] drivers of port registers, $count delayed"
    if {!$count} break
    touch_delay_buffers
    legalize
    refresh_parasitics
}
report_port_registers
puts "ECO: $port_delayed delay buffers ahead of port register clocks"

# SETUP
# Cells on paths within the margin of a setup miss at SS go to SLVT, whose
# layouts match the other flavours but for the implant, so no wire moves.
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
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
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
        touch_inst_resized $inst
        incr resized
    }
}
puts "ECO: $resized cells resized to another width"

# LEAVES OF THE CLOCK TREES
# The leaf nets of each tree (by the tree's name) with their drivers'
# places, and a leaf's clock arrival at SS and FF read at one of its
# registers; used by the two leaf moves below.
proc leaf_arrivals {net} {
    set slow ""
    set fast ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set pin [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]]/CLK]
        if {![llength $pin]} continue
        set slow [get_property $pin arrival_max_rise]
        set fast [get_property $pin arrival_min_rise]
        if {$slow ne "" && $fast ne ""} break
    }
    list $slow $fast
}
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    dict lappend leaf_nets $tree [list $net {*}[pin_xy $driver]]
}
# AN EARLIER LEAF FOR A LAUNCHING REGISTER
# The same move at the other end of a path: a register that launches paths
# still short moves to a leaf whose clock comes earlier, where its own data
# pins can take the earlier capture at SS with the setup margin and its
# launches the earlier clock at FF with the hold margin. In build-4 all
# failing paths at the detailed route started at stream 3's
# u_config.bist_request, on a leaf of its stream's free tree at 632.7 ps,
# while the free leaf of the shared logic 5.2 um away came at 611.7 ps, and
# stream 6's captures at 573 ps. A register on a leaf of a free (ungated)
# tree may move to a leaf of any free tree, since both carry the ungated
# clock; one behind a clock gate stays in its own tree. The leaf must lie
# within early_reach; of those that give the whole need (setup_margin less
# the worst slack of the register's launches), the latest is taken, else the
# earliest. Both leaf nets are timed on the star estimate until they are
# routed.
set early_reach 20.0
set early_limit 200
set early_moves 0
set early_starts {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $early_limit \
        -endpoint_path_count 1 -slack_max 0.0] {
    set start [get_property $path startpoint]
    set slack [get_property $path slack]
    set inst_name [get_full_name [$start instance]]
    if {![dict exists $early_starts $inst_name] || $slack < [dict get $early_starts $inst_name]} {
        dict set early_starts $inst_name $slack
    }
}
dict for {inst_name worst} $early_starts {
    set clock_pin [get_pins -quiet $inst_name/CLK]
    if {![llength $clock_pin]} continue
    set iterm [sta::sta_to_db_pin $clock_pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} continue
    set free [string match *_free_net $tree]
    lassign [leaf_arrivals $net] slow_now fast_now
    if {$slow_now eq "" || $fast_now eq ""} continue
    lassign [pin_xy $iterm] x y
    set capture ""
    foreach data_pin [get_pins -quiet $inst_name/*] {
        if {[get_property $data_pin direction] ne "input" || [get_name $data_pin] eq "CLK"} continue
        set slack [get_property $data_pin slack_max]
        if {$slack ne "" && $slack ne "INF" && ($capture eq "" || $slack < $capture)} {
            set capture $slack
        }
    }
    set hold ""
    foreach out [get_pins -quiet $inst_name/Q*] {
        set slack [get_property $out slack_min]
        if {$slack ne "" && $slack ne "INF" && ($hold eq "" || $slack < $hold)} {
            set hold $slack
        }
    }
    set need [expr {$setup_margin - $worst}]
    set full ""
    set part ""
    dict for {other leaves} $leaf_nets {
        if {$other ne $tree && !($free && [string match *_free_net $other])} continue
        foreach leaf $leaves {
            lassign $leaf leaf_net leaf_x leaf_y
            if {$leaf_net eq $net} continue
            if {[ord::dbu_to_microns [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]] > $early_reach} continue
            lassign [leaf_arrivals $leaf_net] slow fast
            if {$slow eq "" || $fast eq ""} continue
            set earlier [expr {$slow_now - $slow}]
            set earlier_fast [expr {$fast_now - $fast}]
            if {$earlier <= 0.0} continue
            if {$capture ne "" && $capture - $earlier < $setup_margin} continue
            if {$hold ne "" && $hold - $earlier_fast < $hold_margin} continue
            if {$earlier >= $need} {
                if {$full eq "" || $earlier < [lindex $full 1]} {
                    set full [list $leaf_net $earlier $earlier_fast]
                }
            } elseif {$part eq "" || $earlier > [lindex $part 1]} {
                set part [list $leaf_net $earlier $earlier_fast]
            }
        }
    }
    set best [expr {$full ne "" ? $full : $part}]
    if {$best eq ""} {
        puts [format "ECO early: %s left, launches %.1f ps short (capture %s, hold %s)" $inst_name [expr {-$worst}] $capture $hold]
        continue
    }
    lassign $best leaf_net earlier earlier_fast
    puts [format "ECO early: %s %s -> %s, %.1f ps earlier at SS and %.1f at FF (launch %.1f, capture %s, hold %s)" \
        $inst_name [$net getName] [$leaf_net getName] $earlier $earlier_fast $worst $capture $hold]
    touch_net $net
    $iterm disconnect
    $iterm connect $leaf_net
    touch_net $leaf_net
    incr early_moves
}
puts "ECO: $early_moves registers moved to an earlier leaf"
if {$early_moves} {
    refresh_parasitics
}

# USEFUL SKEW AT THE CAPTURE CLOCK
# Where SLVT and sizing leave an endpoint short, its clock often comes
# early: top-15's arbiter misses had the capture behind a clock gate of the
# shared half 100 ps ahead of the launching register's free leaf. The
# endpoints still inside the margin are grouped by the driver of their
# clock net (a clock gate or a leaf buffer; for a gate's enable, that gate),
# and a driver whose net feeds registers only gets one delay buffer ahead of
# its clock input a round, where every register that it clocks can spare it
# (clock_delay_room, above).
set skew_margin $setup_margin
set skewed 0
for {set round 1} {$round <= 4} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $skew_margin]
    set drivers {}
    foreach path $paths {
        set driver [clock_driver_of [get_property $path endpoint]]
        if {[llength $driver] != 1} continue
        set slack [get_property $path slack]
        set name [get_full_name $driver]
        if {![dict exists $drivers $name] || $slack < [dict get $drivers $name]} {
            dict set drivers $name $slack
        }
    }
    set count 0
    dict for {name slack} $drivers {
        set room [clock_delay_room [get_pins $name] $setup_margin $hold_margin]
        if {![dict get $room fit]} {
            puts [format "ECO skew: %s left (slack %.1f, %s)" $name $slack [dict get $room why]]
            continue
        }
        incr skewed
        incr count
        delay_clock_input [dict get $room clock_in] ${prefix}_skew_$skewed
        puts [format "ECO skew: %s delayed (slack %.1f, %s)" $name $slack [dict get $room why]]
    }
    puts "ECO skew round $round: [dict size $drivers] clock drivers behind endpoints within $skew_margin ps, $count delayed"
    if {!$count} break
    touch_delay_buffers
    legalize
    refresh_parasitics
}
puts "ECO: $skewed delay buffers ahead of capture clocks"

# A LATER LEAF OF THE SAME TREE
# A register still short whose leaf can't take a delay buffer (other
# registers on it launch with too little slack) moves to a sibling leaf of
# its own tree whose clock comes later by at least its shortfall: in the
# second round of build-3, four count registers of stream 7 missed by 11 to
# 13 ps on clknet_leaf_17, 28 ps ahead of their neighbours' leaves, where
# the leaf's own launches had 27.7 ps to spare. The move is made only if
# the new leaf's driver lies within sibling_reach, if the register's own
# launches spare the later clock at SS with the setup margin, and if its
# data pins spare it at FF with the hold margin.
set sibling_reach 30.0
set sibling_moves 0
# The paths are read before any move: a path object does not outlive an
# edit of the netlist.
set short_endpoints {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    lappend short_endpoints [list [get_full_name [get_property $path endpoint]] [expr {-[get_property $path slack]}]]
}
foreach item $short_endpoints {
    lassign $item endpoint_name short
    set endpoint [get_pins $endpoint_name]
    set inst [$endpoint instance]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {![llength $clock_pin]} continue
    set iterm [sta::sta_to_db_pin $clock_pin]
    set net [$iterm getNet]
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree] || ![dict exists $leaf_nets $tree]} continue
    lassign [leaf_arrivals $net] slow_now fast_now
    if {$slow_now eq "" || $fast_now eq ""} continue
    lassign [pin_xy $iterm] x y
    set launch ""
    foreach out [get_pins -quiet [get_full_name $inst]/Q*] {
        set slack [get_property $out slack_max]
        if {$slack ne "" && ($launch eq "" || $slack < $launch)} {
            set launch $slack
        }
    }
    set hold ""
    foreach data_pin [get_pins -quiet [get_full_name $inst]/*] {
        if {[get_property $data_pin direction] ne "input" || [get_name $data_pin] eq "CLK"} continue
        set slack [get_property $data_pin slack_min]
        if {$slack ne "" && ($hold eq "" || $slack < $hold)} {
            set hold $slack
        }
    }
    set best ""
    foreach leaf [dict get $leaf_nets $tree] {
        lassign $leaf leaf_net leaf_x leaf_y
        if {$leaf_net eq $net} continue
        if {[ord::dbu_to_microns [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]] > $sibling_reach} continue
        lassign [leaf_arrivals $leaf_net] slow fast
        if {$slow eq "" || $fast eq ""} continue
        set later [expr {$slow - $slow_now}]
        set later_fast [expr {$fast - $fast_now}]
        if {$later < $short} continue
        if {$launch ne "" && $launch - $later < $setup_margin} continue
        if {$hold ne "" && $hold - $later_fast < $hold_margin} continue
        if {$best eq "" || $later < [lindex $best 1]} {
            set best [list $leaf_net $later $later_fast]
        }
    }
    if {$best eq ""} {
        puts [format "ECO leaf: %s left, %.1f ps short (launch %s, hold %s)" [get_full_name $inst] $short $launch $hold]
        continue
    }
    lassign $best leaf_net later later_fast
    puts [format "ECO leaf: %s %s -> %s, %.1f ps later at SS and %.1f at FF (short %.1f, launch %s, hold %s)" \
        [get_full_name $inst] [$net getName] [$leaf_net getName] $later $later_fast $short $launch $hold]
    touch_net $net
    $iterm disconnect
    $iterm connect $leaf_net
    touch_net $leaf_net
    incr sibling_moves
}
puts "ECO: $sibling_moves registers moved to a later leaf of their tree"
if {$sibling_moves} {
    refresh_parasitics
}

# FAR LOADS BEHIND A SLOW WIRE
# A strong driver can still be slow at its far loads: in build-4 the BIST
# interlock's broadcast net (BUFx12f place6462, 10 loads, five of them 110
# to 130 um north) left its driver at a 13.9 ps slew and reached stream 6
# through 72 ps of wire at a 217.6 ps slew, and the weak driver step below,
# which reads only the driver's output slew, never saw it. On each path
# within far_margin of a setup miss at SS, the net stage (driver pin to load
# pin) with the largest wire delay over far_wire gets a buffer that takes
# the loads within far_radius of the path's load pin. The buffer stands
# far_share of the way from the driver to the middle of those loads, out of
# the tiles and SRAMs, so that the long wire carries one pin and the
# cluster's branches hang off the buffer (the star estimate, on which both
# nets are timed until they are routed, gives a far cluster one branch per
# load, and so overstates a buffer halfway). The edits are timed together;
# one whose endpoint gains less than far_gain is undone, and all are undone
# if the worst setup slack at SS falls.
set far_margin 10.0
set far_wire 25.0
set far_radius 40.0
set far_share 0.85
set far_gain 1.0
set far_limit 50
set far_cell BUFx12f_ASAP7_75t_SL
proc worst_setup_ss {} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
# The endpoint's worst setup slack at SS over its path groups (a data pin
# can end a clk path and a max delay path from the other clock).
proc setup_slack_ss {endpoint} {
    set worst ""
    foreach path [find_timing_paths -to [get_pins $endpoint] -path_delay max -corner slow -group_path_count 1] {
        set slack [get_property $path slack]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}
# Paths read whole before any other query (see the weak driver step).
proc read_setup_paths {limit margin} {
    set paths {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $limit \
            -endpoint_path_count 1 -slack_max $margin] {
        set points {}
        foreach point [get_property $path points] {
            lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
        }
        lappend paths [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $points]
    }
    return $paths
}
set far_worst_before [worst_setup_ss]
set far_plan {}
set far_nets {}
foreach item [read_setup_paths $far_limit $far_margin] {
    lassign $item endpoint slack points
    set best ""
    for {set i 1} {$i < [llength $points] - 1} {incr i} {
        set pin [get_pins [lindex $points $i 0]]
        if {[get_property $pin direction] ne "output"} continue
        set load [get_pins [lindex $points [expr {$i + 1}] 0]]
        if {[get_property $load direction] ne "input"} continue
        set wire [expr {[lindex $points [expr {$i + 1}] 1] - [lindex $points $i 1]}]
        if {$wire < $far_wire} continue
        set db_inst [sta::sta_to_db_inst [$pin instance]]
        if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [dict exists $rewired [$db_net getName]]} continue
        if {[lsearch -exact [lmap iterm [net_loads $db_net] {[$iterm getMTerm] getName}] SE] >= 0} continue
        if {$best eq "" || $wire > [lindex $best 2]} {
            set best [list [lindex $points $i 0] [lindex $points [expr {$i + 1}] 0] $wire]
        }
    }
    if {$best eq ""} continue
    set net_name [[[sta::sta_to_db_pin [get_pins [lindex $best 0]]] getNet] getName]
    if {[dict exists $far_nets $net_name]} continue
    dict set far_nets $net_name 1
    lappend far_plan [list $endpoint $slack {*}$best]
}
set far_report $build/reports/${eco_name}_far.rpt
close [open $far_report w]
foreach item $far_plan {
    report_checks -to [get_pins [lindex $item 0]] -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $far_report
}
set far_edits {}
set far_count 0
foreach item $far_plan {
    lassign $item endpoint before driver_name load_name wire
    set driver [sta::sta_to_db_pin [get_pins $driver_name]]
    set net [$driver getNet]
    set net_name [$net getName]
    lassign [pin_xy [sta::sta_to_db_pin [get_pins $load_name]]] load_x load_y
    set radius [ord::microns_to_dbu $far_radius]
    set cluster {}
    foreach iterm [net_loads $net] {
        lassign [pin_xy $iterm] x y
        if {abs($x - $load_x) + abs($y - $load_y) <= $radius} {
            lappend cluster $iterm
        }
    }
    lassign [pin_xy $driver] driver_x driver_y
    set driver_x [ord::dbu_to_microns $driver_x]
    set driver_y [ord::dbu_to_microns $driver_y]
    set cluster_x [mean [lmap iterm $cluster {ord::dbu_to_microns [lindex [pin_xy $iterm] 0]}]]
    set cluster_y [mean [lmap iterm $cluster {ord::dbu_to_microns [lindex [pin_xy $iterm] 1]}]]
    lassign [clear_point $driver_x $driver_y $cluster_x $cluster_y $far_share] x y
    set was_touched [dict exists $touched $net_name]
    set was_rewired [dict exists $rewired $net_name]
    set name ${prefix}_far_load_[incr far_count]
    set out [add_buffer $name $far_cell $x $y $net]
    move_loads $cluster $out
    puts [format "ECO far: %s, %.1f ps of wire to %s: %d of %d loads behind %s at (%.1f, %.1f) um" \
        $net_name $wire $load_name [llength $cluster] [expr {[llength [net_loads $net]] + [llength $cluster] - 1}] $name $x $y]
    lappend far_edits [list $endpoint $before $net [$block findInst $name] $out $cluster $was_touched $was_rewired $wire]
}
proc far_undo {edit} {
    lassign $edit endpoint before net buffer out cluster was_touched was_rewired
    foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    dict unset ::touched [$out getName]
    dict unset ::rewired [$out getName]
    if {!$was_touched} {
        dict unset ::touched [$net getName]
    }
    if {!$was_rewired} {
        dict unset ::rewired [$net getName]
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
}
set far_kept 0
if {[llength $far_edits]} {
    legalize
    refresh_parasitics
    set afters {}
    foreach edit $far_edits {
        lappend afters [setup_slack_ss [lindex $edit 0]]
        report_checks -to [get_pins [lindex $edit 0]] -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $far_report
    }
    set kept {}
    set undone 0
    foreach edit $far_edits after $afters {
        lassign $edit endpoint before net buffer out cluster was_touched was_rewired wire
        set keep [expr {$after ne "" && $before ne "" && $after >= $before + $far_gain}]
        puts [format "ECO far: %s (%.1f ps of wire) for %s: %.1f -> %.1f ps, %s" \
            [$net getName] $wire $endpoint $before $after [expr {$keep ? "kept" : "undone"}]]
        if {$keep} {
            lappend kept $edit
        } else {
            far_undo $edit
            incr undone
        }
    }
    if {$undone} {
        refresh_parasitics
    }
    set far_worst_after [worst_setup_ss]
    if {[llength $kept] && $far_worst_after < $far_worst_before} {
        puts [format "ECO far: worst setup at SS fell from %.1f to %.1f ps, all undone" $far_worst_before $far_worst_after]
        foreach edit $kept {
            far_undo $edit
        }
        set kept {}
        refresh_parasitics
    }
    set far_kept [llength $kept]
}
puts "ECO: $far_kept buffers ahead of far loads kept of [llength $far_edits] tried"

# A WEAK DRIVER ON A SHORT PATH
# An endpoint still short after the steps above often has one slow stage: a
# cell at its largest size driving a long net. Release 1.4's one miss at
# sign-off (runs/top-19.rst, -1.6 ps at SS) ran through _45377_, an AOI21x1
# (the kit's largest AOI21) driving 18.5 fF at a 200 ps slew in 74.9 ps. On
# each path within weak_margin of a miss, the stage with the largest delay
# among those whose driver's output slew at SS exceeds weak_slew gets a
# buffer beside the driver that takes over the driver's net: the driver then
# sees one short net and the buffer drives the wire. The net keeps its
# extracted wire for timing, with the buffer's output standing in for the
# driver's pin (spef_patch.py --rename), since the buffer stands a few sites
# from that pin; only the short net from the driver to the buffer is
# estimated. All edits are timed together; one whose endpoint gains less than
# weak_gain is undone, and all are undone if the worst setup slack at SS
# falls.
set weak_margin 10.0
set weak_slew 120.0
set weak_gain 1.0
set weak_limit 20
set weak_cell BUFx4f_ASAP7_75t_SL
set weak_worst_before [worst_setup_ss]
# The paths are read whole before any other query: a pin's timing read can
# free the path objects (the dry run of round 1 aborted in getProperty).
set weak_paths [read_setup_paths $weak_limit $weak_margin]
set weak_plan {}
set weak_drivers {}
foreach item $weak_paths {
    lassign $item endpoint slack points
    set best ""
    for {set i 1} {$i < [llength $points] - 1} {incr i} {
        set pin [get_pins [lindex $points $i 0]]
        if {[get_property $pin direction] ne "output"} continue
        set db_inst [sta::sta_to_db_inst [$pin instance]]
        if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [dict exists $rewired [$db_net getName]]} continue
        if {[lsearch -exact [lmap iterm [net_loads $db_net] {[$iterm getMTerm] getName}] SE] >= 0} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew < $weak_slew} continue
        set stage [expr {[lindex $points [expr {$i + 1}] 1] - [lindex $points [expr {$i - 1}] 1]}]
        if {$best eq "" || $stage > [lindex $best 1]} {
            set best [list [lindex $points $i 0] $stage $slew]
        }
    }
    if {$best eq ""} {
        puts [format "ECO weak: %s left (slack %.1f), no driver over %.0f ps" $endpoint $slack $weak_slew]
        continue
    }
    if {[dict exists $weak_drivers [lindex $best 0]]} continue
    dict set weak_drivers [lindex $best 0] 1
    lappend weak_plan [list $endpoint $slack {*}$best]
}
# The paths before and after the edits, for the record.
set weak_report $build/reports/${eco_name}_weak.rpt
close [open $weak_report w]
foreach item $weak_plan {
    report_checks -to [get_pins [lindex $item 0]] -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $weak_report
}
set weak_edits {}
set weak_count 0
foreach item $weak_plan {
    lassign $item endpoint before driver_name stage slew
    set driver [sta::sta_to_db_pin [get_pins $driver_name]]
    set net [$driver getNet]
    set net_name [$net getName]
    set name ${prefix}_weak_[incr weak_count]
    set buffer [odb::dbInst_create $block [$db findMaster $weak_cell] $name]
    if {$buffer eq "NULL"} {
        error "ECO: could not create $name"
    }
    lassign [pin_xy $driver] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set short [odb::dbNet_create $block ${name}_net]
    $short setSigType SIGNAL
    set driver_master [[$driver getInst] getMaster]
    $driver disconnect
    $driver connect $short
    [$buffer findITerm A] connect $short
    [$buffer findITerm Y] connect $net
    touch_net $short
    set was_touched [dict exists $touched $net_name]
    dict set touched $net_name $net
    rename_pin $net_name [[$driver getInst] getName] [[$driver getMTerm] getName] $name Y $weak_cell
    lappend weak_edits [list $endpoint $before $driver $net $buffer $short $was_touched $stage $slew [$driver_master getName]]
}
proc weak_undo {edit} {
    lassign $edit endpoint before driver net buffer short was_touched
    [$buffer findITerm Y] disconnect
    [$buffer findITerm A] disconnect
    $driver disconnect
    $driver connect $net
    dict unset ::touched [$short getName]
    dict unset ::rewired [$short getName]
    if {!$was_touched} {
        dict unset ::touched [$net getName]
    }
    if {[dict exists $::renamed [$net getName]]} {
        set kept [lsearch -all -inline -not -index 2 -exact [dict get $::renamed [$net getName]] [$buffer getName]]
        if {[llength $kept]} {
            dict set ::renamed [$net getName] $kept
        } else {
            dict unset ::renamed [$net getName]
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $short
}
set weak_kept 0
if {[llength $weak_edits]} {
    legalize
    refresh_parasitics
    set undone 0
    set kept {}
    # All endpoints are timed before any edit is undone.
    set afters {}
    foreach edit $weak_edits {
        lappend afters [setup_slack_ss [lindex $edit 0]]
        report_checks -to [get_pins [lindex $edit 0]] -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $weak_report
    }
    foreach edit $weak_edits after $afters {
        lassign $edit endpoint before driver net buffer short was_touched stage slew master
        set keep [expr {$after ne "" && $before ne "" && $after >= $before + $weak_gain}]
        puts [format "ECO weak: %s (%s, %.1f ps slew, %.1f ps stage) for %s: %.1f -> %.1f ps, %s" \
            [$net getName] $master $slew $stage $endpoint $before $after [expr {$keep ? "kept" : "undone"}]]
        if {$keep} {
            lappend kept $edit
        } else {
            weak_undo $edit
            incr undone
        }
    }
    if {$undone} {
        refresh_parasitics
    }
    set weak_worst_after [worst_setup_ss]
    if {[llength $kept] && $weak_worst_after < $weak_worst_before} {
        puts [format "ECO weak: worst setup at SS fell from %.1f to %.1f ps, all undone" $weak_worst_before $weak_worst_after]
        foreach edit $kept {
            weak_undo $edit
        }
        set kept {}
        refresh_parasitics
    }
    set weak_kept [llength $kept]
}
puts "ECO: $weak_kept buffers behind weak drivers kept of [llength $weak_edits] tried"

# HOLD
# Each endpoint within the margin of a hold miss at FF gets one delay cell
# ahead of it a round, so that a chain grows where one cell is not enough.
# A cell goes in only where setup at SS has the guard, the cell's delay at SS
# and some margin; the endpoints left out are listed.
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
        # An endpoint whose pin has no net in the database (release 1.2's
        # second round stopped here) is held back and named.
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL"} {
            puts "ECO: $name held back, no net in the database"
            dict set held_back $name ""
            continue
        }
        incr eco
        dict set touched [$net getName] $net
        insert_buffer_ahead $pin $cell ${prefix}_hold_$eco ${prefix}_hold_net_$eco
    }
}
foreach inst [$block getInsts] {
    if {[string match ${prefix}_hold_* [$inst getName]]} {
        touch_new_buffer $inst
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
# The touched nets lose their wires and, on the routed database, get new
# guides from the incremental global route; every other net keeps its
# guides. The route stage (TOP_ECO_ROUTE) then either routes the whole top
# again on those guides (eco_reroute.tcl, the default) or routes the touched
# nets alone among the others held as special nets (eco_route.py and
# eco_splice.py), whose seams broke corner and end-of-line spacing in
# top-12.
# Nets whose wires the previous round's route had to remove after DRT-1231
# (eco_reroute.tcl writes them) are routed again from the first try: in
# release 1.4, rounds 2, 3 and 4 each stopped on the same scan enable pin,
# u_readout.g_slot[6].stored[53]/SE, routed only at a second try with net9359
# freed, and each first try cost 4 to 5 minutes (runs/top-19.rst).
# The names go on to this round's route, which hands them on with its own.
set freed_file $build/${from}_freed.txt
set carried_out [open $build/${eco_name}_carried.txt w]
if {[file exists $freed_file]} {
    set freed_in [open $freed_file]
    foreach name [split [string trim [read $freed_in]] "\n"] {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            puts "ECO: $name, freed in the last round, is no longer in the database"
            continue
        }
        puts "ECO: $name routed again, freed after DRT-1231 in the last round"
        dict set touched $name $net
        puts $carried_out $name
    }
    close $freed_in
}
close $carried_out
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
if {$has_guides} {
    global_route -end_incremental -congestion_report_file $build/reports/${eco_name}_congestion.rpt
}
write_db $build/${eco_name}_edits.odb
write_def $build/${eco_name}_edits.def
