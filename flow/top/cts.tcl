source flow/top/setup.tcl

read_db $::env(TOP_BUILD)/3_place.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
# The platform's clock wire figure is 2.7 times the resistance of M5, which
# carries the trunks.
set_wire_rc -clock -layer M5
read_constraints constraints/trg_top.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7

# SRAM AND TILE CLOCK PINS
# The tree builder would put the SRAMs and tiles on a macro tree of its own,
# balanced against the registers without the tiles' own insertion (run
# top-4: the tiles' egress paths missed by about that insertion). Their pins
# come off the clock here: the SRAMs join the register tree after it is
# built, and the tiles get a branch of their own, balanced against it below.
set srams [instances_by_stream fakeram_256x128]
set tiles [instances_by_stream trg_tile]
foreach inst [concat [dict values $srams] [dict values $tiles]] {
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
        error "[$inst getName] is clocked by [[$pin getNet] getName], not clk"
    }
    $pin disconnect
}

# STREAM-INPUT REGISTERS
# The registers that take the stream ports stand in the west strip, at the
# edge of the register tree, which reached them 21 to 99 ps after the mean
# arrival at SS (top-10; top-7 and top-8 likewise, and sign-off's port skew
# allows 44.45 ps). They come off the clock here and get a branch of their
# own along the strip, balanced against the mean below.
set strip_flops {}
dict for {name inst} [stream_port_registers] {
    set pin [$inst findITerm CLK]
    if {[[$pin getNet] getName] ne "clk"} continue
    $pin disconnect
    lappend strip_flops $inst
}
puts "stream-input registers off the tree: [llength $strip_flops]"

# CLOCK TREES
# clk reaches the top's registers and clock gates. ro_clk gets its own small
# tree from the east edge.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {iterm} {
    get_property [get_pins [string map {\\ {}} [$iterm getName]]] arrival_max_rise
}

# GATED BRANCHES
# The tree builder puts the clock gates on a tree of their own and left the
# gated registers about 60 ps ahead of the free ones, with the gates' enable
# paths 200 ps short. Buffers ahead of the gates' tree bring the two means
# level.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [clock_driver $net]
        lappend path [list $net $driver]
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        set net [[[$driver getInst] findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
    }
    return $path
}

proc is_gated {path} {
    foreach step $path {
        set driver [lindex $step 1]
        if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc register_means {} {
    set gated {}
    set free {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[is_gated [clock_path [sta::sta_to_db_pin $pin]]]} {
            lappend gated $arrival
        } else {
            lappend free $arrival
        }
    }
    list [mean $gated] [mean $free] [llength $gated] [llength $free]
}

# The gates' tree root: the first buffer below the net that a gate's path and
# a free register's path share.
set gate_path {}
set free_path {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$gate_path eq "" && [string match ICG* $master]} {
        set path [clock_path [$inst findITerm CLK]]
        if {[[lindex $path end 0] getName] eq "clk"} {
            set gate_path $path
        }
    }
}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set path [clock_path [sta::sta_to_db_pin $pin]]
    if {![is_gated $path]} {
        set free_path $path
        break
    }
}
set free_nets [lmap step $free_path {[lindex $step 0] getName}]
set gate_root ""
foreach step $gate_path {
    lassign $step net driver
    if {[[lindex $step 0] getName] in $free_nets} break
    set gate_root $driver
}
if {$gate_root eq ""} {
    error "no root of the clock gates' tree found"
}
set gate_root [$gate_root getInst]
puts "clock gates' tree root: [$gate_root getName]"

for {set i 0} {$i < 20} {incr i} {
    estimate_parasitics -placement
    lassign [register_means] gated free gated_count free_count
    puts [format "gated %d: %d gated registers %.1f ps, %d free %.1f ps" $i $gated_count $gated $free_count $free]
    if {$free - $gated < 10.0} break
    set root_input [$gate_root findITerm A]
    set net [$root_input getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clk_gates_delay_$i]
    $inst setLocation {*}[$gate_root getLocation]
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block clk_gates_delay_${i}_net]
    $out setSigType CLOCK
    $root_input disconnect
    $root_input connect $out
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
}

# TILE CLOCK BRANCH
# An H-tree of its own from the clock port to the eight tile clock pins,
# which stand in one column on the tiles' east edge at equal pitch: a buffer
# by the port, a root level with the pins' middle, then halves, quarters and
# one buffer beside each pin, so that every path has the same length.
set db [ord::get_db]
set clk_net [$block findNet clk]
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set branch_cells {}

