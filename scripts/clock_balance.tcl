suppress_message STA 1212

# INPUTS
foreach name {BALANCE_ODB BALANCE_SPEF BALANCE_CORNER PLATFORM_DIR TOP_VT TILE_LIB_SLOW TILE_LIB_FAST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set corner $::env(BALANCE_CORNER)
if {$corner ni {SS FF}} {
    error "corner $corner is neither SS nor FF"
}
set role [dict get {SS slow FF fast} $corner]
set tile_lib [expr {$corner eq "SS" ? $::env(TILE_LIB_SLOW) : $::env(TILE_LIB_FAST)}]
set spef [string map [list {{corner}} $corner] $::env(BALANCE_SPEF)]
foreach file [list $::env(BALANCE_ODB) $spef $::env(TILE_LIB_SLOW) $::env(TILE_LIB_FAST) constraints/trg_top.sdc] {
    if {![file isfile $file]} {
        error "missing $file"
    }
}

# PROCS OF THE TREE STAGE
# setup.tcl reads both corners' Liberty and cts.tcl builds the tree when
# sourced, so the procs that group and time the sinks are taken out of
# them by name. A proc that is renamed there stops this script. They read
# the globals roots, tiles, insertion and insertion_fast, which are set
# below under the same names.
proc source_procs {file names} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} continue
        if {[regexp {^\s*proc\s+(\S+)} $command -> name] && $name in $names} {
            uplevel #0 $command
            set names [lsearch -all -inline -not -exact $names $name]
        }
        set command ""
    }
    if {[llength $names]} {
        error "$file has no proc [join $names {, }]"
    }
}
source_procs flow/top/setup.tcl {mean tile_insertion instances_by_stream}
source_procs flow/top/cts.tcl {pin_arrival register_groups group_arrival gates_arrival}

# LIBERTY
# One corner a session: with both corners loaded the timer mixed them.
set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl
foreach vt $::env(TOP_VT) {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $tile_lib

# DESIGN AND PARASITICS
read_db $::env(BALANCE_ODB)
set block [ord::get_db_block]
set handle [open $spef]
set design ""
while {[gets $handle line] >= 0} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)} $line -> design]} break
}
close $handle
if {$design ne [$block getName]} {
    error "$spef is of design '$design', not [$block getName]"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/trg_top.sdc

# GROUP ROOTS
# The tree stage names each group's root after its group.
set roots {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clk_(tile|strip)_(\d+)$} $name -> kind stream]} {
        dict set roots "$kind $stream" $name
    } elseif {[regexp {^clk_stream_(\d+)_(gates|free)$} $name -> stream half]} {
        dict set roots "stream $stream $half" $name
    } elseif {[regexp {^clk_shared_(gates|free)$} $name -> half]} {
        dict set roots "shared $half" $name
    }
}
set tiles [instances_by_stream trg_tile]
set expected {"shared gates" "shared free"}
foreach stream [dict keys $tiles] {
    lappend expected "tile $stream" "strip $stream" "stream $stream gates" "stream $stream free"
}
foreach group $expected {
    if {![dict exists $roots $group]} {
        error "no root for group $group"
    }
}

# SINKS BY GROUP
set pins [register_groups]
dict for {group root} $roots {
    if {[string match "tile *" $group]} continue
    if {![dict exists $pins $group] || ![llength [dict get $pins $group]]} {
        error "group $group has no registers under $root"
    }
}

# Tiles and SRAMs are macros. The tiles are timed by their insertion below,
# and the SRAM clocks lead their ring registers on purpose, so neither
# counts among the registers.
set registers {}
set macros {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock]} {
        dict lappend macros [$master getName] $pin
    } else {
        lappend registers $pin
    }
}
set members {}
foreach pin [join [dict values $pins]] {
    dict set members [get_full_name $pin] 1
}
set stray {}
foreach pin $registers {
    if {![dict exists $members [get_full_name $pin]]} {
        lappend stray [get_full_name $pin]
    }
}

# PARASITICS ON THE CLOCK NETS
# Every net from a sink up to the port must come from the SPEF. A driver
# that the annotation report lists on one of them stops the run.
set clock_nets {}
set sinks [lmap pin [concat $registers {*}[dict values $macros]] {sta::sta_to_db_pin $pin}]
foreach tile [dict values $tiles] {
    lappend sinks [$tile findITerm clk]
}
foreach iterm $sinks {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[dict exists $clock_nets [$net getName]]} break
        dict set clock_nets [$net getName] 1
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} break
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
    } else {
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [[sta::sta_to_db_pin $pin] getNet] : "NULL"}]
    }
    if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
        lappend missing [$net getName]
    }
}
if {[llength $missing]} {
    error "[llength $missing] clock nets without parasitics in $spef: [lrange $missing 0 4]"
}

# ARRIVAL TABLE
# The last column is the figure that the tree stage balances: the mean of
# a group, the 80th percentile of its gates' register means for a gates
# half, and for a tile the arrival at its clock pin plus the middle of the
# tile's own clock tree paths from its Liberty.
set insertion [tile_insertion $::env(TILE_LIB_SLOW)]
set insertion_fast [tile_insertion $::env(TILE_LIB_FAST)]
set tile_insertion [expr {$corner eq "SS" ? $insertion : $insertion_fast}]
set property [expr {$corner eq "SS" ? "arrival_max_rise" : "arrival_min_rise"}]
set arrivals {}
puts [format "clock arrival by group at %s (%s), ps; %d clock nets annotated from %s" \
    $corner [expr {$corner eq "SS" ? "late" : "early"}] [dict size $clock_nets] $spef]
puts [format "tile rows add the tile's insertion, %.1f ps from %s" $tile_insertion $tile_lib]
puts [format "%-16s %6s %8s %8s %8s %8s" group sinks min mean max balanced]
foreach group [lsort -dictionary [dict keys $roots]] {
    if {[string match "tile *" $group]} {
        set members {}
        set values [list [group_arrival $group {} $role]]
    } else {
        set members [dict get $pins $group]
        set values [lmap pin $members {get_property $pin $property}]
    }
    dict set arrivals $group [group_arrival $group $members $role]
    puts [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] [dict get $arrivals $group]]
}

# SPREAD AND WORST PAIR
set order [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $order 0 1] earliest earliest_arrival
lassign [lrange $order end-1 end] latest latest_arrival
puts [format "spread of groups: %.1f ps (%s %.1f to %s %.1f)" \
    [expr {$latest_arrival - $earliest_arrival}] $earliest $earliest_arrival $latest $latest_arrival]
set worst {0.0 "" ""}
dict for {tile tile_arrival} [dict filter $arrivals key {tile *}] {
    dict for {group arrival} $arrivals {
        if {[string match "tile *" $group]} continue
        set gap [expr {$tile_arrival - $arrival}]
        if {abs($gap) > abs([lindex $worst 0])} {
            set worst [list $gap $tile $group]
        }
    }
}
lassign $worst gap tile group
puts [format "worst pair: %s %.1f against %s %.1f, %+.1f ps" $tile [dict get $arrivals $tile] \
    $group [dict get $arrivals $group] $gap]
puts [format "clk registers under no group root: %d of %d; macro clock pins apart from them: %s" \
    [llength $stray] [llength $registers] [join [lmap {master pins} $macros {format "%d %s" [llength $pins] $master}] ", "]]
if {[llength $stray]} {
    puts "under no group root: [lrange [lsort $stray] 0 9]"
}
