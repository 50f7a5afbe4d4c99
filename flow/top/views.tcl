set platform $::env(PLATFORM_DIR)
set corner $::env(TOP_VIEW_CORNER)
set views $::env(TOP_VIEW_DIR)
set_thread_count $::env(TOP_THREADS)
source flow/common/checks.tcl
source $platform/liberty_suppressions.tcl

# One corner per session: with several loaded, write_timing_model gives the
# fast view the slow clock to output.
set code [dict get {slow SS typical TT fast FF} $corner]
foreach vt $::env(TOP_VT) {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$release
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(TILE_VIEW_DIR)/trg_tile_$corner.lib
read_db $::env(TOP_BUILD)/6_final.odb
source $platform/setRC.tcl

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/trg_top_$corner.spef
# The timer takes the extracted wires only once they are read back.
read_spef $views/trg_top_$corner.spef

# TIMING MODEL
# From a copy of the constraints without port drivers, because
# write_timing_model would count the clock driver into every arc.
set ::clock_tree_built 1
set file [open constraints/trg_top.sdc]
set constraints [read $file]
close $file
regsub -all -line {^\s*set_driving_cell .*$} $constraints {} constraints
set file [open $views/trg_top_views.sdc w]
puts $file $constraints
close $file
read_constraints $views/trg_top_views.sdc
write_timing_model -library_name trg_top_$corner -cell_name trg_top $views/trg_top_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/trg_top.lef
    write_verilog -remove_cells {TAPCELL* FILLER*} $views/trg_top.v
    write_sdc $views/trg_top.sdc
}
