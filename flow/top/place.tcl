source flow/top/setup.tcl

read_db $::env(TOP_BUILD)/2_floorplan.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
read_constraints constraints/trg_top.sdc
set_tile_latency
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL PLACEMENT
# The routability mode reads the tiles, which leave only M7, as congested
# and inflated every cell threefold, so placement is timing driven only.
global_placement -timing_driven -density 0.6
report_stage "global placement"

# SCAN CHAINS
# Stitched by location before the ports are buffered, so that the scan ports
# get their buffers with the rest.
source flow/top/scan.tcl

# REPAIR
# Nets of about 90 to 110 loads (the selects of the streams' SRAM read-data
# trees) left 142 pins over the slew limit at sign-off in top-8, where the
# flow had seen them pass; the ECO of top-9 split each net of over 80 loads
# into groups of at most 36. The same limit is set here, in the flow only,
# so that repair_design buffers such nets from the start.
buffer_ports
estimate_parasitics -placement
set_max_fanout 36 [current_design]
repair_design
report_stage "after repair_design"

repair_timing -setup -repair_tns 100
report_stage "after repair_timing"

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
estimate_parasitics -placement
check_constrained
check_supplies
check_macros
report_stage "placed"

file mkdir $::env(TOP_BUILD)/reports
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(TOP_BUILD)/reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(TOP_BUILD)/reports/3_place_hold.rpt

write_db $::env(TOP_BUILD)/3_place.odb
