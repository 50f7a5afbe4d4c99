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
    write_verilog -remove_cells {TAPCELL* FILLER*} $views/trg_tile.v
    write_sdc $views/trg_tile.sdc
}
