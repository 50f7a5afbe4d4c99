source flow/top/setup.tcl

read_db $::env(TOP_BUILD)/5_1_global_route.odb
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
# The first run of this stage finished 40% of its first iteration in 12
# minutes on 6 threads, so the iterations are capped at 12 (the stock limit
# is 64): whatever the router leaves open shows in the sign-off's routing
# and DRC checks, and the scripted ECO stage starts from this database.
detailed_route -output_drc $::env(TOP_BUILD)/reports/5_route_drc.rpt -droute_end_iter 12 -verbose 1
check_antennas
report_design_area

write_db $::env(TOP_BUILD)/5_route.odb
# The abstract stage reads this DEF on the tile's final abstract.
write_def $::env(TOP_BUILD)/5_route.def
