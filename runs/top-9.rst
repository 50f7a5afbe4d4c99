top-9: ECO on the routed top
============================

The routed database of ``top-7`` through an ECO stage of its own
(``flow/top/eco.tcl``) and a step that puts the tile's current abstract into
the database (``flow/top/abstract.tcl``), in ``build/top_eco``.
It takes on the misses of ``top-8`` without building the tree again:
the tile abstract, the top's tree against the tiles' corrected views, the
port skew of the west strip, the large select nets, setup and hold.

Abstract of the tile
--------------------

The layout had been made on the abstract of ``tile-4``. The current abstract
(``tile-8``) has the same pins, and its obstructions start at y 0.517 um in
place of 0.445 um, so the routing is legal on both. A block's master can't
be edited once the database holds it (its obstruction boxes survived
``dbBox_destroy``), so the ECO's DEF is read on the current abstract
(``flow/top/abstract.tcl``). The GDS is streamed from DEF in any case.

Diagnosis on the extracted wiring
---------------------------------

With the ``tile-8`` views as they are now (the extracted SPEF read back),
the routed top reads, at the clock pins:

==============================  ============  ============
Mean clock arrival              SS            FF
==============================  ============  ============
top registers                   501.6 ps      269.4 ps
tile pins                       334.6 ps      194.8 ps
tile registers (pin + view)     579.0 ps      339.5 ps
west strip, north end           607.6 ps      355.0 ps
==============================  ============  ============

The tiles' registers clock about 75 ps after the top's at both corners,
which is why the top's stream registers miss hold into the tiles at FF
(-33.4 ps). Paths the other way had room: tile to top hold +81 ps at FF,
setup +262 ps at SS on functional paths.

The north end of the west strip hangs on ``net8578``, a 170 um repeater net
from x 50 um with twelve leaf buffers, behind a branch that goes east to x
163 um and back. Its registers clock 106 ps after the mean at SS and 86 ps at
FF. Per stage, its extra delay is wire: the extracted clock nets there have
25 to 47 ohm per um of their half-perimeter.

Edits
-----

* Four ``BUFx12`` at the head of the top's tree, after ``clk_top_delay_0``:
  every top register and SRAM clocks later together. The port budgets count
  from the mean arrival, so they do not move.
* A branch for the west strip from ``clknet_2_2_0_clk_regs``: three
  buffers along the channel above tile 4 and up the strip, and five drivers
  for 21 leaf buffers (the twelve of ``net8578`` and the nine below them,
  which were 45 ps late at SS), routed on M6 and M7. ``wire8579`` and
  ``clkbuf_5_21__f_clk_regs`` lose their loads and go.
* Each signal net with over 80 loads, scan enables aside, is split into
  groups of at most 36 by position, each behind a ``BUFx6f``: 18 nets, the
  three of ``top-8``'s slew misses among them.
* Cells on paths within 5 ps of a setup miss at SS go to SLVT (same layout
  but for the implant, so no wire moves): 2,286 cells.
* Delay cells (``HB4xp67``) ahead of hold misses at FF where setup has
  115 ps: 45 of 52 endpoints; seven ``ram_wd`` registers of stream 5 with
  99 to 101 ps of setup were held back.

The changed nets are timed during the edits by a star of wires from each
driver, at 12 ohm and 0.2 fF per um for clock nets on M6 and M7 and 32 ohm
and 0.2 fF per um for logic, written into the extracted SPEF in place of the
old nets (``flow/common/spef_patch.py``).

Choosing the west branch
------------------------

Dry runs (``ECO_DRY=1 ECO_STOP=clock``, each about five minutes) compared
branch shapes on those estimates. The far registers (``in_cfg[7]``) against
the mean, after the four head buffers:

==========================================  =========  =========
Branch                                      SS         FF
==========================================  =========  =========
before the ECO                              +106 ps    +86 ps
LVT, three hops of 95 um, clock 35 ohm/um   +102 ps    +78 ps
LVT, five buffers, M6 and M7                +71 ps     +37 ps
LVT, four buffers                           +59 ps     +32 ps
LVT, three buffers                          +33 ps     +20 ps
LVT, two buffers (hops to 112 um)           +26 ps     +18 ps
LVT, three buffers, 21 leaves               +39 ps     +23 ps
SLVT, three buffers, 21 leaves              +7 ps      +14 ps
==========================================  =========  =========

