top-18: the top on the tile of tile-11, release 1.3 (not signed off)
====================================================================

Release 1.3 (``runs/release-1.3.rst``) built the top from an empty build
folder in one ``make -k -j3 signoff SIGNOFF_JOBS=8`` of commit 6b85dde, on
the tile of ``tile-11`` (M5 at 2.7 um per net). The top's own grid, tree
and timing stages are those of release 1.2; what changed at the top is the
ECO's route of an incremental round that stops on DRT-1231.

What changed
------------

* ECO rounds (``flow/top.mk``, ``flow/top/eco_reroute.tcl``). When the
  incremental route of a round stops on DRT-1231, the round is tried again
  in a new session with the wires of the nets on the pins that the failed
  log names removed as well; after a second such try it is routed whole.
  In this build the second round's route stopped after 4 minutes::

      [ERROR DRT-1231] Pin g_stream\[2\].u_config.g_slot\[2\].stored\[3\]$_DFF_P_/D does not have access point

  and its second try, with ``net5432`` freed, routed 143 nets in 16
  minutes. Rounds 3 and 4 routed incrementally at the first try (133 and
  28 nets). The four ECO routes took 1 h 21 min, against 2 h 31 min in
  release 1.2, whose rounds 2 to 4 were routed whole.

The ECO's estimates by round (the routed database's extraction, then the
estimate after the edits; setup at SS and hold at FF, ps)::

    round 1: -56.8 / -6.7  ->  +1.9 / +13.6   54 delay cells
    round 2: +1.1 / -8.6   ->  +2.4 / +12.6   19 delay cells
    round 3: +1.3 / -26.7  ->  +14.2 / +14.9  22 delay cells
    round 4: +13.0 / +12.5 ->  +14.9 / +15.1   1 delay cell

Sign-off
--------

``SIGNOFF FAIL trg_top (not signed off): 27 passed; failed: routing,
electrical``. Timing met at every corner and mode (below), port skew
40.9 ps against 44.45, clock slew 55.8 ps at TT against 60, IR 0.669%
against 1.9%, DRC and LVS clean. Two checks failed:

* routing: 36 faults, every one between a top net and a tile instance,
  within 0.35 um of a tile's south or north edge, most at its east edge
  (x 156.6 to 162.4 um), where the top's nets reach the tile's pins. The
  router reported no violation after any round. The cause is the tile's
  abstract: the top is laid out on the early views of the globally routed
  tile, whose obstructions ran from y 0.517 to 60.597 um, and read at the
  ECO, abstract and sign-off on the final views, whose obstructions run
  from 0.187 to 60.764 um because the routed tile's wires widen the box of
  each layer's shapes (``write_abstract_lef -bloat_occupied_layers``).
  Until this release the two abstracts had been the same byte for byte
  (``top-10``). The ECO rounds read the routed database with the early
  abstract inside it, so they could not see the difference. Commit
  25d5f00, after the release, sets every obstruction of the tile's
  abstract to the die's outline, so that both abstracts are the same;
  written from this build's two tile databases, the two LEFs are equal.
  The top has not been laid out again on it.
* electrical: 2 pins over the 320 ps data slew limit at SS, in both modes:
  ``g_stream[5].u_config.g_slot[2].stored[38]$_DFF_P_/SI`` at 342.3 ps,
  driven by ``hold20353`` (HB4xp67, a hold cell of the global route's
  repair) at 340.8 ps. The ECO's slew step listed the net in every round
  and left it: "342.3 ps behind HB4xp67_ASAP7_75t_R and no candidate under
  300.0". It has no remedy for a hold cell on a long net, such as a buffer
  ahead of the far pin.

Both are listed in ``signoff/pending``.

Before and after
----------------

