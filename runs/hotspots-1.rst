hotspots-1: hot spots of the virus IR maps, tile and top
========================================================

The static IR maps of both levels were searched for hot spots, and each
one is described by what it holds. The tool is ``scripts/ir_hotspots.py``, run as
``make ir-hotspots-tile`` (9 s) and ``make ir-hotspots-top`` (34 s, 0.9 GB),
each on one thread. Nothing in either layout was changed.

The maps are sign-off's own. The tile's come from the sign-off of
``tile-9``'s database, the top's from the sign-off of ``top-12``'s routed
database, the one kept before its ECO. Each run's DEF
(``layout/final.def``, exported from the database that its IR step read) is
byte for byte ``build/tile/6_final.def`` and ``build/top/6_final.def``, and
the database hashes in ``report.json`` match the current ones. The verdicts
in ``report.json`` are PASS for the tile and OPEN for the top, and the runs
closed with (``runs/reports``)::

    SIGNOFF PASS trg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trg_top (not signed off): 28 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, record

Activity and power
------------------

Both IR runs are at virus power. Both limits files set ``workload =
"test=virus"`` under ``[power]``, the activity simulation of each run was
``+test=virus`` (``activity/run.log.cmd``), and the power check reported::

    total: 14.48 mW on the run test=virus, mode func, corner TT
    total: 183.6 mW on the run test=virus, mode func, corner TT

The IR script of each rail (``ir/VDD.tcl``, ``ir/VSS.tcl``) puts that power
on every instance by name, and its log gives the same totals (``Total
power : 1.45e-02 W`` and ``1.84e-01 W``). The tile is fed over its M6 pin
shapes (11 of VDD, 12 of VSS), the top at the 704 VDD and 528 VSS bump
points of ``power.sources``.

At the top each tile is a single instance drawing 14.48 mW, its own run's
figure, at one node in the middle of its power pins (x 86.18 um), so the
tile's cells are not in the top's map. Each SRAM is drawn at its Liberty
typical figure (3.16 to 3.35 mW) plus the 3 mW of ``macro_mw``, which
sign-off adds to Liberty's figure, so 6.16 to 6.35 mW. That is about twice
the specification's 3 mW per SRAM, so the SRAMs' 49.9 mW of the top's
183.6 mW is on the high side, and it is an estimate because it rests on a
typical-only SRAM model. The virus run draws more than the sustained
workload (``checks-6``, the own power report on the same top: virus
178.7 mW, workload 103.4 mW), which was not run again here.

The voltage files have one row per instance, at the node of its supply pin
on M1, fillers and taps included (186,270 rows at the tile, 900,801 at the
top), so they sample the whole core. The current files have one row per
grid segment or via and name no instance. A region's current is therefore
the IR run's instance power summed over the instances whose node lies in
the region, over 0.7 V. From the current files come each region's most
loaded segment and the M2 to M3 vias through which the rails are fed.

Hot spot
--------

* The die is cut into square bins, and a bin's drop is that of its worst
  node.
* A bin is hot when its drop is above 75% of the level's worst drop on that
  rail. Hot bins that share an edge or a corner form one region.
* An instance belongs to the region that holds its node. A macro lies over
  a region when its LEF outline overlaps one of the region's bins.
* A region's mean drop is taken over all its nodes.

The tile's bins are 5.4 um, the pitch of its M5 straps and M6 pins of each
net. The drop rises and falls once between two feeds, so a bin holds one
span. The top's bins are 10 um. The bumps of each net are 50 um apart, so a bump
pitch spans five bins, and every bin holds two M7 straps (5.4 um) and two
M8 straps (5.0 um) of each net.

Contents are given by these classes:

