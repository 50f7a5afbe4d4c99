add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
source flow/common/pdn_edges.tcl

# The M6 straps are the tile's supply pins, which the top reaches from M7.
# Straps on M5 and M6 both at 5.4 um keep the drop from the pins to the rails
# near 0.2% of the supply at twice the tile's mean power density, against the
# tile's share of 0.5%, and take about 7% of the M5 and 15% of the M6 tracks.
# The crossbar gets no straps of its own: the tile's worst virus drop,
# 0.369% in release 1.1, is within the tile's share, and its hot spots are a
# row end and clock buffers, not the crossbar.
proc tile_grid {extra} {
    define_pdn_grid -name tile -voltage_domains CORE -pins M6
    add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    # Row-end straps, one net each, centred where pdn_row_end_straps put them.
    set core [ord::get_db_core]
    foreach strap $extra {
        lassign $strap layer net centre
        set origin [ord::dbu_to_microns [expr {$layer eq "M5" ? [$core xMin] : [$core yMin]}]]
        set width [expr {$layer eq "M5" ? 0.12 : 0.288}]
        add_pdn_stripe -grid tile -layer $layer -nets $net -width $width -pitch 5.4 \
            -offset [expr {$centre - $origin}] -number_of_straps 1
    }
    add_pdn_connect -grid tile -layers {M1 M2}
    add_pdn_connect -grid tile -layers {M2 M5}
    add_pdn_connect -grid tile -layers {M5 M6}
}

# The regular grid is drawn once to find the row ends that it leaves without
# a strap of a net within a quarter pitch (1.35 um), then drawn again with a
# strap of that net at each of them.
tile_grid {}
pdngen
set row_end_straps {}
foreach {layer direction width} {M5 vertical 0.12 M6 horizontal 0.288} {
    foreach strap [pdn_row_end_straps $layer $direction {VDD VSS} $width 0.2 1.35] {
        lappend row_end_straps [list $layer {*}$strap]
    }
}
puts "Row-end straps: [llength $row_end_straps] ($row_end_straps)"
pdngen -ripup
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
tile_grid $row_end_straps
pdngen