Written by ``python3 scripts/hotspot_table.py top "release 1.1"
runs/top-17.rst:"release 1.1" "release 1.2" runs/top-17.rst:"release 1.2"
"release 1.3" BUILD``; the first two columns are read back from
``top-17``'s table.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - release 1.2
     - release 1.3
   * - VDD worst drop
     - 4.86 mV (0.695%)
     - 4.29 mV (0.613%)
     - 4.28 mV (0.611%)
   * - VDD 99th percentile
     - 3.58 mV (0.511%)
     - 3.57 mV (0.510%)
     - 3.58 mV (0.511%)
   * - VDD hot area
     - 3207.2 um2, 13 regions
     - 5266.6 um2, 14 regions
     - 5366.6 um2, 14 regions
   * - VSS worst drop
     - 6.40 mV (0.915%)
     - 4.70 mV (0.671%)
     - 4.68 mV (0.669%)
   * - VSS 99th percentile
     - 2.00 mV (0.286%)
     - 1.53 mV (0.218%)
     - 1.52 mV (0.217%)
   * - VSS hot area
     - 800.0 um2, 8 regions
     - 800.0 um2, 8 regions
     - 800.0 um2, 8 regions
   * - setup func SS
     - +17.3 ps, TNS 0
     - +17.8 ps, TNS 0
     - +14.9 ps, TNS 0
   * - hold func SS
     - +18.9 ps
     - +18.1 ps
     - +23.3 ps
   * - setup func FF
     - +219.4 ps, TNS 0
     - +234.8 ps, TNS 0
     - +254.3 ps, TNS 0
   * - hold func FF
     - +14.0 ps
     - +15.1 ps
     - +14.6 ps
   * - setup shift SS
     - +188.1 ps, TNS 0
     - +201.5 ps, TNS 0
     - +146.5 ps, TNS 0
   * - hold shift SS
     - +18.9 ps
     - +18.1 ps
     - +23.3 ps
   * - setup shift FF
     - +469.3 ps, TNS 0
     - +472.7 ps, TNS 0
     - +447.1 ps, TNS 0
   * - hold shift FF
     - +14.0 ps
     - +15.1 ps
     - +14.6 ps
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 36
   * - overflow at global route
     - 0
     - 0
     - 0
   * - global route wall
     - 1:09:09
     - 0:52:34
     - 0:51:24
   * - detailed route wall
     - 0:30:25
     - 0:29:43
     - 0:29:45
   * - ECO routes wall
     - 1:33:10 (4 rounds)
     - 2:31:06 (4 rounds)
     - 1:20:59 (4 rounds)
   * - sign-off verdict
     - PASS
     - PASS
     - FAIL

Timing against release 1.2: hold rose at SS (+18.1 to +23.3 ps) and setup
at FF; hold at FF fell by 0.5 ps (+15.1 to +14.6 ps), setup at SS by 2.9 ps
(+17.8 to +14.9 ps) and setup in shift mode at SS by 55 ps, all far above
their limits. Port skew rose from 40.3 to 40.9 ps. The router violations
are the 36 faults above.

Hot spots: the top's grid is that of release 1.2, and its map is the same
within 0.02 mV::

    CHECK ir_hotspots_top_vdd PASS 14 regions, 5366.6 um2 (4.33% of the die) above 3.21 mV; worst 4.28 mV, 99th percentile 3.58 mV
    CHECK ir_hotspots_top_vss PASS 8 regions, 800.0 um2 (0.65% of the die) above 3.51 mV; worst 4.68 mV, 99th percentile 1.52 mV

The tiles' feed nodes are still the worst points (VDD 4.28 mV at tile 4,
4.17 mV at tile 7; every VSS region), and an SRAM with 52 clock tree
buffers (4.11 mV) and the row-end buffer ``clk_shared_gates_tree_0_30``
(4.10 mV, 0.69 um from a via) lead the next VDD regions.

Margin
------

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile (``tile-11``)
     - Top (release 1.3)
     - Sum
     - Times 1.25
     - Limit
   * - VDD
     - 0.219% (1.53 mV)
     - 0.611% (4.28 mV)
     - 0.830%
     - 1.04%
     - 3%
   * - VSS
     - 0.180% (1.26 mV)
     - 0.669% (4.68 mV)
     - 0.849%
     - 1.06%
     - 3%

Release 1.2's were 1.16% and 1.28%. The top's figure is from a database
that sign-off failed on routing and slew; neither fault changes the grid.
The factor of 1.25 is applied to the drops of a static solve.
