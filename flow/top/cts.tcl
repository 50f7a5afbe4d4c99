source flow/top/setup.tcl

read_db $::env(TOP_BUILD)/3_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
source $platform/setRC.tcl
# The platform's clock wire figure is 2.7 times the resistance of M5, which
# carries the trunks.
set_wire_rc -clock -layer M5
read_constraints constraints/trg_top.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7

set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set insertion [tile_insertion $::env(TILE_LIB_SLOW)]
set insertion_fast [tile_insertion $::env(TILE_LIB_FAST)]
set tiles [instances_by_stream trg_tile]
set srams [instances_by_stream fakeram_256x128]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_buffer {name master x y in_net} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm A] connect $in_net
    [$inst findITerm Y] connect $out
    return $out
}

proc pin_arrival {iterm corner} {
    set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
    get_property [get_pins [string map {\\ {}} [$iterm getName]]] $property
}

# CLOCK GATES BY CLUSTER
# A gate that serves registers across several regions came far ahead of
# them, since its own tree sat behind it, and its enable missed setup by up
# to 45 ps (top-9). Each gate is split into one per placement cluster of at
# most 20 registers, placed at the cluster's middle and sized to drive the
# cluster without a tree of its own, so that the gate sits at the end of the
# tree and its clock comes just ahead of its registers. With 24 a cluster,
# two registers saw 60.4 ps of clock slew at TT against 60 ps (top-14).
set gate_size 20
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
proc bisect {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]
}

set gates_added 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [$gate findITerm GCLK]
    set items {}
    foreach iterm [[$gated getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend items [list $iterm $x $y]
        }
    }
    set parts [bisect $items $gate_size]
    set index 0
    foreach part $parts {
        set x [expr {round([mean [lmap item $part {lindex $item 1}]])}]
        set y [expr {round([mean [lmap item $part {lindex $item 2}]])}]
        if {[incr index] == 1} {
            $gate setLocation $x $y
            continue
        }
        set clone [odb::dbInst_create $block $gate_master "[$gate getName]_part$index"]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        foreach pin {ENA SE CLK} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$clone findITerm $pin] connect $net
            }
        }
        set out [odb::dbNet_create $block "[[$gated getNet] getName]_part$index"]
        $out setSigType CLOCK
        [$clone findITerm GCLK] connect $out
        foreach item $part {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $out
        }
        incr gates_added
    }
    $gate swapMaster $gate_master
}
puts "clock gates split by cluster: $gates_added added"

# SINKS BY GROUP
# Every load of clk comes off the port net and is sorted into the groups
# of the clock plan. Stream-input registers go to the strip row of the
# tile that they face, the others split into clock gates and free
# registers so that each half gets a tree of its own.
set row_ys {}
dict for {stream tile} $tiles {
    set box [$tile getBBox]
    dict set row_ys $stream [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc nearest_row {y} {
    set best ""
    set distance inf
    dict for {stream row_y} $::row_ys {
        if {abs($y - $row_y) < $distance} {
            set distance [expr {abs($y - $row_y)}]
            set best $stream
        }
    }
    return $best
}

set clk_net [$block findNet clk]
set strip_names [stream_port_registers]
set groups {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "trg_tile"} {
        set group "tile [lindex [dict keys [dict filter $tiles value $inst]] 0]"
    } elseif {$master eq "fakeram_256x128"} {
        set group "sram [lindex [dict keys [dict filter $srams value $inst]] 0]"
    } else {
        set group [clock_group [$inst getName] $strip_names]
        if {$group eq "strip"} {
            set group "strip [nearest_row [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]"
        } elseif {[string match ICG* $master]} {
            append group " gates"
        } else {
            append group " free"
        }
    }
    $iterm disconnect
    dict lappend groups $group $iterm
}
foreach group [lsort -dictionary [dict keys $groups]] {
    if {![string match "tile *" $group] && ![string match "sram *" $group]} {
        puts [format "group %-15s %5d sinks" $group [llength [dict get $groups $group]]]
    }
}

proc group_centre {group} {
    set xs {}
    set ys {}
    foreach iterm [dict get $::groups $group] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs [ord::dbu_to_microns $x]
        lappend ys [ord::dbu_to_microns $y]
    }
    list [mean $xs] [mean $ys]
}

