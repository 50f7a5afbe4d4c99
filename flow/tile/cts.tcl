source flow/tile/setup.tcl

read_db $build/3_place.odb
source $platform/setRC.tcl
read_constraints constraints/trg_tile.sdc
set_tile_dont_use
set_routing_layers -signal M2-M6 -clock M4-M6

# TREE
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at 19 ohm/um. With M5's figure and a BUFx12 tree the builder needs far fewer
# levels, and the insertion delay that the top must balance falls.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
set ::clock_tree_built 1

# Port budgets now count from the tree's mean arrival, which the SDC finds.
read_constraints constraints/trg_tile.sdc
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $build/reports/4_cts_latency.rpt
report_stage "after the tree"

# REPAIR
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose
source flow/common/spread.tcl
spread_clock_cells 4
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
check_constrained
check_supplies
report_stage "tree built"
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $build/reports/4_cts_hold.rpt

write_db $build/4_cts.odb
