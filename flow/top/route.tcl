source flow/top/setup.tcl

read_db $::env(TOP_BUILD)/4_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints constraints/trg_top.sdc
tile_interface_margin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
file mkdir $::env(TOP_BUILD)/reports

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $::env(TOP_BUILD)/reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"

# REPAIR
# As in the tile, a slew margin: the top's sign-off found 142 slew misses
# where this repair saw none (top-8).
set_max_fanout 36 [current_design]
repair_design -slew_margin 20
# Setup and hold get margins here. top-14 met both at this stage (0.0 and
# +9.6 ps) and missed them by 62.5 and 18.6 ps at sign-off, where the long
# nets between streams came out slower on their routed layers than
# estimated.
# In build-2 this repair took 1 h 45 min on one thread; the times and the
# passes are logged to show where.
puts "repair start [clock format [clock seconds] -format %T -gmt 1]"
repair_timing -setup -setup_margin 50 -repair_tns 20 -verbose
puts "setup repair end [clock format [clock seconds] -format %T -gmt 1]"
repair_timing -hold -hold_margin 25 -verbose
puts "hold repair end [clock format [clock seconds] -format %T -gmt 1]"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/5_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage "repaired at global route"
report_port_registers
report_hold_cells
report_clock_groups
global_connect
check_supplies
write_db $::env(TOP_BUILD)/5_1_global_route.odb