# SPINE
# An H-tree from the port at the west edge to one row tap per tile, beside
# the tile's clock pin on its east edge: the pins stand at equal pitch, so
# every tap is the same number of buffers and the same wire from the port.
set pin_ys {}
dict for {stream tile} $tiles {
    lassign [pin_centre [$tile findITerm clk]] pin_x y
    lappend pin_ys $y
}
set spine_x [expr {$pin_x + 1.5}]
set port_box [[$block findBTerm clk] getBBox]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

# Halves of the ys, level by level, each node a buffer at the middle of its
# part, down to one leaf per y: every leaf is the same number of buffers and
# the same wire from the root.
proc h_tree {prefix x ys root_net} {
    set level [list [list $root_net $ys]]
    foreach depth {half quarter row} {
        set next {}
        set i 0
        foreach node $level {
            lassign $node net part_ys
            set n [llength $part_ys]
            foreach part [list [lrange $part_ys 0 [expr {$n / 2 - 1}]] [lrange $part_ys [expr {$n / 2}] end]] {
                lappend next [list [clock_buffer ${prefix}_${depth}_$i $::buffer_master $x [mean $part] $net] $part]
                incr i
            }
        }
        set level $next
    }
    lmap node $level {lindex $node 0}
}

set trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
set port_net [clock_buffer clk_port $trunk_master 2.0 $port_y $clk_net]
set spine_net [clock_buffer clk_spine $trunk_master $spine_x [mean $pin_ys] $port_net]
set row_nets [h_tree clk_spine $spine_x $pin_ys $spine_net]

# WEST SPINE
# The strip rows stand at the west edge beside the port. A spine of their
# own along the strip keeps the wire across the tiles out of their path,
# which would put them late at FF, where wire delay scales less than the
# buffers'.
set strip_ys {}
set strip_xs {}
foreach stream [dict keys $tiles] {
    lassign [group_centre "strip $stream"] x y
    lappend strip_xs $x
    lappend strip_ys $y
}
set strip_x [mean $strip_xs]
set west_net [clock_buffer clk_west $buffer_master $strip_x [mean $strip_ys] $port_net]
set west_nets [h_tree clk_west $strip_x $strip_ys $west_net]

# TAPS
# Each row tap drives its tile's clock pin through a buffer of its own and
# the root of its stream's capture cluster, each west leaf a strip row.
# The shared logic hangs from the port buffer. Each group root feeds a
# gates half and a free half; the SRAM clock comes off the stream root
# through a buffer of its own, so that the long wire loads no tree net.
# The tree builder takes clock gates for macros and put up to 16 of them on
# one leaf buffer 40 um away, 94 ps from its input (stream 1 in top-14's
# first tree). A gates half is built here instead: its gates are bisected by
# position into parts of at most four, each driven by a buffer at its middle,
# and so on up to the half's root. The free halves are left to the tree
# builder.
proc gate_tree {prefix root_net iterms} {
    set items [lmap iterm $iterms {concat $iterm [[$iterm getInst] getLocation]}]
    set level 0
    while {[llength $items] > 4} {
        set next {}
        set index 0
        foreach part [bisect $items 4] {
            set x [mean [lmap item $part {lindex $item 1}]]
            set y [mean [lmap item $part {lindex $item 2}]]
            set name ${prefix}_tree_${level}_[incr index]
            set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            $inst setPlacementStatus PLACED
            set out [odb::dbNet_create [ord::get_db_block] ${name}_net]
            $out setSigType CLOCK
            [$inst findITerm Y] connect $out
            foreach item $part {
                [lindex $item 0] connect $out
            }
            lappend next [list [$inst findITerm A] [expr {round($x)}] [expr {round($y)}]]
        }
        set items $next
        incr level
    }
    foreach item $items {
        [lindex $item 0] connect $root_net
    }
}

proc half_loads {half root root_net iterms} {
    if {$half eq "gates"} {
        gate_tree $root $root_net $iterms
    } else {
        foreach iterm $iterms {
            $iterm connect $root_net
        }
    }
}

set roots {}
foreach stream [dict keys $tiles] row_net $row_nets strip_tap $west_nets {
    set pin [[dict get $tiles $stream] findITerm clk]
    lassign [pin_centre $pin] x y
    [[dict get $tiles $stream] findITerm clk] connect [clock_buffer clk_tile_$stream $buffer_master $spine_x $y $row_net]
    dict set roots "tile $stream" clk_tile_$stream

    lassign [group_centre "strip $stream"] x y
    set strip_net [clock_buffer clk_strip_$stream $buffer_master $x $y $strip_tap]
    foreach iterm [dict get $groups "strip $stream"] {
        $iterm connect $strip_net
    }
    dict set roots "strip $stream" clk_strip_$stream

    lassign [group_centre "stream $stream free"] x y
    set stream_net [clock_buffer clk_stream_$stream $buffer_master $x $y $row_net]
    foreach half {gates free} {
        set group "stream $stream $half"
        set half_net [clock_buffer clk_stream_${stream}_$half $buffer_master {*}[group_centre $group] $stream_net]
        half_loads $half clk_stream_${stream}_$half $half_net [dict get $groups $group]
        dict set roots $group clk_stream_${stream}_$half
    }
}

