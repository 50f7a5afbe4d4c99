source flow/top/setup.tcl
set build $::env(TOP_BUILD)

# The routed top was laid out on the abstract of tile-4. The current abstract
# has the same pins and less obstruction at its south edge, so the routing
# stays legal on it. The DEF of the routed database is read again on the
# current abstract, which the database then carries.
if {$::env(ECO_BASE_STEP) eq "def"} {
    read_db $build/5_route.odb
    write_def $build/5_route.def
    exit
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VT) {
    set tag [string map {VT {}} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TILE_LEF)
read_def $build/5_route.def
write_db $build/5_1_eco_base.odb
