top-17: the top's hot-spot grid, routed and signed off in release 1.2
======================================================================

Release 1.2 (commit e928c84, ``runs/release-1.2.rst``) built the top with
the hot-spot work of the grid and tree stages, on the tile of ``tile-10``,
from an empty build folder by ``make -k -j3 signoff SIGNOFF_JOBS=8``: a
first make of commit 1a2d1c4 up to the ECO's second round, which stopped
on a fault of ``eco.tcl``, and a second make of e928c84, which fixes it,
from that round on. This record compares its top with release 1.1's
(commit 167ab3d).

Release 1.1's map
-----------------

``make ir-hotspots-top`` on release 1.1's sign-off maps (bins of 10 um, hot
above 75% of the rail's worst drop) found 13 VDD regions (3,207 um2, worst
4.86 mV) and 8 VSS regions (800 um2, worst 6.40 mV). Of these, 8 VDD and
all 8 VSS regions are the tiles' feed nodes: sign-off draws each tile's
20.7 mA at one node in the middle of its power pins, 4.3 to 6.4 mV below
the bumps. The other five VDD regions lie beside the SRAMs, led by BUFx12
clock buffers at the west end of channel rows (``clk_shared_gates_tree_0_30``
at x 217.1 um, 1.02 um from its first rail via; ``clk_stream_2_gates_tree_0_8``
at x 190.7 um, 1.45 um) and by the SRAMs' own feed nodes (3.9 to 4.0 mV).
The first strap of each net in those rows stood 1.4 to 1.8 um inside the
row's end, against 1.08 um at most inside a row.

What changed
------------

* Grid over the tiles (``flow/top/pdn.tcl``). Each tile's macro grid has
  its own M7 straps, each net at 2.7 um instead of the core's 5.4 um, with
  M6 to M7 vias onto the tile's M6 pins and M7 to M8 vias to the mesh: twice
  the straps and vias around each feed node. The top's signals used about
  1% of the M7 tracks over the tiles in release 1.1 (12 mm of wire against
  1.16 m of track).
* Row-end straps (``flow/common/pdn_edges.tcl``). The grid is drawn, every
  row end whose nearest M5 strap of a net lies more than a quarter pitch
  (0.54 um) inside is found by query of the rows and the drawn straps, and
  the grid is drawn again with a strap of that net there. The floorplan
  log::

      Row-end straps: 9 ({VDD 171.174} {VDD 190.302} {VSS 190.622} {VDD 197.526} {VSS 197.206} {VDD 216.654} {VSS 216.974} {VDD 0.546} {VSS 0.866})

  These are the two sides of the channel between the SRAM columns, the
  west side of column A, the strip east of column B and the die's west
  edge.
* Clock cell spreading (``flow/top/cts_repair.tcl``,
  ``flow/common/spread.tcl``). After the hold repair at the tree, each of
  the 1,578 clock tree buffers and clock gates is legalized with 4 empty
  sites on either side (total displacement 4,651 um, at most 4.5 um).
* ECO rounds (``flow/top/eco_reroute.tcl``): a round that keeps every net's
  wires writes its database without a detailed route.

