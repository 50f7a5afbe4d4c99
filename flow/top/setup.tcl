set platform $::env(PLATFORM_DIR)

source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl

# Each macro belongs to the stream whose number comes first in its name.
proc instances_by_stream {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp {(\d+)} [$inst getName] -> stream]} {
            error "no stream number in [$inst getName]"
        }
        if {[dict exists $found $stream]} {
            error "two instances of $master_name for stream $stream"
        }
        dict set found $stream $inst
    }
    if {[lsort -integer [dict keys $found]] ne {0 1 2 3 4 5 6 7}} {
        error "expected $master_name for streams 0 to 7, found [dict keys $found]"
    }
    return $found
}

# LIBERTY
source $platform/liberty_suppressions.tcl
# The SRAM has a typical view only, which stands in at both corners.
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
    foreach vt $::env(TOP_VT) {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$release
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
read_liberty -corner slow $::env(TILE_LIB_SLOW)
read_liberty -corner fast $::env(TILE_LIB_FAST)

set_thread_count $::env(TOP_THREADS)

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The tile's own insertion: the middle of the minimum and maximum clock tree
# paths of its view.
proc tile_insertion {lib} {
    set f [open $lib]
    set values {}
    set type ""
    foreach line [split [read $f] "\n"] {
        if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> type]} continue
        if {$type ne "" && [regexp {values\s*\(\s*"([-0-9.eE]+)"} $line -> value]} {
            dict lappend values $type $value
        }
        if {[regexp {^\s*timing\s*\(} $line]} {
            set type ""
        }
    }
    close $f
    if {![dict exists $values min] || ![dict exists $values max]} {
        error "no clock tree paths in $lib"
    }
    expr {([mean [dict get $values min]] + [mean [dict get $values max]]) / 2}
}

# Before the tree, clocks are ideal while the tiles' views carry their own
# insertion. The top's registers, clock gates and SRAMs are given that
# insertion as ideal latency, which is where the tree puts them, so that
# placement and its repair see the interface paths as they will be.
proc set_tile_latency {} {
    set insertion [tile_insertion $::env(TILE_LIB_SLOW)]
    set pins [all_registers -clock clk -edge_triggered -clock_pins]
    foreach sram [dict values [instances_by_stream fakeram_256x128]] {
        lappend pins [get_pins [$sram getName]/clk]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend pins [get_pins [string map {\\ {}} [$inst getName]]/CLK]
        }
    }
    set_clock_latency $insertion $pins
    puts [format "ideal latency of %.1f ps on %d top clock pins" $insertion [llength $pins]]
}

