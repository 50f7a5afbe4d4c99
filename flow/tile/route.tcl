source flow/tile/setup.tcl

read_db $build/4_cts.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/trg_tile.sdc
set_tile_dont_use
set_routing_layers -signal M2-M6 -clock M4-M6
# The first pass used M2 at 53% and M5 at 10%, and its detailed route took
# 45 minutes for one iteration. Less of M2 and M3 moves wires up to M4 to M6.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.2
file mkdir $build/reports

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $build/reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"

# REPAIR
# Sign-off found 39 slew misses on one net of run tile-4 where this repair saw
# 2, and hold 2.2 ps short at FF, so both get margins here.
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_congestion_repair_design.rpt

estimate_parasitics -global_routing
# Setup is repaired to a margin. Release 1.1's tile lost 7.1 ps from this
# estimate to sign-off (+15.9 to +8.8 ps), and with no margin the repair
# stops at the first positive slack: in the first build of the hot-spot grid
# it left a clock gate enable at +4.8 ps, driven by an INVx1 through 14 fF.
# 20 ps covers that loss and keeps sign-off above release 1.1's slack.
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_stage "repaired at global route"
global_connect
check_supplies
write_db $build/5_1_global_route.odb
