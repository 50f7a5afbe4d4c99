add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# VDD bumps on a 50 um grid, VSS bumps on the same grid offset by 25 um in x
# and y, each keeping a 16 um pad inside the die. The analysis feeds a tile
# at the middle of each of its power pins, so a VDD and a VSS bump column are
# set 12.5 um either side of the tile column's middle. Rows are centred on the
# die. Strap offsets count from the core's corner.
set die_w [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_h [ord::dbu_to_microns [[$block getDieArea] yMax]]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set bump_pitch 25.0
set tile [lindex [dict values [instances_by_stream trg_tile]] 0]
set tile_middle [ord::dbu_to_microns [expr {([[$tile getBBox] xMin] + [[$tile getBBox] xMax]) / 2}]]
set bump_x0 [expr {fmod($tile_middle - $bump_pitch / 2, 2 * $bump_pitch)}]
if {$bump_x0 < 8} {
    set bump_x0 [expr {$bump_x0 + 2 * $bump_pitch}]
}
set bump_y0 [expr {($die_h - floor(($die_h - 16) / $bump_pitch) * $bump_pitch) / 2}]

source flow/common/pdn_edges.tcl

proc top_grid {extra} {
    upvar bump_x0 bump_x0 bump_pitch bump_pitch core_x0 core_x0
    # CORE GRID
    # M7 at 5.4 um and the M8 mesh at 5 um carry the tiles' current sideways
    # from the bump columns. With 25 mW a tile they keep the drop from the
    # bumps to the tile pins near 1.1% of the supply, against the top's share
    # of 1.9%.
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 2.5
    # Row-end M5 straps, one net each, centred where pdn_row_end_straps put them.
    foreach strap $extra {
        lassign $strap net centre
        add_pdn_stripe -grid core -layer M5 -nets $net -width 0.12 -pitch 2.16 \
            -offset [expr {$centre - $core_x0}] -number_of_straps 1
    }

    # Four M9 straps of each net run under every bump column, 13.6 um across,
    # so that a 16 um pad lands on all four.
    foreach shift {-6 -2 2 6} {
        add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch - 1.6}] \
            -pitch [expr {2 * $bump_pitch}] -offset [expr {$bump_x0 + $shift - $core_x0}] -starts_with POWER
    }

    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # Cut pitches keep V6 and V8 at the spacing that the DRC deck wants; the
    # default via arrays are denser.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    # TILES
    # Sign-off draws each tile's 21 mA into the top's grid at one node, and
    # in release 1.1 these feed nodes were the worst VSS points and four of
    # the worst VDD regions of the virus map (4.3 to 6.4 mV). Over each tile
    # the grid has its own M7, each net at 2.7 um instead of the core's
    # 5.4 um, which doubles the straps and the M6 to M7 vias onto the tile's
    # M6 pins. The top's signals use about 1% of the M7 tracks over the
    # tiles (12 mm of M7 wire against 1.16 m of track at the 0.064 um pitch
    # over 8 tiles, release 1.1). With release
    # 1.1's placement, OpenROAD's solver put the worst VSS drop at 4.69 mV
    # with these straps against 6.40 mV without.
    define_pdn_grid -macro -cells trg_tile -name tile -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
    add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.296
    add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid tile -layers {M7 M8}

    # SRAMS
    # M5 straps cross the SRAM's M4 supply stripes, and M6 and M7 above them
    # reach the core grid's M8.
    define_pdn_grid -macro -cells fakeram_256x128 -name sram -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
    add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
    add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
    add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.08
    add_pdn_connect -grid sram -layers {M4 M5}
    add_pdn_connect -grid sram -layers {M5 M6}
    add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid sram -layers {M7 M8}
}

# The grid is drawn once to find the row ends, at the die's edges and beside
# the macros' halos, that it leaves without an M5 strap of a net within a
# quarter of the 2.16 um pitch, and drawn again with a strap of that net at
# each of them. In release 1.1 the first strap of the rows in the channel
# between the SRAM columns and east of them stood 1.4 to 1.8 um in, and the
# clock buffers at these row ends were the worst VDD points outside the tiles.
top_grid {}
pdngen
set row_end_straps [pdn_row_end_straps M5 vertical {VDD VSS} 0.12 0.2 0.54]
puts "Row-end straps: [llength $row_end_straps] ($row_end_straps)"
pdngen -ripup
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
top_grid $row_end_straps
pdngen

# FEED POINTS
# Sign-off feeds each net at points on the M9 straps under its bumps. Each
# point is a crossing with an M8 strap of the same net, where the grid has a
# via, inside the 16 um pad.
proc strap_boxes {net layer} {
    set boxes {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
            }
        }
    }
    return $boxes
}

set sources [open $::env(TOP_BUILD)/power_sources.toml w]
puts $sources "\[power.sources\]"
foreach net {VDD VSS} offset [list 0 $bump_pitch] {
    set m9 [strap_boxes $net M9]
    set m8 [strap_boxes $net M8]
    set points {}
    for {set x [expr {$bump_x0 + $offset}]} {$x + 8 <= $die_w} {set x [expr {$x + 2 * $bump_pitch}]} {
        for {set y [expr {$bump_y0 + $offset}]} {$y + 8 <= $die_h} {set y [expr {$y + 2 * $bump_pitch}]} {
            foreach vertical $m9 {
                lassign $vertical x0 - x1 -
                set px [expr {($x0 + $x1) / 2}]
                if {abs($px - $x) > 8} continue
                foreach horizontal $m8 {
                    lassign $horizontal - y0 - y1
                    set py [expr {($y0 + $y1) / 2}]
                    if {abs($py - $y) > 8} continue
                    lappend points [format {["M9", %.3f, %.3f]} $px $py]
                }
            }
        }
    }
    puts $sources "$net = \[\n    [join $points ",\n    "],\n\]"
}
close $sources

set file [open $::env(TOP_BUILD)/power_sources.toml]
set generated [read $file]
close $file
set file [open signoff/trg_top.toml]
set committed [read $file]
close $file
if {[string first $generated $committed] < 0} {
    error "power.sources in signoff/trg_top.toml differ from the grid: copy $::env(TOP_BUILD)/power_sources.toml there"
}