lassign [group_centre "shared free"] x y
set shared_net [clock_buffer clk_shared $buffer_master $x $y $port_net]
foreach half {gates free} {
    set half_net [clock_buffer clk_shared_$half $buffer_master {*}[group_centre "shared $half"] $shared_net]
    half_loads $half clk_shared_$half $half_net [dict get $groups "shared $half"]
    dict set roots "shared $half" clk_shared_$half
}

# GROUP TREES
# The tree builder balances each free half's and strip row's registers under
# its root. The gates drive their clusters directly.
set tree_nets [list ro_clk]
dict for {group root} $roots {
    if {![string match "tile *" $group] && ![string match "* gates" $group]} {
        lappend tree_nets ${root}_net
    }
}
detailed_placement
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# SRAM CLOCKS
# Each SRAM clock comes off its stream root through a buffer of its own, so
# the long wire loads no tree net. Its lead is set after the balance.
dict for {stream sram} $srams {
    set root [$block findInst clk_stream_$stream]
    lassign [$root getLocation] x y
    [$sram findITerm clk] connect [clock_buffer clk_sram_$stream $buffer_master \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [[$root findITerm Y] getNet]]
}

# FAR SINKS
# The tree builder leaves a few registers on a leaf net whose other sinks
# stand about 100 um away, and their clock slew reached 82 ps at TT against
# 60 ps (top-12). A buffer halfway along the wire to them made them late:
# in the first tree of commit 1cd19ac, stream 6's response FIFO fill[2],
# 96 um from its leaf buffer, was clocked at 713.6 ps at SS against its
# group's 615.5, and it launched the worst 368 setup paths of clk (-134 ps,
# into the BIST interlock). A far sink therefore moves first to the nearest
# leaf net of its own tree (the tree builder balances a tree's leaves), if
# that leaf's driver lies within the limit; only the others get a buffer
# halfway.
set far_limit 80.0
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend leaves $tree [list $net {*}[pin_centre $iterm]]
        }
    }
}
set far_count 0
set far_moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set far [far_clock_sinks $net $far_limit]
    if {![llength $far]} continue
    set rest {}
    if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree] && [dict exists $leaves $tree]} {
        foreach iterm $far {
            lassign [pin_centre $iterm] x y
            set best ""
            set best_distance $far_limit
            foreach leaf [dict get $leaves $tree] {
                lassign $leaf leaf_net leaf_x leaf_y
                if {$leaf_net eq $net} continue
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$distance <= $best_distance} {
                    set best $leaf_net
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                lappend rest $iterm
                continue
            }
            puts [format "far clock sink %s: %s -> %s (%.1f um)" [[$iterm getInst] getName] \
                [$net getName] [$best getName] $best_distance]
            $iterm disconnect
            $iterm connect $best
            incr far_moved
        }
    } else {
        set rest $far
    }
    if {![llength $rest]} continue
    set far $rest
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [pin_centre $iterm] driver_x driver_y
        }
    }
    set xs [lmap iterm $far {lindex [pin_centre $iterm] 0}]
    set ys [lmap iterm $far {lindex [pin_centre $iterm] 1}]
    set out [clock_buffer clk_far_[incr far_count] $delay_master \
        [expr {($driver_x + [mean $xs]) / 2}] [expr {($driver_y + [mean $ys]) / 2}] $net]
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $out
    }
}
puts "far clock sinks: $far_moved moved to a nearer leaf of their tree"
puts "far clock sinks: $far_count buffers"
estimate_parasitics -placement

# Each register's group is the first group root up its clock path.
proc register_groups {} {
    set root_groups {}
    dict for {group root} $::roots {
        dict set root_groups $root $group
    }
    set found {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        for {set depth 0} {$depth < 24} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} break
            if {[dict exists $root_groups [$driver getName]]} {
                dict lappend found [dict get $root_groups [$driver getName]] $pin
                break
            }
            set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            set net [[$driver findITerm $input] getNet]
        }
    }
    return $found
}

