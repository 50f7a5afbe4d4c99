tile-10: the tile's hot-spot grid, routed and signed off in release 1.2
========================================================================

Release 1.2 (``runs/release-1.2.rst``) built the tile with the hot-spot
work of the grid and tree stages, from an empty build folder in one
``make -k -j3 signoff SIGNOFF_JOBS=8`` of commit 1a2d1c4, whose tile flow is
that of the release commit, e928c84. This record compares its tile
with release 1.1's (commit 167ab3d), the tile whose virus map
``hotspots-1`` described.

What changed
------------

* Grid stage (``flow/tile/pdn.tcl``, ``flow/common/pdn_edges.tcl``). The
  grid is drawn once; every row end (the core's edges, here) whose nearest
  strap of a net lies more than a quarter pitch (1.35 um) inside gets a
  strap of that net just inside it, and the grid is drawn again. The query
  found two, as its log says::

      Row-end straps: 2 ({M5 VDD 151.612} {M6 VDD 59.965})

  The first is the VDD strap that the east strip lacked (VDD's last M5
  strap stood at 146.7 um, 5.4 um from the edge), the second a VDD strap
  at the north edge, which becomes a twelfth VDD pin of the tile (the LEF
  of release 1.1 had 11 VDD and 12 VSS pin shapes on M6, this one 12 and
  12).
* Tree stage (``flow/tile/cts.tcl``, ``flow/common/spread.tcl``). After
  the tree's repair, each clock tree buffer and clock gate gets 4 empty
  sites on either side at the legalization (1,575 cells; total
  displacement 2,099 um, at most 4.0 um).
* Global route (``flow/tile/route.tcl``). Setup is repaired to a 20 ps
  margin. A first build of the new grid (commit 7fc5996, stopped after the
  tile's global route) had repaired to the first positive slack and left a
  clock gate enable, ``g_cmp[12].u_cmp.u_window_gate.u_icg/ENA``, at
  +4.8 ps, driven by an INVx1 through 14 fF; release 1.1 had lost 7.1 ps
  from this estimate to sign-off. With the margin the estimate after repair
  was +31.2 ps setup, +10.0 ps hold.
* Crossbar straps: none. The tile's worst drop of release 1.1 (0.369%) was
  within its share of 0.5%, and its hot spots held the east strip and
  clock buffers, not the crossbar columns.

Before and after
----------------

Written by ``python3 scripts/hotspot_table.py tile "release 1.1"
BUILD_1_1 "release 1.2" BUILD_1_2`` from each build's sign-off figures,
hot-spot files (``make ir-hotspots-tile``), global-route log and stage
files. Slack is sign-off's, by mode and corner; TNS is 0 where the worst
setup slack is positive. The route walls are those of the tile's global
and detailed route stages in each whole build.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - release 1.2
   * - VDD worst drop
     - 2.58 mV (0.369%)
     - 2.23 mV (0.318%)
   * - VDD 99th percentile
     - 1.31 mV (0.187%)
     - 1.22 mV (0.174%)
   * - VDD hot area
     - 282.3 um2, 4 regions
     - 291.6 um2, 4 regions
   * - VSS worst drop
     - 2.34 mV (0.335%)
     - 2.47 mV (0.353%)
   * - VSS 99th percentile
     - 1.22 mV (0.174%)
     - 1.21 mV (0.173%)
   * - VSS hot area
     - 233.3 um2, 4 regions
     - 116.6 um2, 3 regions
   * - setup func SS
     - +8.8 ps, TNS 0
     - +26.6 ps, TNS 0
   * - hold func SS
     - +18.2 ps
     - +15.8 ps
   * - setup func FF
     - +165.6 ps, TNS 0
     - +169.3 ps, TNS 0
   * - hold func FF
     - +3.8 ps
     - +5.1 ps
   * - setup shift SS
     - +6753.3 ps, TNS 0
     - +6753.3 ps, TNS 0
   * - hold shift SS
     - +18.2 ps
     - +15.8 ps
   * - setup shift FF
     - +6871.5 ps, TNS 0
     - +6872.1 ps, TNS 0
   * - hold shift FF
     - +3.8 ps
     - +5.1 ps
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - overflow at global route
     - 0
     - 0
   * - global route wall
     - 0:04:40
     - 0:04:13
   * - detailed route wall
     - 0:55:59
     - 0:53:18
   * - sign-off verdict
     - PASS
     - PASS

Timing: setup rose at both corners and in both modes (SS func +8.8 to
+26.6 ps), and hold at FF rose from +3.8 to +5.1 ps. Hold at SS fell from
+18.2 to +15.8 ps in both modes, 2.4 ps, and that is a loss against release
1.1 at one corner, though far above the limit.

Hot spots after
---------------

``make ir-hotspots-tile`` on release 1.2's sign-off maps (bins of 5.4 um,
hot above 75% of the rail's worst drop)::

    CHECK ir_hotspots_tile_vdd PASS 4 regions, 291.6 um2 (3.13% of the die) above 1.67 mV; worst 2.23 mV, 99th percentile 1.22 mV
    CHECK ir_hotspots_tile_vss PASS 3 regions, 116.6 um2 (1.25% of the die) above 1.86 mV; worst 2.47 mV, 99th percentile 1.21 mV

.. list-table::
   :header-rows: 1

   * - Rail
     - x, y (um)
     - Worst, mean (mV)
     - Worst point
     - Holds
   * - VDD
     - 86.4 to 108.0, 5.4 to 21.6
     - 2.23, 0.83
     - ``clkbuf_0_u_history.g_copy[1].copy_clk`` (BUFx12), 2.19 um from a
       rail via
     - clock tree buffers 32 (0.365 mA), ``g_cmp[6]`` 168 (0.199 mA),
       ``g_cmp[5]`` 118 (0.143 mA)
   * - VDD
     - 43.2 to 48.6, 5.4 to 10.8
     - 2.18, 0.65
     - a comparator 7 window-clock buffer (BUFx12), 2.52 um from a via
     - clock tree buffers 4 (0.059 mA), ``g_cmp[9]`` 55 (0.033 mA)
   * - VDD
     - 10.8 to 21.6, 27.0 to 37.8
     - 1.97, 0.78
     - ``clkbuf_3_3_0_clk_regs`` (BUFx12), 2.39 um from a via
     - clock tree buffers 17 (0.199 mA), ``g_cmp[11]`` to ``g_cmp[13]``
   * - VDD
     - 27.0 to 32.4, 10.8 to 16.2
     - 1.74, 0.67
     - a history register, 2.44 um from a via
     - clock tree buffers 6 (0.066 mA), ``u_history`` 9 (0.026 mA)
   * - VSS
     - 91.8 to 102.6, 10.8 to 21.6
     - 2.47, 0.92
     - ``clkbuf_4_3_0_u_history.g_copy[1].copy_clk`` (BUFx12), 1.75 um
       from a via
     - clock tree buffers 19 (0.217 mA), ``g_cmp[5]`` 64 (0.072 mA),
       ``g_cmp[6]`` 57 (0.057 mA)
   * - VSS
     - 108.0 to 113.4, 32.4 to 37.8
     - 2.28, 0.69
     - ``clkbuf_2_3_0_clk`` (BUFx12), 2.30 um from a via
     - clock tree buffers 8 (0.098 mA), ``u_delay`` 16 (0.042 mA)
   * - VSS
     - 5.4 to 10.8, 27.0 to 32.4
     - 1.87, 0.75
     - ``clkbuf_leaf_6_clk_regs`` (BUFx8), 1.67 um from a via
     - clock tree buffers 7 (0.057 mA), ``g_cmp[13]`` 35 (0.032 mA)

What was cleared and what was not:

* The east strip is cleared. Its three VDD regions of release 1.1, with
  the tile's worst point (``output2194``, 5.14 um from a via), are gone,
  and VDD's worst drop fell from 2.58 to 2.23 mV.
* The clock buffer regions are not cleared. Every region of both rails is
  led by a clock tree buffer 1.7 to 2.5 um from its rail's nearest via, as
  in release 1.1. Spreading by 4 sites halved the VSS hot area (233 to
  117 um2) but did not lower the worst VSS point, which rose from 2.34 to
  2.47 mV at a buffer of the history copy 1 clock among comparators 4 to 6,
  where release 1.1's worst VSS point was that tree's root. At 5.4 um per
  net on M5, a cell lies up to 2.7 um from a via, and a BUFx12 drawing
  about 0.1 mA there makes the drop whatever its neighbours do.

Next step, estimated and not built
----------------------------------

On this release's routed tile, the grid was drawn again with the M5 straps
at 2.7 um per net instead of 5.4 um, the row-end straps kept, and the
static solve of sign-off's IR step run with its per-instance powers on
each rail (OpenROAD ``analyze_power_grid``; the unchanged grid gives
sign-off's 2.23 and 2.47 mV to the digit). The worst drop falls to
1.12 mV on VDD and 1.19 mV on VSS. The added straps take about 7% more of
the M5 tracks; the global route of this release used 16.9% of M5 (the
final congestion table of its log), so M5 has the room, and straps only
over the hot columns would take less. The change needs the tile routed again and
the top built on it, about 5 hours, which did not fit this session.

Own checks on the final tile
----------------------------

From ``make signoff``'s log::

    CHECK fourstate_tile PASS 0 unknown control samples
    CHECK vt_tile PASS 5.8% SLVT of 28392 cells (limit 28%)
    CHECK util_tile PASS 51.3% (-0.7 points against 52%, tolerance 2)
    CHECK scan_tile PASS chain lengths 1429 1430 1430 1430
    CHECK power_report PASS virus 14.883 mW workload 9.420 mW

Sign-off: ``SIGNOFF PASS trg_tile: 26 passed; not applicable: lock, frozen,
macros, antenna, rebuilt, levels, faults, record``; port skew 15.1 ps, clock
slew 43.4 ps at TT, 28,392 cells, 258,141 um of wire, IR 0.353% (VSS).