proc branch_buffer {name x y in_net} {
    set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm A] connect $in_net
    [$inst findITerm Y] connect $out
    lappend ::branch_cells $inst
    return $out
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set pin_ys {}
set pin_x 0
dict for {stream tile} $tiles {
    lassign [pin_centre [$tile findITerm clk]] pin_x y
    lappend pin_ys $y
}
set branch_x [expr {$pin_x + 1.5}]
set port_y [ord::dbu_to_microns [expr {([[[$block findBTerm clk] getBBox] yMin] + [[[$block findBTerm clk] getBBox] yMax]) / 2}]]

set port_net [branch_buffer clk_tiles_port 2.0 $port_y $clk_net]
set level [list [list [branch_buffer clk_tiles_root $branch_x [mean $pin_ys] $port_net] $pin_ys]]
foreach depth {half quarter leaf} {
    set next {}
    set i 0
    foreach node $level {
        lassign $node net ys
        set n [llength $ys]
        foreach part [list [lrange $ys 0 [expr {$n / 2 - 1}]] [lrange $ys [expr {$n / 2}] end]] {
            lappend next [list [branch_buffer clk_tiles_${depth}_$i $branch_x [mean $part] $net] $part]
            incr i
        }
    }
    set level $next
}
foreach node $level stream [dict keys $tiles] {
    [[dict get $tiles $stream] findITerm clk] connect [lindex $node 0]
}
puts "tile clock branch: [llength $branch_cells] buffers at x $branch_x um"

# BALANCE
# The tiles' registers see their pin's arrival plus the insertion of the
# tile's own tree, the middle of the minimum and maximum clock tree paths of
# its slow view. The top's registers are brought level with them by a chain
# of buffers ahead of the top's tree, or the branch by one ahead of the
# tiles, whichever is early.
set insertion [tile_insertion $::env(TILE_LIB_SLOW)]
set insertion_fast [tile_insertion $::env(TILE_LIB_FAST)]

proc top_register_arrival {} {
    set arrivals {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    mean $arrivals
}
proc tile_register_arrival {} {
    set arrivals {}
    dict for {stream tile} $::tiles {
        lappend arrivals [clock_arrival [$tile findITerm clk]]
    }
    expr {[mean $arrivals] + $::insertion}
}

set top_head $clk_net
set added 0
for {set i 0} {$i < 30} {incr i} {
    estimate_parasitics -placement
    set top [top_register_arrival]
    set tile [tile_register_arrival]
    puts [format "balance %d: top registers %.1f ps, tile registers %.1f ps (pin + %.1f)" $i $top $tile $insertion]
    if {abs($top - $tile) < 10.0} break
    if {$top < $tile} {
        # Ahead of the top's tree: every load of the port net but the branch.
        set loads {}
        foreach iterm [$top_head getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "clk_tiles_port"} {
                lappend loads $iterm
            }
        }
        set inst [odb::dbInst_create $block $buffer_master clk_top_delay_$i]
        $inst setLocation [ord::microns_to_dbu 2.0] [ord::microns_to_dbu [expr {$port_y - 2.16 * ($i + 1)}]]
        $inst setPlacementStatus PLACED
        set out [odb::dbNet_create $block clk_top_delay_${i}_net]
        $out setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $out
        }
        [$inst findITerm A] connect $top_head
        [$inst findITerm Y] connect $out
        lappend branch_cells $inst
    } else {
        # Ahead of the branch root.
        set root_in [[[$block findInst clk_tiles_root] findITerm A] getNet]
        set inst [odb::dbInst_create $block $buffer_master clk_tiles_delay_$i]
        $inst setLocation [ord::microns_to_dbu 2.0] [ord::microns_to_dbu [expr {$port_y + 2.16 * ($i + 1)}]]
        $inst setPlacementStatus PLACED
        set out [odb::dbNet_create $block clk_tiles_delay_${i}_net]
        $out setSigType CLOCK
        set root_a [[$block findInst clk_tiles_root] findITerm A]
        $root_a disconnect
        $root_a connect $out
        [$inst findITerm A] connect $root_in
        [$inst findITerm Y] connect $out
        lappend branch_cells $inst
    }
    incr added
}
puts "balance: $added buffers added"
detailed_placement
estimate_parasitics -placement
puts [format "balanced at SS: top registers %.1f ps, tile registers %.1f ps" [top_register_arrival] [tile_register_arrival]]
set fast_top {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    lappend fast_top [get_property $pin arrival_min_rise]
}
set fast_tile {}
dict for {stream tile} $tiles {
    lappend fast_tile [get_property [get_pins [string map {\\ {}} [[$tile findITerm clk] getName]]] arrival_min_rise]
}
puts [format "balanced at FF: top registers %.1f ps, tile registers %.1f ps (pin + %.1f)" \
    [mean $fast_top] [expr {[mean $fast_tile] + $insertion_fast}] $insertion_fast]

