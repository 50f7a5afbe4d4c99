source flow/top/setup.tcl
set build $::env(TOP_BUILD)

# The routed top, from the router (5_route) or from the ECO (5_2_eco), read
# on the tile's final abstract. The top may be laid out on the early views of
# the globally routed tile (tile-early-views), and the database of top-7 was
# laid out on the abstract of tile-4, whose obstruction started 0.07 um
# lower at its south edge; the pins are the same, so the routing stays legal
# on the final abstract. A block's master can't be edited once read, so the
# DEF is read afresh. The GDS is streamed from DEF in any case. The database
# has no routing guides, so no routing stage may follow it: a detailed route
# of touched nets on such a database met 934,738 violations in its first
# iteration (top-9).
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VT) {
    set tag [string map {VT {}} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TILE_LEF)
read_def $build/$::env(TOP_ABSTRACT_FROM).def

# DEF carries no global connection rules: fillers placed later need them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies
write_db $build/5_3_abstract.odb
