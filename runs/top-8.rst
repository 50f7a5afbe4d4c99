top-8: the top's whole sign-off
===============================

The routed database of ``top-7`` through the final stage again, with the
nets that kept a port's name renamed (``flow/top/final.tcl``), in a folder of
its own::

    make TOP_BUILD=build/top_fix TOP_FINAL_FROM=5_route top-final
    signoff run signoff/trg_top.toml --record -j 12 -D top=build/top_fix

The whole run took about 70 minutes on 12 cores; the output is in
``runs/reports/top_signoff.txt``, the figures in ``runs/signoff.csv``::

    SIGNOFF FAIL trg_top (not signed off): 26 passed; failed: macros, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, record

Passed, among others: structure (the ``scan_out`` ports now have one driver
each), equiv, rtl, gatesim, bench, coverage (98.6% lines, 96.3% branches),
mutants (90% and 100%), crossings, placement, grid, routing, LVS, the kit's
DRC deck on the whole GDS (258 windows, 49 minutes), power and IR.

Misses, each a row of ``signoff/pending``::

    FAIL  slack
            fail setup/func/SS: -0.045259 ns (at least 0), u_xtrig.source[0]$_SDFF_PN0_/QN to u_xtrig.xt_in[28]$_SDFF_PN0_/D; 178 of 21907 endpoints miss, by 1.967 ns in all
            fail hold/func/TT: -0.000267 ns (at least 0), g_stream[3].u_config.g_slot[3].stored[20]$_DFF_P_/QN to g_stream[2].u_config.g_slot[1].stored[18]$_DFF_P_/SI; 1 of 21900 endpoints miss, by 0.000267 ns in all
            fail hold/func/FF: -0.023502 ns (at least 0), st_data[501] to u_ingress.in_data[501]$_DFF_P_/D; 151 of 21900 endpoints miss, by 1.62 ns in all
    FAIL  clocks
            fail port_skew/func/SS/clk: 0.099232 ns (at most 0.04445), u_ingress.in_cfg[7]$_SDFF_PN0_/CLK at 0.5683, mean 0.4691; 123 of 620 port registers over
    FAIL  electrical
            fail slew/func/SS: 142 pins over; worst _58061_/B2 0.3748 ns (at most 0.32), _34307_/B2 0.3747 ns (at most 0.32)
    FAIL  macros
            fail lef/trg_tile: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...

=====================  ======================================
Figure                 Value
=====================  ======================================
setup, SS              -45.3 ps (func), +120.9 ps (shift)
hold, FF               -23.5 ps (both modes)
hold, TT               -0.3 ps (one scan path)
port skew, SS          99.2 ps (limit 44.45 ps)
clock skew             148.3 ps
power, virus run, TT   182.8 mW, 165.8 mW of it in the tiles and SRAMs
IR drop                0.914% (6.40 mV, VSS; limit 1.9%)
die                    225.1 x 550.8 um, 123,970 um2
placed cells           50,395, 76.1% with macros
wire                   488,759 um, 510,886 vias
=====================  ======================================

The setup misses are the cross-trigger paths (``u_xtrig``), clock gate
enables across streams, configuration into the capture write pointers and a
few stream inputs. The hold and port-skew misses are the stream-input
registers at the north end of the west strip, which the tree reaches late
through long wires (``runs/top-7.rst``). The slew misses are the loads of three
nets of about 90 to 110 pins (``net7084``, ``net7107``, ``net7425``), selects of
the AND-OR trees that pick the streams' SRAM read data, 17% over the limit
after routing.

The misses and the port-skew fail call for the same rework: a tree branch of
the west strip balanced at both corners, a floorplan on the current tile
abstract, and an ECO stage (slew and hold) routed with the machine to
itself.

Timing again on corrected tile views
------------------------------------

Flat timing (``runs/checks-3.rst``) showed that the tile's views had been
written without the extracted wires. With ``flow/tile/views.tcl`` reading
its SPEF back and the views written again, sign-off's slack check alone ran
on the same top database::

    signoff run signoff/trg_top.toml --only slack,clocks -j 6 -D top=build/top_fix --out build/signoff/trg_top_views

    fail setup/func/SS: -0.045259 ns (at least 0), u_xtrig.source[0]$_SDFF_PN0_/QN to u_xtrig.xt_in[28]$_SDFF_PN0_/D; 178 of 21907 endpoints miss, by 1.967 ns in all
    fail hold/func/TT: -0.020656 ns (at least 0), u_ingress.in_data[152]$_DFF_P_/QN to g_tile[2].u_tile/in_data[24]; 101 of 21900 endpoints miss, by 1.055 ns in all
    fail hold/func/FF: -0.033369 ns (at least 0), u_ingress.in_data[236]$_DFF_P_/QN to g_tile[3].u_tile/in_data[44]; 409 of 21900 endpoints miss, by 5.012 ns in all

Setup is unchanged. Hold now misses on the paths that flat timing showed,
from the top's stream registers into the tiles, by 33.4 ps at FF on 409
endpoints; flat timing reads 63 ps on the same paths. The figures recorded
in ``runs/signoff.csv`` are those of the whole run above, on the old views.

Hand-off views
--------------

``make TOP_BUILD=build/top_fix top-views`` wrote the top's views from the
final database, one corner a session, with the tiles' corrected views and
the extracted SPEF read back: ``trg_top.lef``, ``trg_top_slow.lib``,
``trg_top_typical.lib``, ``trg_top_fast.lib``, ``trg_top.v``, a SPEF per
corner and the SDC, in about 7 minutes. They are built, not committed.