# STRIP BRANCH
# A tree of its own for the stream-input registers: groups of at most 32 by
# height, each behind a leaf buffer at its middle, joined by halves up to a
# root in the strip, so that every register is the same number of buffers
# from the root and the wires halve at each level. A chain of buffers by the
# clock port then brings the branch level with the mean arrival of the other
# registers at SS; the FF figure is printed beside it.
proc register_mean {corner} {
    set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
    set arrivals {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        lappend arrivals [get_property $pin $property]
    }
    mean $arrivals
}
proc strip_mean {corner} {
    set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
    set arrivals {}
    foreach inst $::strip_flops {
        lappend arrivals [get_property [get_pins [string map {\\ {}} [[$inst findITerm CLK] getName]]] $property]
    }
    mean $arrivals
}

if {[llength $strip_flops]} {
    set strip_group 32
    set flops_by_y [lsort -real -index 1 [lmap inst $strip_flops {
        lassign [$inst getLocation] x y
        list $inst [ord::dbu_to_microns $y] [ord::dbu_to_microns $x]
    }]]
    set strip_x [mean [lmap item $flops_by_y {lindex $item 2}]]
    set depth [expr {int(ceil(log([llength $flops_by_y] / double($strip_group)) / log(2)))}]
    if {$depth < 0} { set depth 0 }

    set strip_port_net [branch_buffer clk_strip_port 2.0 [expr {$port_y + 2.16}] $clk_net]
    set strip_head $strip_port_net
    set level [list [list [branch_buffer clk_strip_root $strip_x [mean [lmap item $flops_by_y {lindex $item 1}]] $strip_port_net] $flops_by_y]]
    for {set d 1} {$d <= $depth} {incr d} {
        set next {}
        set i 0
        foreach node $level {
            lassign $node net items
            set n [llength $items]
            foreach part [list [lrange $items 0 [expr {$n / 2 - 1}]] [lrange $items [expr {$n / 2}] end]] {
                if {![llength $part]} continue
                lappend next [list [branch_buffer clk_strip_${d}_$i $strip_x [mean [lmap item $part {lindex $item 1}]] $net] $part]
                incr i
            }
        }
        set level $next
    }
    foreach node $level {
        lassign $node net items
        foreach item $items {
            [[lindex $item 0] findITerm CLK] connect $net
        }
    }
    puts "strip branch: [llength $strip_flops] registers, [llength $level] leaf buffers, depth $depth, x $strip_x um"

    # Delay ahead of the strip root: the first buffer measures a stage, then
    # the chain grows by the stages that the gap needs, and by one at a time.
    set strip_added 0
    for {set i 0} {$i < 60} {incr i} {
        estimate_parasitics -placement
        set target [register_mean slow]
        set strip [strip_mean slow]
        puts [format "strip balance %d: registers %.1f ps, strip %.1f ps at SS" $i $target $strip]
        if {$strip >= $target - 8.0} break
        set steps 1
        if {$i == 1} {
            set stage [expr {($strip - $first_strip) }]
            if {$stage > 1.0} {
                set steps [expr {max(1, int(($target - $strip) / $stage) - 1)}]
            }
        }
        if {$i == 0} {
            set first_strip $strip
        }
        for {set k 0} {$k < $steps} {incr k} {
            set root_a [[$block findInst clk_strip_root] findITerm A]
            set in_net [$root_a getNet]
            set inst [odb::dbInst_create $block $buffer_master clk_strip_delay_$strip_added]
            $inst setLocation [ord::microns_to_dbu 2.0] [ord::microns_to_dbu [expr {$port_y + 2.16 * ($strip_added + 2)}]]
            $inst setPlacementStatus PLACED
            set out [odb::dbNet_create $block clk_strip_delay_${strip_added}_net]
            $out setSigType CLOCK
            $root_a disconnect
            $root_a connect $out
            [$inst findITerm A] connect $in_net
            [$inst findITerm Y] connect $out
            lappend branch_cells $inst
            incr strip_added
        }
    }
    puts "strip balance: $strip_added buffers added"
    detailed_placement
    estimate_parasitics -placement
    puts [format "strip balanced: registers %.1f ps, strip %.1f ps at SS; registers %.1f ps, strip %.1f ps at FF" \
        [register_mean slow] [strip_mean slow] [register_mean fast] [strip_mean fast]]
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin goes on the first net up the tree from its ring
# registers that arrives at least 60 ps ahead of the earliest of them. The
# SRAM inputs then meet their 50 ps hold without delay cells.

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

set sram_lead 60.0
dict for {stream sram} $srams {
    set ring {}
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set flop [driving_flop $iterm]
        if {$flop ne "" && $flop ni $ring} {
            lappend ring $flop
        }
    }
    if {![llength $ring]} {
        error "no ring registers found for [$sram getName]"
    }

    set earliest inf
    set start ""
    foreach flop $ring {
        set arrival [clock_arrival [$flop findITerm CLK]]
        if {$arrival < $earliest} {
            set earliest $arrival
            set start $flop
        }
    }

    # Up the tree through buffers and gates to the root, then back down to
    # the first net above every clock gate on the way: the SRAM clock is
    # never gated.
    set path {}
    set net [[$start findITerm CLK] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        lappend path [list $net $driver]
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set net [[[$driver getInst] findITerm $input] getNet]
    }
    set first 0
    for {set i 0} {$i < [llength $path]} {incr i} {
        set driver [lindex $path $i 1]
        if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set first [expr {$i + 1}]
        }
    }
    # A buffer of its own drives each SRAM clock from beside the chosen net's
    # driver, so the long wire to the SRAM loads no tree net (hung directly
    # on the tree, the SRAMs slowed whole branches by 200 ps). The lead is
    # measured with the buffer on each candidate in turn.
    set pin [$sram findITerm clk]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_$stream]
    set out [odb::dbNet_create $block sram_clock_${stream}_net]
    $out setSigType CLOCK
    [$buffer findITerm Y] connect $out
    $pin connect $out
    set input [$buffer findITerm A]
    set chosen ""
    set best -inf
    for {set i $first} {$i < [llength $path]} {incr i} {
        lassign [lindex $path $i] net driver
        if {$driver eq ""} {
            set box [[$block findBTerm clk] getBBox]
            set location [list [$box xMin] [$box yMin]]
        } else {
            set location [[$driver getInst] getLocation]
        }
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        $input connect $net
        estimate_parasitics -placement
        set lead [expr {$earliest - [clock_arrival $pin]}]
        $input disconnect
        if {$lead > $best} {
            set best $lead
            set chosen [list $net $location]
        }
        if {$lead >= $sram_lead} break
    }
    # Up the path, the nets' drivers can stand far from the SRAM, whose
    # clock then comes late over the long wire (stream 7: 49 ps after its
    # earliest ring register, top-11). Failing the lead there, the nearest
    # free nets of the register tree that arrive early enough are tried.
    if {$best < $sram_lead} {
        lassign [pin_centre $pin] pin_x pin_y
        set nearby {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [regexp {^(clk_tiles|clk_strip|sram_clock|clk_top_delay|clk_gates_delay|clk$)} [$net getName]]} continue
            set driver [clock_driver $net]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            if {[is_gated [clock_path $driver]]} continue
            set arrival [get_property [get_pins [string map {\\ {}} [$driver getName]]] arrival_max_rise]
            if {$arrival > $earliest - $sram_lead - 25.0} continue
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs([ord::dbu_to_microns $x] - $pin_x) + abs([ord::dbu_to_microns $y] - $pin_y)}]
            lappend nearby [list $distance $net [list $x $y]]
        }
        foreach candidate [lrange [lsort -real -index 0 $nearby] 0 3] {
            lassign $candidate distance net location
            $buffer setLocation {*}$location
            $buffer setPlacementStatus PLACED
            $input connect $net
            estimate_parasitics -placement
            set lead [expr {$earliest - [clock_arrival $pin]}]
            $input disconnect
            if {$lead > $best} {
                set best $lead
                set chosen [list $net $location]
            }
            if {$lead >= $sram_lead} break
        }
    }
    lassign $chosen net location
    $buffer setLocation {*}$location
    $input connect $net
    estimate_parasitics -placement
    set lead [expr {$earliest - [clock_arrival $pin]}]
    set chosen $net
    puts [format "stream %d SRAM clock on %s, %.0f ps ahead of its ring registers" $stream [$chosen getName] $lead]
}

# TIMING REPAIR
# The SDC is read again once the tree exists, so that the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints constraints/trg_top.sdc
estimate_parasitics -placement
report_stage "clock tree"
report_port_registers
write_db $::env(TOP_BUILD)/4_1_cts_tree.odb
file mkdir $::env(TOP_BUILD)/reports
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $::env(TOP_BUILD)/reports/4_cts_tree_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $::env(TOP_BUILD)/reports/4_cts_tree_hold.rpt