proc group_arrival {group pins corner} {
    set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
    if {[string match "tile *" $group]} {
        set stream [lindex $group 1]
        set tile_pin [[dict get $::tiles $stream] findITerm clk]
        set tile_insertion [expr {$corner eq "slow" ? $::insertion : $::insertion_fast}]
        return [expr {[pin_arrival $tile_pin $corner] + $tile_insertion}]
    }
    if {[string match "* gates" $group]} {
        return [gates_arrival $pins $property]
    }
    mean [lmap pin $pins {get_property $pin $property}]
}

# A gates half is placed by the 80th percentile of its gates' register means,
# so that its early gates, which the gate balance delays, don't set its root.
proc gates_arrival {pins property} {
    set by_gate {}
    foreach pin $pins {
        dict lappend by_gate [[[sta::sta_to_db_pin $pin] getNet] getName] [get_property $pin $property]
    }
    set means [lsort -real [lmap {gate arrivals} $by_gate {mean $arrivals}]]
    lindex $means [expr {int(0.8 * ([llength $means] - 1))}]
}

proc group_arrivals {corner} {
    set pins [register_groups]
    set arrivals {}
    dict for {group root} $::roots {
        set members [expr {[dict exists $pins $group] ? [dict get $pins $group] : {}}]
        if {![string match "tile *" $group] && ![llength $members]} {
            error "no registers under $root"
        }
        dict set arrivals $group [group_arrival $group $members $corner]
    }
    return $arrivals
}

# BALANCE
# Every group is brought to the latest group's mean arrival at SS by a
# chain of BUFx4 ahead of its root, to within a stage (about 20 ps). The
# first buffer of a chain measures the stage, then the chain grows by the
# whole stages that the gap needs.
proc delay_ahead {root count {pin A}} {
    set inst [[ord::get_db_block] findInst $root]
    set input [$inst findITerm $pin]
    set net [$input getNet]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set index [incr ::delay_index]
        set out [clock_buffer clk_delay_$index $::delay_master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $net]
        set net $out
    }
    $input disconnect
    $input connect $net
}

set delay_index 0
set stages {}
set arrivals [group_arrivals slow]
# A gates half whose tree came out uneven can lie past the others, and the
# gate balance below can only delay gates, so the target is the latest of the
# other groups.
set target [tcl::mathfunc::max {*}[dict values [dict filter $arrivals key {* free} {tile *} {strip *}]]]
dict for {group arrival} $arrivals {
    puts [format "natural %-16s %7.1f ps at SS" $group $arrival]
}

# Delay that all groups under one root need goes ahead of that root, where
# their registers share it. Each chain buffer is derated apart on the launch
# and the capture side of a path between two groups that it doesn't serve
# alone: in top-12 the shared halves' own chains of 9 and 11 buffers cost a
# path between them 19 ps of pessimism.
set common_stage 25.0
set parents {}
foreach stream [dict keys $tiles] {
    dict set parents clk_stream_$stream [list "stream $stream gates" "stream $stream free"]
}
dict set parents clk_shared {"shared gates" "shared free"}
dict set parents clk_west [lmap stream [dict keys $tiles] {list strip $stream}]
dict for {parent children} $parents {
    set gap [tcl::mathfunc::min {*}[lmap child $children {expr {$target - [dict get $arrivals $child]}}]]
    set count [expr {int(($gap - 10.0) / $common_stage)}]
    if {$count < 1} continue
    delay_ahead $parent $count
    puts [format "common delay: %d buffers ahead of %s" $count $parent]
}
estimate_parasitics -placement
set arrivals [group_arrivals slow]

for {set round 0} {$round < 6} {incr round} {
    set late 0
    dict for {group arrival} $arrivals {
        set gap [expr {$target - $arrival}]
        if {$gap < 12.0} continue
        incr late
        set root [dict get $roots $group]
        if {[dict exists $stages $group]} {
            set count [expr {max(1, int(($gap - 2.0) / [dict get $stages $group]))}]
        } else {
            set count 1
        }
        dict set previous $group $arrival
        dict set added $group $count
        delay_ahead $root $count
    }
    puts [format "balance %d: target %.1f ps at SS, %d groups early" $round $target $late]
    if {!$late} break
    estimate_parasitics -placement
    set arrivals [group_arrivals slow]
    dict for {group count} $added {
        set stage [expr {([dict get $arrivals $group] - [dict get $previous $group]) / $count}]
        if {$stage > 2.0} {
            dict set stages $group $stage
        }
    }
    set added {}
}
puts "balance: $delay_index delay buffers"