Before they were built, the two grid changes were tried on release 1.1's
routed top: the grid drawn again and sign-off's static solve run with its
per-instance powers (OpenROAD ``analyze_power_grid``; the unchanged grid
gave sign-off's 6.40 mV VSS to the digit). The M7 straps alone gave
4.69 mV VSS and 4.80 mV VDD, and 2.16 um per net gave 4.55 mV VSS; with
the row-end straps as well, 4.70 mV VSS and 4.40 mV VDD. The 2.7 um pitch
was kept.

Before and after
----------------

Written by ``python3 scripts/hotspot_table.py top "release 1.1" BUILD_1_1
"release 1.2" BUILD_1_2`` from each build's sign-off figures, hot-spot
files (``make ir-hotspots-top``), global-route log and stage files. Slack
is sign-off's, by mode and corner; TNS is 0 where the worst setup slack is
positive.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - release 1.2
   * - VDD worst drop
     - 4.86 mV (0.695%)
     - 4.29 mV (0.613%)
   * - VDD 99th percentile
     - 3.58 mV (0.511%)
     - 3.57 mV (0.510%)
   * - VDD hot area
     - 3207.2 um2, 13 regions
     - 5266.6 um2, 14 regions
   * - VSS worst drop
     - 6.40 mV (0.915%)
     - 4.70 mV (0.671%)
   * - VSS 99th percentile
     - 2.00 mV (0.286%)
     - 1.53 mV (0.218%)
   * - VSS hot area
     - 800.0 um2, 8 regions
     - 800.0 um2, 8 regions
   * - setup func SS
     - +17.3 ps, TNS 0
     - +17.8 ps, TNS 0
   * - hold func SS
     - +18.9 ps
     - +18.1 ps
   * - setup func FF
     - +219.4 ps, TNS 0
     - +234.8 ps, TNS 0
   * - hold func FF
     - +14.0 ps
     - +15.1 ps
   * - setup shift SS
     - +188.1 ps, TNS 0
     - +201.5 ps, TNS 0
   * - hold shift SS
     - +18.9 ps
     - +18.1 ps
   * - setup shift FF
     - +469.3 ps, TNS 0
     - +472.7 ps, TNS 0
   * - hold shift FF
     - +14.0 ps
     - +15.1 ps
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - overflow at global route
     - 0
     - 0
   * - global route wall
     - 1:09:09
     - 0:52:34
   * - detailed route wall
     - 0:30:25
     - 0:29:43
   * - ECO routes wall
     - 1:33:10 (4 rounds)
     - 2:31:06 (4 rounds)
   * - sign-off verdict
     - PASS
     - PASS

The ECO route wall of release 1.2 is not comparable: its second to fourth
rounds each tried the incremental route, which failed on DRT-1231, and
then routed the whole top (about 30 minutes a round), and the second
round's wall also holds the 7 minutes between the second and third make.

Timing: setup rose at every corner and in both modes (SS func +17.3 to
+17.8 ps), and hold at FF rose from +14.0 to +15.1 ps. Hold at SS fell
from +18.9 to +18.1 ps in both modes, 0.8 ps, a loss at one corner. Port
skew rose from 37.5 to 40.3 ps against the 44.45 ps limit; clock slew at
TT fell from 55.5 to 54.2 ps.

Hot spots after
---------------

``make ir-hotspots-top`` on release 1.2's sign-off maps::

    CHECK ir_hotspots_top_vdd PASS 14 regions, 5266.6 um2 (4.25% of the die) above 3.22 mV; worst 4.29 mV, 99th percentile 3.57 mV
    CHECK ir_hotspots_top_vss PASS 8 regions, 800.0 um2 (0.65% of the die) above 3.52 mV; worst 4.70 mV, 99th percentile 1.53 mV

* The tiles' feed nodes fell from 4.3 to 6.4 mV to 3.7 to 4.7 mV; the
  worst VSS drop fell by 27%, from 6.40 to 4.70 mV, and VSS's 99th
  percentile from 2.00 to 1.53 mV. They are still the worst points of both
  rails and all eight VSS regions, because sign-off draws each tile's
  20.7 mA at one node.
* The row-end clock buffers are lower but still lead four VDD regions.
  Their worst points now lie 0.69 to 0.87 um from a rail via instead of
  1.02 to 1.45 um: ``clk_shared_gates_tree_0_30`` (x 217.3 um) at 4.19 mV
  against 4.79 mV in release 1.1, ``clk_stream_1_gates_tree_0_12``
  (x 219.0 um) at 4.17 mV against 4.63 mV, and two channel buffers at
  x 190.9 um (3.75 and 3.38 mV). The two large regions also hold an SRAM
  (8.8 mA at its feed node) and 28 and 59 clock tree buffers.
* VDD's hot area grew from 3,207 to 5,267 um2. The threshold is 75% of the
  rail's worst drop, and the worst fell more (4.86 to 4.29 mV) than the
  SRAM regions did, so more of the SRAM columns lie above it. The 99th
  percentile of VDD is unchanged (3.58 and 3.57 mV).

Margin
------

The specification's rule: on each rail, the worst tile drop plus the worst
top drop at virus power, times 1.25, is at most 3%.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile (``tile-10``)
     - Top (release 1.2)
     - Sum
     - Times 1.25
     - Limit
   * - VDD
     - 0.318% (2.23 mV)
     - 0.613% (4.29 mV)
     - 0.931%
     - 1.16%
     - 3%
   * - VSS
     - 0.353% (2.47 mV)
     - 0.671% (4.70 mV)
     - 1.024%
     - 1.28%
     - 3%

Release 1.1's sums times 1.25 were 1.33% (VDD, 0.369% + 0.695%) and 1.56%
(VSS, 0.335% + 0.915%). The factor of 1.25 is applied to the drops of a
static solve; no IR run was made at 1.25 times the power.

Weaknesses
----------

* In each of the ECO's rounds 2 to 4 the incremental route stopped on
  DRT-1231 (no access point on ``g_stream[2].u_capture.stage_valid[6]``'s
  SE pin among the kept wires) and the round was routed whole. The cause
  was not found; release 1.1's incremental rounds did not meet it.
* The ECO's hold step meets ``scan_out[3]``, a top port, among its hold
  endpoints and reads no net for it; it is held back by name (CK-20).
* The feed-node figure rests on sign-off's single-node model of each tile;
  the top map gives no drop inside a tile.