* clock tree buffers (the tree builder's ``clkbuf_*``, ``clkload*`` and
  ``delaybuf_*``, and the top's plan-built ``clk_*``);
* clock gates (ICG cells);
* hold and delay cells (hold repair's ``hold*`` and other HB cells);
* repair and port buffers (``input*``, ``output*``, ``place*``,
  ``load_slew*``, ``wire*``, ``fanout*``, ``max_length*``);
* the SRAM and tile macros;
* logic by unit, named up to its first ``u_`` instance
  (``g_cmp[6].u_cmp``, ``g_seq[0].u_seq``, ``u_delay``,
  ``g_stream[3].u_capture``, ``u_readout``).

Synthesis left 18,254 tile cells and 24,871 top cells with bare numbers. Each of these takes the unit that most of
its loads have, working back from the named registers and clock gates, and
the few that reach no register (port drivers) take the unit most of their
neighbours have. Scan and clock pins are not followed. In this way the
crossbar's window select counts under its comparator, not under
``u_history`` whose registers it reads.

Results
-------

Each level's worst point and figure are those of sign-off's ir items (the
tile's ``drop/VDD`` is 2.58 mV at ``output2194``, the top's ``drop/VSS``
6.4 mV at ``g_tile[0].u_tile``).

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Worst
     - 99th percentile
     - Hot above
     - Regions
     - Hot area
   * - tile VDD
     - 2.58 mV (0.369%), ``output2194``
     - 1.31 mV (0.187%)
     - 1.94 mV
     - 4
     - 282 um2 (3.0% of the die)
   * - tile VSS
     - 2.34 mV (0.335%), ``clkbuf_0_u_history.g_copy[1].copy_clk``
     - 1.22 mV (0.174%)
     - 1.76 mV
     - 4
     - 233 um2 (2.5%)
   * - top VDD
     - 6.08 mV (0.869%), ``clkbuf_2_0_0_clk_stream_7_gates_net``
     - 3.41 mV (0.488%)
     - 4.56 mV
     - 7
     - 851 um2 (0.69%)
   * - top VSS
     - 6.40 mV (0.914%), ``g_tile[0].u_tile``
     - 2.00 mV (0.285%)
     - 4.80 mV
     - 8
     - 800 um2 (0.65%)

Tile
~~~~

.. list-table::
   :header-rows: 1

   * - Rail
     - x, y (um)
     - Area (um2)
     - Worst, mean (mV)
     - Current (mA)
     - Holds
   * - VDD
     - 145.8 to 152.5, 0 to 21.6
     - 144.6
     - 2.58 (0.369%), 0.93
     - 0.549
     - ``u_delay`` logic 378 cells (0.331 mA), clock tree buffers 14 (0.119),
       repair and port buffers 44 (0.085)
   * - VDD
     - 97.2 to 102.6, 16.2 to 21.6
     - 29.2
     - 2.21 (0.316%), 0.74
     - 0.203
     - clock tree buffers 8 (0.091), ``g_cmp[6]`` 36 (0.044), ``u_delay`` 14
       (0.030), ``g_cmp[5]`` 18 (0.025)
   * - VDD
     - 145.8 to 152.5, 43.2 to 54.0
     - 72.3
     - 2.18 (0.312%), 0.59
     - 0.146
     - ``u_delay`` 44 (0.052), repair and port buffers 33 (0.041), clock
       tree buffers 7 (0.025), ``g_seq[3]`` 68 (0.015)
   * - VDD
     - 145.8 to 152.5, 32.4 to 37.8
     - 36.2
     - 1.98 (0.282%), 0.50
     - 0.067
     - ``u_delay`` 22 (0.033), clock tree buffers 8 (0.018), repair and
       port buffers 12 (0.012)
   * - VSS
     - 86.4 to 102.6, 10.8 to 21.6
     - 116.6
     - 2.34 (0.335%), 0.88
     - 0.842
     - clock tree buffers 34 (0.375), ``g_cmp[6]`` 129 (0.139), ``g_cmp[5]``
       106 (0.119), ``u_delay`` 36 (0.070), ``u_history`` 20 (0.056)
   * - VSS
     - 108.0 to 113.4, 32.4 to 37.8
     - 29.2
     - 2.31 (0.330%), 0.69
     - 0.178
     - clock tree buffers 8 (0.098), ``u_delay`` 17 (0.042), ``g_seq[0]`` 37
       (0.016)
   * - VSS
     - 43.2 to 48.6, 5.4 to 10.8
     - 29.2
     - 2.15 (0.307%), 0.62
     - 0.155
     - clock tree buffers 5 (0.073), ``g_cmp[9]`` 56 (0.029), ``g_cmp[7]`` 31
       (0.027), clock gates 2 (0.005)
   * - VSS
     - 5.4 to 10.8, 27.0 to 37.8
     - 58.3
     - 1.94 (0.277%), 0.70
     - 0.263
     - clock tree buffers 11 (0.092), ``g_cmp[13]`` 56 (0.060), ``g_cmp[11]``
       99 (0.053), ``g_cmp[12]`` 75 (0.028)

Three of the four VDD regions lie in the east strip, from x 145.8 um to the
edge. VDD's last M5 strap and rail via column stand at x 146.7 um, one pitch
short of the edge, while VSS has one more at 151.9 um. The rails of the
strip are therefore fed from the west alone, over about 5 um, and the
strip holds the east end of the delay line, the egress port buffers and
their clock buffers. The worst point, ``output2194``, is 5.14 um from its
rail's nearest via.

Every other tile region, on both rails, is led by clock buffers between two
via columns. The worst VSS point is the root buffer of history copy 1's
clock, ``clkbuf_0_u_history.g_copy[1].copy_clk`` (BUFx12, 2.5 um from a
via), and its region draws 0.375 of its 0.842 mA in clock buffers, among
the comparators 4 to 6. The other three are a main-clock buffer
(``clkbuf_2_3_0_clk``) among the sequencers, comparator 8's window gate
(``g_cmp[8].u_cmp.u_window_gate.u_icg``) among comparators 7 to 9, and a
leaf buffer (``clkbuf_leaf_6_clk_regs``) among comparators 11 to 13. In every tile
region the most loaded segment is an M5 to M6 via (0.06 to 0.21 mA).

Top
~~~

.. list-table::
   :header-rows: 1

   * - Rail
     - x, y (um)
     - Area (um2)
     - Worst, mean (mV)
     - Current (mA)
     - Holds
   * - VDD
     - 190 to 200, 430 to 440
     - 100
     - 6.08 (0.869%), 1.54
     - 0.108
     - clock tree buffers 3 (0.095), clock gates 9 (0.009),
       ``g_stream[7].u_config`` 111 (0.004); over SRAM 7
   * - VDD
     - 190 to 200, 230 to 240
     - 100
     - 5.75 (0.821%), 3.05
     - 0.379
     - clock tree buffers 20 (0.278), ``g_stream[3].u_capture`` 67 (0.080),
       clock gates 2 (0.014); over SRAM 3
   * - VDD
     - 210 to 225.1, 320 to 340
     - 250.7
     - 5.74 (0.820%), 3.73
     - 0.234
     - clock tree buffers 8 (0.203), ``u_readout`` 350 (0.016), repair and
       port buffers 40 (0.008); over SRAM 5
   * - VDD
     - 80 to 90, at tiles 7, 0, 4, 2
     - 100 each
     - 4.86, 4.68, 4.68, 4.60 (0.695% to 0.657%)
     - 20.69 each
     - the tile's feed node alone
   * - VSS
     - 80 to 90, at all eight tiles
     - 100 each
     - 6.40 (tile 0, 0.914%) to 5.43 (tile 7, 0.775%)
     - 20.69 each
     - the tile's feed node alone

The three worst VDD regions are BUFx12 clock buffers at the west end of a
row in the channels beside the SRAMs: two in the 9.6 um channel between
the SRAM columns (the trees of stream 7's and stream 2's gates, at
x 190.7 um) and one between SRAM 5 and the east edge (the shared gates'
tree, at x 217.1 um). These rows begin 1.0 to 1.5 um before their first M2
to M3 via, and the clock buffers of these regions draw 0.095 to 0.278 mA.
The dip is local, with 5 of the 1,405 nodes of the worst region above the
threshold and a mean of 1.54 mV. The shared rail of rows 1618 and
1619 shows it (``VDD.voltage.csv``; the first via is at x 192.15 um)::

    PHY_EDGE_ROW_1618_3_Left_11188,VDD,M1,190.2420,437.6700,0.693956
    clkbuf_2_0_0_clk_stream_7_gates_net,VDD,M1,190.7280,437.6700,0.693918
    clkbuf_2_1_0_clk_stream_7_gates_net,VDD,M1,191.5920,437.6700,0.694991
    FILLER_1618_3550,VDD,M1,192.1860,437.6700,0.696637

The rest of the top's hot area, four VDD regions and all eight VSS regions,
is the tiles' feed nodes. Sign-off draws each tile's 20.69 mA at one node of
the top grid, so each of these regions is a single node whose mean equals
its worst, and the top's worst VSS drop is the feed node of tile 0. The
most loaded segments of the top map lie in the M6 and M8 straps around
these nodes (0.8 to 1.8 mA, against 0.1 to 0.4 mA in the buffer regions).

Margin
------

The specification's rule for the hierarchy is that, on each rail, the worst
tile drop plus the worst top drop at virus power, times 1.25, is at most 3%.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile (``tile-9``)
     - Top (``top-12``)
     - Sum
     - Times 1.25
     - Limit
   * - VDD
     - 0.369% (2.58 mV)
     - 0.869% (6.08 mV)
     - 1.237% (8.66 mV)
     - 1.547% (10.8 mV)
     - 3% (21 mV)
   * - VSS
     - 0.335% (2.34 mV)
     - 0.914% (6.40 mV)
     - 1.249% (8.75 mV)
     - 1.562% (10.9 mV)
     - 3% (21 mV)

Both rails meet the rule, with 1.45 (VDD) and 1.44 (VSS) points to spare. The sum adds two
points that lie in different places (at VSS the tile's worst is a clock
root buffer inside the tile, the top's the feed node of tile 0), as the rule
asks. The factor of 1.25 is applied to the drops, which scale with the
currents of a static solve; no IR run was made at 1.25 times the power.

Not done
--------

* No hot spot was cleared. No strap, via or clock buffer was added or moved,
  nothing was routed again, and no sign-off was run.
* Proposed, not run: a VDD M5 strap and via column at the tile's east edge,
  as VSS has at 151.9 um; at the top, a via stack at the west end of the
  channel rows, or the three channel clock buffers moved a few sites
  inward, with timing checked again. The feed-node regions fall only with
  more top metal around each tile's middle.
* The unit of an unnamed cell is inferred from its loads. The rule is
  checked on the self-test case, not against the synthesis hierarchy.
* The top map gives no drop inside a placed tile beyond the tile's own map.

The script's self-test is ten lines of ``checks-selftest``: a small DEF,
maps and power list in ``tests/cases`` on which it must find two regions
with known figures, contents and units, and four bad inputs (an unreadable
voltage, a line with an extra field in each file, a missing current column)
on which it must fail. The whole ``make checks-selftest`` ran in 54 s with
every line as expected.