# The registers that a stream port reaches through combinational cells, by
# name: the registers on port paths whose clock spread sign-off judges. The
# walk stops at registers, clock gates and macros, and after eight cells.
proc stream_port_registers {} {
    set flops {}
    set seen {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp {^st_} [$bterm getName]]} continue
        set nets [list [list [$bterm getNet] 0]]
        while {[llength $nets]} {
            lassign [lindex $nets 0] net depth
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set name [$master getName]
                if {[regexp {^(SDFH|DFF)} $name]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        dict set flops [$inst getName] $inst
                    }
                    continue
                }
                if {[$master isBlock] || [regexp {^(ICG|DHL|DLL)} $name] || $depth >= 8} continue
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [list [$out getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return $flops
}

# PORT REGISTERS
# The stream-input registers' clock arrival against the mean of the clk
# registers, at SS (late) and FF (early), so that a stage shows the spread
# that sign-off's port skew judges (44.45 ps, 5% of the period).
proc report_port_registers {} {
    set all {}
    set late {}
    set early {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set mean_late [mean $late]
    set mean_early [mean $early]
    set flops [stream_port_registers]
    set worst_late 0.0
    set worst_early 0.0
    set count 0
    set over 0
    dict for {name inst} $flops {
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL"} continue
        set clock_pin [get_pins [string map {\\ {}} [$clock_iterm getName]]]
        incr count
        set d_late [expr {[get_property $clock_pin arrival_max_rise] - $mean_late}]
        set d_early [expr {[get_property $clock_pin arrival_min_rise] - $mean_early}]
        if {abs($d_late) > abs($worst_late)} { set worst_late $d_late }
        if {abs($d_early) > abs($worst_early)} { set worst_early $d_early }
        if {abs($d_late) > 44.45 || abs($d_early) > 44.45} { incr over }
    }
    puts [format "port registers: %d, worst %+.1f ps at SS and %+.1f ps at FF from the mean (%.1f, %.1f); %d over 44.45 ps" \
        $count $worst_late $worst_early $mean_late $mean_early $over]
}

# CLOCK GROUPS
# The clock plan (doc/plan.rst, Clocking) hangs each group of clock sinks
# from its own tap: the tile clock pins, the stream-input strip, each
# stream's capture cluster (its capture and configuration registers and
# clock gates), the SRAM clock pins, the shared logic (timestamp,
# cross-trigger, BIST, drain, arbiter, the core side of the readout and
# the resets) and the readout clock. A sink's group comes from its name.
proc clock_group {inst_name strip} {
    if {[dict exists $strip $inst_name]} {
        return strip
    }
    if {[regexp {^g_stream\\?\[(\d)\\?\]\.} $inst_name -> stream]} {
        return "stream $stream"
    }
    return shared
}

# Sinks of clk by group: a dict of group to a list of {inst iterm}. Tile and
# SRAM clock pins are groups of their own ("tile s", "sram s").
proc clock_sinks {} {
    set strip [stream_port_registers]
    set groups {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        dict lappend groups [clock_group [$inst getName] $strip] [list $inst $iterm]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            dict lappend groups [clock_group [$inst getName] $strip] [list $inst [$inst findITerm CLK]]
        }
    }
    dict for {stream inst} [instances_by_stream trg_tile] {
        dict lappend groups "tile $stream" [list $inst [$inst findITerm clk]]
    }
    dict for {stream inst} [instances_by_stream fakeram_256x128] {
        dict lappend groups "sram $stream" [list $inst [$inst findITerm clk]]
    }
    return $groups
}

# A table of clock arrival by group, SS (late) and FF (early): count, the
# group's centre, and mean, minimum and maximum arrival. For the tiles the
# registers' arrival is also given: the pin's plus the tile's own insertion
# from its view.
proc report_clock_groups {{title "clock groups"}} {
    set insertion [tile_insertion $::env(TILE_LIB_SLOW)]
    set insertion_fast [tile_insertion $::env(TILE_LIB_FAST)]
    puts "$title: arrival in ps, SS late / FF early; tile rows add the tile's insertion ([format %.1f $insertion] / [format %.1f $insertion_fast])"
    puts [format "  %-10s %6s %7s %7s | %7s %7s %7s | %7s %7s %7s" group sinks x y "SS mean" min max "FF mean" min max]
    set sinks [clock_sinks]
    foreach group [lsort -dictionary [dict keys $sinks]] {
        set late {}
        set early {}
        set xs {}
        set ys {}
        foreach item [dict get $sinks $group] {
            lassign $item inst iterm
            if {[$iterm getNet] eq "NULL"} continue
            set pin [get_pins [string map {\\ {}} [$iterm getName]]]
            set l [get_property $pin arrival_max_rise]
            set e [get_property $pin arrival_min_rise]
            if {[string match "tile *" $group]} {
                set l [expr {$l + $insertion}]
                set e [expr {$e + $insertion_fast}]
            }
            lappend late $l
            lappend early $e
            lassign [$inst getLocation] x y
            lappend xs [ord::dbu_to_microns $x]
            lappend ys [ord::dbu_to_microns $y]
        }
        if {![llength $late]} {
            puts [format "  %-10s %6d unconnected" $group 0]
            continue
        }
        puts [format "  %-10s %6d %7.1f %7.1f | %7.1f %7.1f %7.1f | %7.1f %7.1f %7.1f" $group [llength $late] \
            [mean $xs] [mean $ys] [mean $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
            [mean $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
}

# HOLD CELLS BY CLASS
# Each cell that hold repair inserted (named hold*) is counted by the first
# sink down its chain: a scan input (scan shift), the data input of a
# stream-input register (port), or anything else (functional).
proc report_hold_cells {} {
    set strip [stream_port_registers]
    set counts [dict create functional 0 "scan shift" 0 port 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set class functional
        set net [[$inst findITerm Y] getNet]
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set sink [$iterm getInst]
                if {[string match hold* [$sink getName]]} {
                    set next [[$sink findITerm Y] getNet]
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    set class "scan shift"
                } elseif {$pin eq "D" && [dict exists $strip [$sink getName]]} {
                    set class port
                }
            }
            if {$class ne "functional" || $next eq "NULL"} break
            set net $next
        }
        dict incr counts $class
    }
    puts "hold cells: [dict get $counts functional] functional, [dict get $counts {scan shift}] scan shift, [dict get $counts port] port"
}

# FAR CLOCK SINKS
# The register and gate clock pins of a clock net that lie more than limit um
# (Manhattan) from its driver, unless they are all of its loads.
proc far_clock_sinks {net limit} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq ""} {
        return {}
    }
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    foreach iterm $loads {
        if {![regexp {^(SDFH|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $limit} {
            lappend far $iterm
        }
    }
    if {[llength $far] == [llength $loads]} {
        return {}
    }
    return $far
}

# TILE INTERFACE HOLD
# Flat timing of both levels found hold from the top's stream registers into
# a tile's ingress registers 27 ps worse at FF than the top's sign-off on the
# tile's view (checks-6). The flow's hold repair counts 35 ps more
# uncertainty at the tiles' clock pins; sign-off keeps the constraint's 8 ps.
proc tile_interface_margin {} {
    set_clock_uncertainty -hold 43 [get_pins -of_objects [get_cells -filter "ref_name == trg_tile" *] -filter "name == clk"]
}
