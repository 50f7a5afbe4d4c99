tile-8: rebuilt tile, signed off
================================

The tile was rebuilt from synthesis with the delay line kept as registers
(``tile-7``) and with margins at global route of 20% on slew and 10 ps on
hold, after ``tile-4`` missed both at sign-off by small amounts. Each stage
ran once, on 8 threads.

=========================  ==========  ==========  ================
Stage                      Setup (SS)  Hold (FF)   Cells
=========================  ==========  ==========  ================
tree, repaired             +9.0 ps     +2.5 ps     27,919
global route               -55.6 ps    -14.9 ps    27,919
global route, repaired     +15.9 ps    +10.0 ps    28,384
=========================  ==========  ==========  ================

Detailed routing took about 2 h 10 min, as in ``tile-3``::

    [INFO DRT-0199]   Number of violations = 11699.
    [INFO DRT-0199]   Number of violations = 1862.
    [INFO DRT-0199]   Number of violations = 1405.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    Viol/Layer          M3
    Metal Spacing        2

The router's last iteration still counted two M3 spacing faults, and its DRC
report is empty; sign-off's DRC of the GDS passes. Wire length is
257,855 um, none above M6.

The first whole sign-off run failed only on its pending rows: slack,
electrical and rtl each reported that nothing failed under their rows any
more, so the rows were removed and the run repeated::

    figures: ... synth_cells=26080 die_area_um2=9305.3 core_area_um2=9088.8
    cell_area_um2=4626.8 wire_length_um=2.5786e+05 power_mw=14.481
    period_ns=0.889 setup_slack_ns=0.008353 hold_slack_ns=0.003743

==================  ==================  ==================
Check               tile-4              tile-8
==================  ==================  ==================
setup, SS           +55.1 ps            +8.4 ps
hold, FF            -2.2 ps             +3.7 ps
slew                39 pins over        none
rtl                 369 unpaired        pass
virus power         14.36 mW            14.48 mW
==================  ==================  ==================

Setup lost 47 ps against ``tile-4``, where repair at global route had
+55 ps to start from; this run started at -55.6 ps and repair stopped at the
first positive slack. The new tile's clock tree paths are 149.5 to 229.7 ps
at SS (146.6 to 228.0 before), so the top's balance stands.

The routed tile's metal layers are drawn in ``runs/tile_route.png`` (``make
layout-image-tile``).