# GATE BALANCE
# The tree builder balances a gates half on the gates' clock pins, not on
# their registers, and one half came out with its gates spread over 84 ps
# (stream 1 in top-12). Each gate whose registers come more than 10 ps ahead
# of the target gets a chain of BUFx4 ahead of its clock pin. The first
# round gives each early gate one buffer and measures the stage, which is
# then held: a stage measured while the neighbours move can come out near
# zero (top-13).
proc gate_means {corner} {
    set means {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[string match u_readout* [$inst getName]]} continue
        set arrivals {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend arrivals [pin_arrival $iterm $corner]
            }
        }
        if {[llength $arrivals]} {
            dict set means [$inst getName] [mean $arrivals]
        }
    }
    return $means
}

set gate_stage 0
set gate_buffers 0
set chains {}
for {set round 0} {$round < 4} {incr round} {
    set before [gate_means slow]
    set added {}
    dict for {gate arrival} $before {
        set gap [expr {$target - $arrival}]
        set count [expr {$gate_stage ? int(($gap - 3.0) / $gate_stage) : ($gap >= 12.0)}]
        set count [expr {min($count, 10 - ([dict exists $chains $gate] ? [dict get $chains $gate] : 0))}]
        if {$count < 1} continue
        delay_ahead $gate $count CLK
        dict set added $gate $count
        dict incr chains $gate $count
        incr gate_buffers $count
    }
    puts "gate balance $round: [dict size $added] gates early"
    if {![dict size $added]} break
    estimate_parasitics -placement
    if {!$gate_stage} {
        set after [gate_means slow]
        set steps [lsort -real [lmap gate [dict keys $added] {expr {[dict get $after $gate] - [dict get $before $gate]}}]]
        set gate_stage [expr {min(35.0, max(12.0, [lindex $steps [expr {[llength $steps] / 2}]]))}]
        puts [format "gate balance: stage %.1f ps" $gate_stage]
    }
}
puts "gate balance: $gate_buffers delay buffers ahead of [dict size $chains] gates"
detailed_placement
estimate_parasitics -placement

# SRAM LEAD
# The SRAM clock should come at least 60 ps ahead of the ring registers
# that drive its inputs, which then meet its hold without delay cells. A
# chain ahead of the SRAM's buffer takes a larger lead down to about 80 ps at
# SS, which the write paths would otherwise lose.
proc driving_flop {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

dict for {stream sram} $srams {
    set ring {}
    set earliest inf
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set flop [driving_flop $iterm]
        if {$flop ne ""} {
            lappend ring $flop
            set earliest [expr {min($earliest, [pin_arrival [$flop findITerm CLK] slow])}]
        }
    }
    set lead [expr {$earliest - [pin_arrival [$sram findITerm clk] slow]}]
    set count [expr {int(($lead - 80.0) / 25.0)}]
    if {$count > 0} {
        delay_ahead clk_sram_$stream $count
        estimate_parasitics -placement
    }
    set earliest_fast inf
    foreach flop $ring {
        set earliest_fast [expr {min($earliest_fast, [pin_arrival [$flop findITerm CLK] fast])}]
    }
    puts [format "stream %d SRAM clock ahead of its ring registers: %.0f ps at SS, %.0f ps at FF" $stream \
        [expr {$earliest - [pin_arrival [$sram findITerm clk] slow]}] \
        [expr {$earliest_fast - [pin_arrival [$sram findITerm clk] fast]}]]
}

# ARRIVAL TABLE
set slow [group_arrivals slow]
set fast [group_arrivals fast]
puts [format "%-16s %9s %9s" group "SS (ps)" "FF (ps)"]
foreach group [lsort -dictionary [dict keys $roots]] {
    puts [format "%-16s %9.1f %9.1f" $group [dict get $slow $group] [dict get $fast $group]]
}
set spread [lsort -real [dict values [gate_means slow]]]
puts [format "gates: register means from %.1f to %.1f ps at SS" [lindex $spread 0] [lindex $spread end]]

# TIMING REPAIR
# The SDC is read again once the tree exists, so that the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints constraints/trg_top.sdc
estimate_parasitics -placement
report_stage "clock tree"
report_port_registers
report_clock_groups
write_db $::env(TOP_BUILD)/4_1_cts_tree.odb
file mkdir $::env(TOP_BUILD)/reports
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $::env(TOP_BUILD)/reports/4_cts_tree_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $::env(TOP_BUILD)/reports/4_cts_tree_hold.rpt
