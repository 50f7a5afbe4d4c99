top-7: top detailed route, ECO attempt and first sign-off run
==============================================================

Detailed routing of the global-route database of ``top-6``
(``make top-route``), on 12 threads, capped at 12 iterations.

Detailed routing
----------------

The router finished in 2 h 21 min with no violation, and the stage's
antenna check found none::

    [INFO DRT-0199]   Number of violations = 17493.    (iteration 0, 31 min)
    [INFO DRT-0199]   Number of violations = 2582.     (iteration 1, 47 min)
    [INFO DRT-0199]   Number of violations = 1834.     (iteration 2, 33 min)
    [INFO DRT-0199]   Number of violations = 96.       (iteration 3, 16 min)
    [INFO DRT-0199]   Number of violations = 4.        (iteration 4, 3 min)
    [INFO DRT-0199]   Number of violations = 4.        (iteration 5)
    [INFO DRT-0199]   Number of violations = 0.        (iteration 6, 11 min)
    [INFO ANT-0002] Found 0 net violations.
    Total number of vias = 510886.

The router held 26.3 GB at its peak. Its log is written in 4 kB blocks, so
the end of an iteration shows up to half an hour late; the run of ``top-6``
that was stopped after 32 minutes had most likely been in its first
iteration.

Diagnosis of the stream-input hold miss
---------------------------------------

At global route the worst hold miss was the stream input ``st_data[500]`` to
``u_ingress.in_data[500]`` (-63.3 ps at FF). Timing that path at both
corners on the global-route database (``estimate_parasitics
-global_routing``) shows why no delay cell closes it:

=============================================  ============  ============
Clock arrival                                  FF            SS
=============================================  ============  ============
reference register (mean arrival)              296.8 ps      559.6 ps
``u_ingress.in_data[500]``                     478.3 ps      623.6 ps
late by                                        181 ps        64 ps
=============================================  ============  ============

The register tree's branch to the north end of the west strip carries two
long wires (``clkbuf_3_5_0_clk_regs`` to ``clkbuf_3_5_1_clk_regs``, 44 ps at
FF, and ``wire8579`` to twelve leaf buffers, 70 ps at FF with a 211 ps
slew). Wire delay is the same at both corners, while the buffers' delay
nearly doubles from FF to SS, so the registers there are late by 181 ps at
FF but only 64 ps at SS. Closing hold at FF with delay cells that take
36 ps at FF and 110 ps at SS (``HB4xp67``) costs three times as much setup
at SS, where those paths had about 100 ps.

A dry run of the ECO stage (``ECO_DRY=1``, same database and parasitics)
tried buffering the clock nets with over 40 ps of wire: three buffers and two
repeaters went in, and hold got worse, -63.3 to -82.5 ps, since the new
buffers' delay outweighed the wire they split on the estimated parasitics.
That part was taken out of the stage again. The fix that remains is a
branch for the west strip on the upper layers, balanced to the mean
arrival at both corners, which means building the tree again.

Extracted, after routing
------------------------

The ECO stage extracts the routed database (OpenRCX with the kit's rules)
before its edits. The stream-input miss was far smaller on the routed
wires than at global route, and setup worse::

    ROUTED, EXTRACTED
    worst slack max -65.6
    tns max -6751.4
    worst slack min -12.1

ECO stage, stopped
------------------

``make top-eco`` (``flow/top/eco.tcl``, 8 threads) put 101 ``HB4xp67``
delay cells ahead of hold misses in its first round and held back 93
endpoints whose setup at SS had less than 115 ps (the cell's 110 ps and a
margin), such as::

    ECO: u_ingress.in_data[501]$_DFF_P_/D held back, setup slack 46.8 ps
    ECO: 101 delay cells inserted, 93 endpoints held back
    ECO: 202 nets to route again

The incremental global route handed the router guides for every net, not
only the 202 touched ones::

    [INFO DRT-0157] Number of guides:     497747

After 25 minutes, still setting up its guides, the router held 27.9 GB, and
with the sign-off run beside it the machine had 3 GB left. The ECO was
stopped to keep the sign-off run; nothing of it was kept. It needs the
machine to itself, or routing of the touched nets alone (the untouched nets
held as special nets in a scratch session).

First sign-off run, stopped
---------------------------

A whole ``signoff run`` on the final database of this route (fill and GDS
by ``make top-final TOP_FINAL_FROM=5_route``) reported, before it was
stopped to start again on a corrected netlist (``top-8``)::

    FAIL  structure    5 of 6 items passed, 129 s
            fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  gatesim      24 of 24 items passed, 622 s
    FAIL  electrical   7 of 13 items passed, 857 s
            fail slew/func/SS: 142 pins over; worst _58061_/B2 0.3748 ns (at most 0.32), _34307_/B2 0.3747 ns (at most 0.32)
    FAIL  slack        31 of 36 items passed, 868 s
            fail setup/func/SS: -0.045259 ns (at least 0), u_xtrig.source[0]$_SDFF_PN0_/QN to u_xtrig.xt_in[28]$_SDFF_PN0_/D; 178 of 21907 endpoints miss, by 1.967 ns in all
            fail hold/func/FF: -0.023502 ns (at least 0), st_data[501] to u_ingress.in_data[501]$_DFF_P_/D; 151 of 21900 endpoints miss, by 1.62 ns in all
    FAIL  macros       10 of 11 items passed, 871 s
            fail lef/trg_tile: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    PASS  lvs          7 of 7 items passed, 1163 s

The two drivers of each ``scan_out[0..3]``: the top's scan stitching
(``flow/top/scan.tcl``) moves each of these ports from the tile chain's last
net to the last flop of the top's run, and the old net kept the port's name.
Written as Verilog, that net and the port are one name with two drivers.
``flow/top/final.tcl`` now renames such nets (``scan_out[0]_link`` ...);
the routing is untouched.

The macro difference is the one listed since ``tile-8``: the top's layout
was made with the abstract of ``tile-4``, and the rebuilt tile's
obstructions start 0.07 um higher at its south edge.
