top-16: ECO round on top-15's routed database, whole top routed again
======================================================================

``top-15``'s routed database (commit b29d19d's flow) through the ECO round
that commit f0ac7ad puts into ``make signoff`` (``flow/top/eco_clock.tcl``,
``flow/top/eco.tcl``, ``flow/top/eco_reroute.tcl``), with sign-off's
extraction of that database as ``ECO_SPEF``, then the abstract, final and
views stages and a sign-off run. The stages were run by hand in
``build/top16`` with the make rules' commands; the edit stage on four
threads, the reroute on twelve beside another run's tile route, sign-off
on eight jobs.

Edits
-----

The clock slew pass at TT read the two clock nets of ``top-15``'s
sign-off misses exactly (62.5 and 59.5 ps, as sign-off) and chose::

    ECO clock: g_stream[1].u_config.g_slot[1].u_slot_gate.u_icg ICGx4_ASAP7_75t_L -> ICGx4_ASAP7_75t_SL: worst pin 62.5 -> 59.0 ps
    ECO clock: g_stream[1].u_config.g_slot[1].u_slot_gate.u_icg ICGx4_ASAP7_75t_L -> ICGx5_ASAP7_75t_SL: worst pin 62.5 -> 55.2 ps
    ECO clock: clkbuf_leaf_18_clk_stream_7_free_net BUFx8_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL: worst pin 59.5 -> 55.0 ps

Two earlier passes of the edit stage showed how the estimates go wrong.
With every net of a resized cell timed on a star estimate, the two clock
swaps alone moved the worst setup from -32.9 to -41.6 ps and hold from
+2.7 to -2.7 ps, and the SLVT step then swapped 710 cells; the resized
cells' nets now keep their extracted wires for timing. A dry run crashed in
``repair_timing``'s resizing (a global router callback on ``swapMaster``)
unless the incremental global route was started, which a dry run now does.

The kept run (10 ps margins)::

    ROUTED, EXTRACTED                 worst slack max -32.9  tns -239.9  worst slack min 2.7
    ECO: 175 cells to SLVT
    ECO: 9 cells resized to another width
    ECO skew: g_stream[2].u_config.u_miss_gate.u_icg_part2/GCLK delayed (slack -6.7, launch 232.3, hold 34.1 ps)
    ECO skew: clkbuf_leaf_3_clk_shared_free_net/Y delayed (slack -5.7, launch 395.7, hold 53.1 ps)
    ECO skew: clkbuf_leaf_18_clk_stream_2_free_net/Y left (slack -3.7, launch 86.6, hold 18.7 ps)
    ECO: 4 delay buffers ahead of capture clocks
    ECO: 10 delay cells inserted, 0 endpoints held back
    AFTER THE ECO'S EDITS             worst slack max -3.7   tns -13.4    worst slack min 10.7
    cells 52987, SLVT 5.8%; 50 nets to route again

SLVT and sizing alone took the arbiter's 22 misses (``grant_stream`` to
``send_record``, -32.9 ps) to met: their data paths had undersized
placement buffers and LVT cells, while their capture clock gate
(``u_send_gate``) had 330 ps of launch slack to spare. What was left were
the broadcast paths from the configuration units into stream 2's capture.

Reroute
-------

Every signal wire removed (54,583 nets; all 55,116 nets had guides), then
detailed routing on twelve threads: 15,947 violations after the first
iteration, 0 after the sixth, 0 antenna violations; 26 min 39 s, peak
26.2 GB.

Sign-off
--------

``signoff run signoff/trg_top.toml -D top=build/top16 -j 8`` (31 min,
without ``--record``)::

    fail setup/func/SS: -0.029547 ns (at least 0), g_stream[6].u_config.op[1]$_DFF_P_/QN to g_stream[2].u_capture.write_ptr[2]$_SDFFE_PP0P_/D; 84 of 22276 endpoints miss, by 0.7029 ns in all
    pass hold/func/FF 0.005996 ns (at least 0)
    pass port_skew/func/SS/clk 0.02365 ns (at most 0.04445); 0 of 620 port registers over
    pass slew/func/TT 54.038 ps (at most 60), u_readout.g_slot[2].stored[124]$_DFF_P_/CLK; 0 of 9995 pins over
    pass slew/func/SS 0 pins over; worst place7336/A 0.293 ns (at most 0.32)
    pass rules 0 violations
    SIGNOFF FAIL trg_top (not signed off): 27 passed; failed: clocks, electrical, record; open: slack

``clocks`` and ``electrical`` fail only because nothing fails under their
pending rows any more (the rows must go); ``record`` compares with release
1.0's figures. DRC, LVS, the routing rules and IR pass on the rerouted top.

=============================  ==============  ==============================
Sign-off, top                  ``top-15``      ``top-16`` (ECO, rerouted)
=============================  ==============  ==============================
setup, SS                      -32.9 ps, 22    -29.5 ps, 84
setup TNS                      -240 ps         -703 ps
hold, FF                       +2.7 ps         +6.0 ps
clock slew at TT               3 pins, 62.5    met, 54.0 ps
port skew                      met, 19.9 ps    met, 23.7 ps
data slew at SS                met             met, 0.293 ns
DRC, LVS, routing rules        pass            pass
=============================  ==============  ==============================

The misses moved. After the reroute the worst paths are the broadcasts
from the configuration units into stream 2's capture (``write_ptr``, the
drop and miss gates): launched at 647 ps behind stream 6's decode gate and
captured at about 550 ps on stream 2's free leaves, over the long nets
``place5611``, ``place5610`` and ``place5608``. The ECO's estimate had
them at -3.7 ps; on the new wires ``place5610``'s stage took 90 ps where
the old wire gave 77, and stream 6's start, which the estimate did not
list, came out worst. Routing the whole top again on the kept guides moves
long nets by up to about 26 ps here, so the flow's ECO now takes 30 ps of
setup margin and 15 ps of hold margin (commit after f0ac7ad). The stream 2
leaves that missed now have 38 to 43 ps of hold slack and 31 to 460 ps of
launch slack, room that a delay ahead of their clock could use.

Not done: no second round on this database; no own checks on it.
