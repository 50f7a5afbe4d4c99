source flow/top/setup.tcl

read_db $::env(TOP_BUILD)/$::env(TOP_FINAL_FROM).odb
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set ::clock_tree_built 1
read_constraints constraints/trg_top.sdc

# FILL
# Fillers only: decap placed after routing can break spacing to the wires.
# Each Vt has its own implant, so every flavour in use needs its own fillers.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies

# PORT NAMES
# Scan stitching moved each scan_out port off the net that carried its name,
# and that net stayed inside as a link of the chain. Written out, it was a
# second driver of the port (sign-off's structure check, top-7). Such a net
# takes a name of its own.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
    set name "[$net getName]_link"
    puts "net [$net getName] is not on its port: renamed $name"
    $net rename $name
}

# DATABASE, DEF AND NETLIST
write_db $::env(TOP_BUILD)/6_final.odb
write_def $::env(TOP_BUILD)/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(TOP_BUILD)/6_final.v