Estimated after all edits (dry run and the ECO stage alike)::

    ROUTED, EXTRACTED
    worst slack max -65.6
    tns max -6752.1
    worst slack min -33.4

    AFTER THE ECO'S EDITS, CHANGED NETS ESTIMATED
    worst slack max -45.1
    tns max -194.2
    worst slack min 0.4
    cells 50524, SLVT 9.7%

The setup misses left are the enables of the clock gates (``u_wd_gate``,
``u_miss_gate``, ``u_drop_gate``): launched by registers that clock late,
across the die, into gates whose clock comes ahead of their registers'.
Their paths are already SLVT.

Routing the touched nets
------------------------

Three ways of routing the ECO's 182 touched nets were run:

=======================================================  ==================================================
Run                                                      Result
=======================================================  ==================================================
database read from DEF (no guides), incremental          934,738 violations at 60% of iteration 0, 20 min,
global and detailed route                                29 GB; stopped
the routed database (guides of all 498,435 nets),        590,394 violations at 30% of iteration 0, 10 min,
incremental global and detailed route                    28 GB; stopped
scratch session: every other net held as a special      950 violations after iteration 0, 7 from the
net, global and detailed route of the touched nets       sixth to the twelfth, 25 min, 11 GB
=======================================================  ==================================================

In the first two the router reworked the whole die. The third
(``flow/top/eco_route.py``) reads the ECO's DEF, turns each untouched net's
wire shapes and vias into special boxes, and routes the rest; the routed
nets then go back into the ECO's DEF in place of their unrouted entries
(``flow/top/eco_splice.py``). Its seven last violations were shorts and
end-of-line misses on M2 between new split buffers' nets and held nets
beside them::

    violation type: Short
        srcs: net:_04679_ net:eco_split_53_net
        bbox = (194.7910, 382.0860) - (194.8550, 382.1040) on Layer M2

The four held nets named there (three logic nets and one gated leaf clock
net) are routed again with the touched nets in the run that was kept.

Final database and sign-off, stopped
------------------------------------

The spliced DEF went through the abstract stage and the final stage
(fillers, netlist, GDS with the tiles' GDS), and a whole sign-off run was
started on it::

    signoff run signoff/trg_top.toml --record -j 12 -D top=build/top_eco --out build/signoff/trg_top

The machine that held the run shut down before it ended. Its output
folder went with the machine, so nothing of it is in ``runs/signoff.csv``
and ``runs/reports/top_signoff.txt`` still holds the run of ``top-8``. What
its console had shown by then:

* passed: lock, size, design, structure, bench, coverage, crossings,
  equiv, placement, gatesim, parasitics, grid, corners, power, lvs,
  mutants, ir;
* slack failed on setup alone: -45.2 ps at SS, 21 endpoints, 0.193 ns in
  all, the enables of clock gates (``g_stream[5].u_capture.u_wd_gate``
  from ``g_stream[0].u_capture.state[0]``, the ``u_miss_gate`` and
  ``u_drop_gate`` of streams 2, 6 and 7, ``u_readout.u_port_gate``); hold
  passed at every corner;
* electrical failed on one pin: ``_33785_/Y`` at 0.342 ns against 0.32, in
  both modes;
* macros failed only because the pending row on the tile's abstract had
  nothing left under it, the layout now matching the tile's LEF;
* clocks, routing, drc, rtl and faults had not reported.

==========================  ======================  ======================
Check                       ``top-8``               ``top-9`` (stopped)
==========================  ======================  ======================
setup, SS                   -45.3 ps, 178 endpoints -45.2 ps, 21 endpoints
hold, FF                    -23.5 ps, 151 endpoints met
hold, TT                    -0.3 ps, 1 endpoint     met
slew                        142 pins over           1 pin over
tile abstract               12 differences          none
port skew                   99.2 ps                 not reported
==========================  ======================  ======================

The project's scan shift check on the final netlist of this run shifted
every chain through (13,890, 13,899, 13,898, 13,899 and 161 flops) before
the machine shut down; its closing verdict line and the four-state and SLVT
checks had not been printed, so they are not counted as run.

The database of this run can't be made again from the repository: the ECO
names nets of ``top-7``'s database, which was laid out on the abstract of
``tile-4``, and the tile now builds as ``tile-8``. A top built afresh takes
the ECO's fanout limit and slew margin in its own stages (``top-10``).
