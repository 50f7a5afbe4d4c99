source flow/top/setup.tcl

read_db $::env(TOP_BUILD)/4_1_cts_tree.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints constraints/trg_top.sdc
tile_interface_margin
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# HOLD REPAIR
# About 620 stream inputs miss hold at FF by up to 127 ps, because their
# registers clock late against the mean arrival that the port budgets count
# from, and the ring inputs of the SRAMs of streams 6 and 7 by up to 160 ps.
# With buffers alone the repair stopped at its buffer limit (RSZ-0060) after
# 11,011, so the hold buffers of the kit are allowed here.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Setup repair waits for global routing: at the tree it spent over 40
# minutes on clock gate enables, which sizing cannot recover.
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
source flow/common/spread.tcl
spread_clock_cells 4
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
check_constrained
check_supplies
report_stage "after the tree"
report_port_registers
report_hold_cells
report_clock_skew -digits 1

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(TOP_BUILD)/reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $::env(TOP_BUILD)/reports/4_cts_hold.rpt

write_db $::env(TOP_BUILD)/4_cts.odb
