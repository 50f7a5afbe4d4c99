tile-11: M5 at 2.7 um per net, routed and signed off in release 1.3
===================================================================

Release 1.3 (``runs/release-1.3.rst``) built the tile from an empty build
folder in one ``make -k -j3 signoff SIGNOFF_JOBS=8`` of commit 6b85dde.
This record compares its tile with those of release 1.1 (before the
hot-spot work) and release 1.2 (``tile-10``).

What changed
------------

* Grid stage (``flow/tile/pdn.tcl``). The M5 straps run at 2.7 um per
  net instead of 5.4 um, over the whole tile. The hot spots of release 1.2
  were all led by a clock tree buffer 1.7 to 2.5 um from its rail's
  nearest via (``tile-10``); the tree places those buffers after the
  grid is drawn, all over the tile, so the straps are not confined to
  regions. The congestion map left the tracks: release 1.2's global route
  used 16.9% of M5. This one used 18.64% of M5 (the final congestion table
  of its log), with no overflow on any layer.
* The row-end limit is a quarter of each layer's pitch (M5 0.675 um, M6
  1.35 um). The query found the same two straps as in release 1.2::

      Row-end straps: 2 ({M5 VDD 151.612} {M6 VDD 59.965})

* Nothing else in the tile's flow changed.

Before and after
----------------

Written by ``python3 scripts/hotspot_table.py tile "release 1.1"
runs/tile-10.rst:"release 1.1" "release 1.2" runs/tile-10.rst:"release
1.2" "release 1.3" BUILD``: the first two columns are read back from
``tile-10``'s table, the third comes from this build's sign-off figures,
hot-spot files (``make ir-hotspots-tile``), global-route log and stage
files. The hot area counts the bins above 75% of the rail's own worst
drop, so its threshold fell with the drop (VDD 1.67 to 1.15 mV, VSS 1.86
to 0.94 mV); no point of either rail now lies above release 1.2's
thresholds.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - release 1.2
     - release 1.3
   * - VDD worst drop
     - 2.58 mV (0.369%)
     - 2.23 mV (0.318%)
     - 1.53 mV (0.219%)
   * - VDD 99th percentile
     - 1.31 mV (0.187%)
     - 1.22 mV (0.174%)
     - 0.58 mV (0.083%)
   * - VDD hot area
     - 282.3 um2, 4 regions
     - 291.6 um2, 4 regions
     - 58.3 um2, 1 regions
   * - VSS worst drop
     - 2.34 mV (0.335%)
     - 2.47 mV (0.353%)
     - 1.26 mV (0.180%)
   * - VSS 99th percentile
     - 1.22 mV (0.174%)
     - 1.21 mV (0.173%)
     - 0.57 mV (0.082%)
   * - VSS hot area
     - 233.3 um2, 4 regions
     - 116.6 um2, 3 regions
     - 175.0 um2, 3 regions
   * - setup func SS
     - +8.8 ps, TNS 0
     - +26.6 ps, TNS 0
     - +6.3 ps, TNS 0
   * - hold func SS
     - +18.2 ps
     - +15.8 ps
     - +16.9 ps
   * - setup func FF
     - +165.6 ps, TNS 0
     - +169.3 ps, TNS 0
     - +156.8 ps, TNS 0
   * - hold func FF
     - +3.8 ps
     - +5.1 ps
     - +6.4 ps
   * - setup shift SS
     - +6753.3 ps, TNS 0
     - +6753.3 ps, TNS 0
     - +6746.7 ps, TNS 0
   * - hold shift SS
     - +18.2 ps
     - +15.8 ps
     - +16.9 ps
   * - setup shift FF
     - +6871.5 ps, TNS 0
     - +6872.1 ps, TNS 0
     - +6868.6 ps, TNS 0
   * - hold shift FF
     - +3.8 ps
     - +5.1 ps
     - +6.4 ps
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - overflow at global route
     - 0
     - 0
     - 0
   * - global route wall
     - 0:04:40
     - 0:04:13
     - 0:03:02
   * - detailed route wall
     - 0:55:59
     - 0:53:18
     - 0:56:38
   * - sign-off verdict
     - PASS
     - PASS
     - PASS

