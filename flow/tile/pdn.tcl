add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
source flow/common/pdn_edges.tcl

# The M6 straps are the tile's supply pins, which the top reaches from M7.
# M6 at 5.4 um per net takes about 15% of the M6 tracks.
# M5 runs at 2.7 um per net, half the pitch of release 1.2, where the virus
# map's worst regions on both rails were the clock buffer clusters (VSS
# 2.47 mV, 1.75 um from the nearest via). The tree puts those buffers all
# over the tile, at places that the grid stage can't know, so the added M5
# straps cover the whole tile rather than typed-in regions. The congestion
# map leaves the tracks for them: release 1.2's tile used 16.9% of M5 at
# global route, and the straps take about 14% at this pitch. On release
# 1.2's placement, OpenROAD's analyze_power_grid at sign-off's virus powers
# estimated 1.12 mV VDD and 1.19 mV VSS for this pitch, against 2.23 and
# 2.47 mV measured at 5.4 um.
set ::tile_m5_pitch 2.7
proc tile_grid {extra} {
    define_pdn_grid -name tile -voltage_domains CORE -pins M6
    add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $::tile_m5_pitch -offset 0.3
    add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    # Row-end straps, one net each, centred where pdn_row_end_straps put them.
    set core [ord::get_db_core]
    foreach strap $extra {
        lassign $strap layer net centre
        set origin [ord::dbu_to_microns [expr {$layer eq "M5" ? [$core xMin] : [$core yMin]}]]
        set width [expr {$layer eq "M5" ? 0.12 : 0.288}]
        add_pdn_stripe -grid tile -layer $layer -nets $net -width $width \
            -pitch [expr {$layer eq "M5" ? $::tile_m5_pitch : 5.4}] \
            -offset [expr {$centre - $origin}] -number_of_straps 1
    }
    add_pdn_connect -grid tile -layers {M1 M2}
    add_pdn_connect -grid tile -layers {M2 M5}
    add_pdn_connect -grid tile -layers {M5 M6}
}

# The regular grid is drawn once to find the row ends that it leaves without
# a strap of a net within a quarter of its layer's pitch (M5 0.675 um, M6
# 1.35 um), then drawn again with a strap of that net at each of them.
tile_grid {}
pdngen
set row_end_straps {}
foreach {layer direction width limit} [list M5 vertical 0.12 [expr {$::tile_m5_pitch / 4}] M6 horizontal 0.288 1.35] {
    foreach strap [pdn_row_end_straps $layer $direction {VDD VSS} $width 0.2 $limit] {
        lappend row_end_straps [list $layer {*}$strap]
    }
}
puts "Row-end straps: [llength $row_end_straps] ($row_end_straps)"
pdngen -ripup
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
tile_grid $row_end_straps
pdngen
