source flow/tile/setup.tcl

# A stage of its own, so that the tile's early views (make tile-early-views)
# and the top's layout can start from the global route while this runs.
read_db $build/5_1_global_route.odb
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
check_antennas
report_design_area

write_db $build/5_route.odb