Drop: the worst drop fell by 31% on VDD (2.23 to 1.53 mV) and by 49% on
VSS (2.47 to 1.26 mV), and the 99th percentile by half on both rails.
The estimate in ``tile-10`` (1.12 and 1.19 mV on release 1.2's placement)
was close on VSS and 0.41 mV low on VDD, where the worst point is now a
clock buffer of another placement.

Timing: hold rose at both corners against release 1.2 (SS +15.8 to
+16.9 ps, FF +5.1 to +6.4 ps), but SS hold stays below release 1.1's
+18.2 ps. Setup fell: SS +26.6 to +6.3 ps, FF +169.3 to +156.8 ps, below
release 1.1 too. "No loss of timing" is therefore not met at this level.
The worst setup path is the one that release 1.2's global route repair
already named: the window clock gate enable of comparator 11,
``g_cmp[11].u_cmp.u_window_gate.u_icg/ENA``. Its net ``judge_next`` runs
from a NAND2x1 at x 83.9 um to the clock gate at x 19.1 um, about 65 um,
because the gate sits by the registers that it clocks and its enable logic
by the comparator; at sign-off the NAND2x1 drives 16.5 fF with a 187 ps
slew, and the gate's setup is 88 ps. Global route repaired it to an
estimated +20.3 ps, and detailed routing lost 14 ps of that (release 1.2
lost 4.6 ps from +31.2). Whether the denser M5 caused the loss was not
measured. A buffer on that net or a larger driver, made by a repair on the
routed tile, is the evident remedy; it was not made in this release.

Hot spots after
---------------

``make ir-hotspots-tile`` on this release's sign-off maps (bins of 5.4 um,
hot above 75% of the rail's worst drop)::

    CHECK ir_hotspots_tile_vdd PASS 1 regions, 58.3 um2 (0.63% of the die) above 1.15 mV; worst 1.53 mV, 99th percentile 0.58 mV
    CHECK ir_hotspots_tile_vss PASS 3 regions, 175.0 um2 (1.88% of the die) above 0.94 mV; worst 1.26 mV, 99th percentile 0.57 mV

.. list-table::
   :header-rows: 1

   * - Rail
     - x, y (um)
     - Worst, mean (mV)
     - Worst point
     - Holds
   * - VDD
     - 64.8 to 75.6, 21.6 to 27.0
     - 1.53, 0.18
     - ``clkbuf_3_1_0_clk_regs`` (BUFx12), 0.85 um from a rail via
     - repair and port buffers 26 (0.095 mA), clock tree buffers 3
       (0.059 mA), ``u_config`` 84
   * - VSS
     - 54.0 to 64.8, 16.2 to 21.6
     - 1.26, 0.18
     - ``clkbuf_4_15__f_u_history.g_copy[2].copy_clk`` (BUFx12), 0.86 um
       from a via
     - clock tree buffers 22 (0.097 mA), ``g_cmp[9]`` 24 (0.010 mA)
   * - VSS
     - 32.4 to 43.2, 10.8 to 16.2
     - 1.21, 0.43
     - a comparator 10 window-clock buffer (BUFx12), 0.75 um from a via
     - clock tree buffers 17 (0.166 mA), ``g_cmp[8]`` to ``g_cmp[10]``
       91 (0.225 mA)
   * - VSS
     - 91.8 to 102.6, 10.8 to 21.6
     - 1.10, 0.44
     - ``clkbuf_0_u_history.g_copy[1].copy_clk`` (BUFx12), 1.04 um from a
       via
     - clock tree buffers 17 (0.180 mA), ``g_cmp[5]``, ``g_cmp[6]`` and
       ``u_delay`` 137 (0.179 mA)

Every region is still led by a clock tree buffer, now 0.75 to 1.04 um
from its rail's nearest via instead of 1.7 to 2.5 um, and every region's
worst point lies below the lowest worst point of release 1.2's regions
(1.74 mV). The clock buffers remain where the drop is highest, since a
BUFx12 draws the most current of any cell, but they are no longer
separate hot spots at the scale of the map.

Own checks on the final tile
----------------------------

From ``make signoff``'s log::

    CHECK fourstate_tile PASS 0 unknown control samples
    CHECK vt_tile PASS 5.8% SLVT of 28440 cells (limit 28%)
    CHECK util_tile PASS 51.3% (-0.7 points against 52%, tolerance 2)
    CHECK scan_tile PASS chain lengths 1429 1430 1430 1430
    CHECK power_report PASS virus 14.839 mW workload 9.386 mW

Sign-off: ``SIGNOFF PASS trg_tile: 26 passed; not applicable: lock, frozen,
macros, antenna, rebuilt, levels, faults, record``; port skew 13.9 ps, clock
slew 50.4 ps at TT (43.4 ps in release 1.2), 28,440 cells, 260,354 um of
wire, IR 0.219% (VDD).
