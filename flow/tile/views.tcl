set platform $::env(PLATFORM_DIR)
set build $::env(TILE_BUILD)
set corner $::env(TILE_VIEW_CORNER)
set views $::env(TILE_VIEW_DIR)
set_thread_count $::env(TILE_THREADS)
source flow/common/checks.tcl
source $platform/liberty_suppressions.tcl

# One corner per session: with several loaded, write_timing_model gives the
# fast view the slow clock to output.
set code [dict get {slow SS typical TT fast FF} $corner]
foreach vt $::env(TILE_VT) {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$release
    }
}
read_db $::env(TILE_VIEW_DB)
source $platform/setRC.tcl

# PARASITICS
# CI takes its views from the placed database, which has no wires to extract.
if {$::env(TILE_VIEW_DB) eq "$build/6_final.odb"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/trg_tile_$corner.spef
    # The timer takes the extracted wires only once they are read back:
    # without this, the views of tile-8 gave the tile's clock tree no wire
    # delay, and flat timing found hold 63 ps worse than the top's sign-off
    # on those views (checks-3).
    read_spef $views/trg_tile_$corner.spef
} else {
    # Early views of the globally routed tile (TILE_VIEW_EARLY) carry its
    # clock tree at the resistance of M5, as the tile's own tree stage
    # estimates it, so that the top can build its tree before the tile's
    # detailed route ends.
    if {[info exists ::env(TILE_VIEW_EARLY)] && $::env(TILE_VIEW_EARLY)} {
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
}

# TIMING MODEL
# Without port drivers, which write_timing_model would count into every arc.
set ::clock_tree_built 1
set ::tile_views_without_drivers 1
read_constraints constraints/trg_tile.sdc
write_timing_model -library_name trg_tile_$corner -cell_name trg_tile $views/trg_tile_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/trg_tile.lef
    # Each obstruction covers the whole die. The bloated ones cover the
    # box of the layer's shapes, which the detailed route widens: in
    # release 1.3 the globally routed tile's ran from y 0.517 to 60.597 um
    # and the routed tile's from 0.187 to 60.764 um, so the top, laid out
    # on the early views, left 36 spacing faults and shorts against the
    # final abstract at the tiles' south and north edges. With the die's
    # outline the early and final abstracts are the same.
    set die [[ord::get_db_block] getDieArea]
    set outline [format "RECT  %s %s %s %s ;" \
        [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    set stream [open $views/trg_tile.lef]
    set lines [split [read $stream] "\n"]
    close $stream
    set in_obs 0
    set rects 0
    set out {}
    foreach line $lines {
        if {[string trim $line] eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && [string trim $line] eq "END"} {
            set in_obs 0
        } elseif {$in_obs && [string match "RECT *" [string trim $line]]} {
            regexp {^\s*} $line indent
            set line "$indent$outline"
            incr rects
        }
        lappend out $line
    }
    if {$rects == 0} {
        error "write_abstract_lef wrote no obstruction in $views/trg_tile.lef"
    }
    set stream [open $views/trg_tile.lef w]
    puts -nonewline $stream [join $out "\n"]
    close $stream
    puts "Abstract: $rects obstructions set to the die, $outline"
    write_verilog -remove_cells {TAPCELL* FILLER*} $views/trg_tile.v
    write_sdc $views/trg_tile.sdc
}
