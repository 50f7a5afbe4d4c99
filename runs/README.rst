Runs
====

One row per run that decided something, in the order they were made. Slack
is at SS 0.63 V 100 C for setup and FF for hold, with 5% derates and the
specification's uncertainty, from the flow's own reports (estimated
parasitics before detailed routing). Area is standard-cell area with
utilization over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ``tile-1``
     - tile, 156.8 x 62.6 um
     - detailed route, stopped at 90% of iteration 0
     - +1.0 at global route
     - 0
     - +5.0
     - 0
     - 8,846 open in iteration 0
     - 4,633 um2, 48%
   * - ``tile-2`` placement
     - tile, 152.5 x 61.0 um
     - placement with scan chains
     - +155.2 (ideal clock)
     - 0
     - +12.1
     - n/a
     - n/a
     - 4,295 um2, 47.3%
   * - ``tile-2`` tree
     - tile
     - clock tree, repaired
     - +59.8
     - 0
     - +2.5
     - n/a
     - n/a
     - 4,615 um2, 51%
   * - ``tile-2`` global route
     - tile
     - global route, repaired
     - +55.5
     - 0
     - +5.1
     - 0
     - n/a
     - 4,618 um2, 51%
   * - ``tile-2`` detailed route
     - tile
     - detailed route, fill, GDS
     - see ``tile-3``
     - see ``tile-3``
     - see ``tile-3``
     - 0
     - 0 router violations
     - 4,618 um2, 51%
   * - ``tile-4``
     - tile, sign-off in parts
     - routed, signed off in parts
     - +55.1 at SS
     - 0
     - -2.2 at FF
     - 0
     - 0
     - 4,586 um2, 50.8%
   * - ``tile-5``
     - tile, ECO
     - ECO detailed route, stopped
     - +53.3 before the ECO
     - 0
     - -2.2 before the ECO
     - n/a
     - 528,134 in the first iteration
     - n/a
   * - ``tile-6``
     - tile, ECO
     - ECO detailed route, stopped in guide set-up
     - +53.3 before the ECO
     - 0
     - -2.2 before the ECO
     - n/a
     - n/a
     - 8 cells added
   * - ``tile-8``
     - tile rebuilt, 152.5 x 61.0 um
     - routed, whole sign-off
     - +8.4 at SS
     - 0
     - +3.7 at FF
     - 0
     - 0 at sign-off (router: 2 in its last iteration)
     - 4,627 um2, 50.9%
   * - ``tile-9``
     - tile rebuilt on a new machine
     - routed, whole sign-off
     - +8.4 at SS
     - 0
     - +3.7 at FF
     - 0
     - 0
     - 4,627 um2, 50.9%
   * - ``top-1``
     - top, stand-in tile views
     - placement
     - -12.5 (ideal clock)
     - -334
     - -13
     - n/a
     - n/a
     - 6,490 um2 of top cells, 39,282 cells

   * - ``top-2``
     - top on the ``tile-2`` outline
     - placement
     - -14.9 (ideal clock)
     - -736
     - -12.9
     - n/a
     - n/a
     - 92,381 um2 with macros, 75%, 38,622 cells

   * - ``top-3``
     - top, views of the placed tile
     - clock tree, stopped in repair
     - -2313.8
     - -2,145,594
     - -2496.7
     - n/a
     - n/a
     - 42,189 cells, 76%

   * - ``top-4``
     - top, views of the tile's tree
     - clock tree, stopped in repair
     - -290.3
     - -103,578
     - -152.2
     - n/a
     - n/a
     - 40,887 cells, 75%

   * - ``top-5``
     - top, views of ``tile-4``
     - clock tree, hold repaired
     - -216.2 (clock gate enables)
     - -67,486
     - -8.9
     - n/a
     - n/a
     - 93,699 um2 with macros, 76%, 49,698 cells

   * - ``top-6``
     - top, views of ``tile-4``
     - global route, repaired
     - -50.2
     - -1,397
     - -63.3
     - 0 (14.5% usage)
     - n/a
     - 50,411 cells

   * - ``top-7``
     - top
     - detailed route (0 router violations, 6 iterations); ECO stopped
     - -65.6 extracted
     - -6,751
     - -12.1 extracted
     - 0
     - 0 router violations, 0 antenna
     - 93,776 um2 with macros, 76%, 50,411 cells

   * - ``top-8``
     - top, netlist names mended
     - fill, GDS, whole sign-off
     - -45.3 at SS
     - -1,967
     - -23.5 at FF
     - 0
     - 0 at sign-off (deck and router check)
     - 93,776 um2 with macros, 76%, 50,411 cells
   * - ``top-9``
     - top, ECO on the routed database of ``top-7``
     - ECO routed, fill, GDS, sign-off stopped by the machine's shutdown
     - -45.2 at SS (sign-off)
     - -193
     - met at every corner (sign-off)
     - n/a (touched nets routed alone)
     - 0 router violations; the deck had not reported
     - 50,524 cells, 2,286 of them moved to SLVT
   * - ``top-10``
     - top built afresh on early tile views
     - global route; detailed route killed (out of memory) in its third iteration
     - -26.0 at global route
     - -709
     - -21.1
     - 0
     - 2,816 after the second iteration
     - 93,779 um2 with macros, 76%, 50,423 cells
   * - ``top-11``
     - top, stream-input registers on a branch of their own
     - global route, repaired (not routed)
     - -76.7 at global route (+0.1 with the first, 512-register branch)
     - -4,595
     - -1.5
     - 0
     - n/a
     - 51,557 cells
   * - ``top-12``
     - top, clock built to the plan (spines, row taps, groups, gates per cluster)
     - global route, repaired
     - -16.2 at global route
     - -186
     - +5.8
     - 0
     - n/a
     - 47,901 cells, 7,025 hold cells
   * - ``top-12`` routed
     - top
     - detailed route (29 min), GDS, whole sign-off (27 of 30 checks pass)
     - -45.9 (sign-off)
     - -3,956
     - -14.8 (sign-off)
     - 0
     - 0 router violations, DRC and LVS clean
     - 93,475 um2 with macros, 76%
   * - ``top-12`` ECO
     - top
     - ECO edits, touched nets routed, whole sign-off (26 of 30 pass)
     - -44.8 (sign-off)
     - -1,883
     - -8.1 (sign-off)
     - n/a (touched nets routed alone)
     - 18 DRC markers against held nets; not kept
     - 48,161 cells, 1,120 moved to SLVT
   * - ``top-13``
     - top, a port buffer per branch, a chain per gate
     - global route, repaired (not kept)
     - -99.4 at global route
     - -8,841
     - +8.9
     - 0
     - n/a
     - 48,219 cells
   * - ``top-14``
     - top, gates trees by position, common delay ahead of each root
     - global route, detailed route, whole sign-off (29 of 31 pass)
     - 0.0 at global route; -62.5 (sign-off)
     - 0; -8,213
     - +9.6; -18.6 (sign-off)
     - 0
     - 0 router violations, DRC and LVS clean
     - 46,512 cells
   * - release 1.0
     - both levels from a clean checkout, commit 8ada880, ``top-14``'s flow
     - whole ``make -k -j3 signoff`` in 3 h 23 min; tile PASS, top FAIL (26 pass)
     - tile +8.4; top -61.8 (sign-off)
     - top -2,122
     - tile +3.7; top -19.2 (sign-off)
     - 0
     - 0 router violations, DRC and LVS clean
     - 46,226 cells
   * - ``top-15``
     - top, 50 ps setup and 25 ps hold margin at global route, gates per 20
     - global route, detailed route, whole sign-off (28 pass; open slack and clocks; record against the release's figures)
     - +1.3 at global route; -32.9 (sign-off, 22 endpoints)
     - 0; -240
     - +18.6; +2.7 (sign-off)
     - 0
     - 0 router violations, DRC and LVS clean
     - 52,973 cells
   * - ``build-3``
     - both levels on a new machine; top on the tile's early views, interlock asks from free-clock registers, far sinks on their own tree, three ECO rounds
     - tile signed off; top sign-off FAIL (28 pass; data slew, and a stale pending row)
     - -19.5 at global route; +16.5 (sign-off)
     - -34 at global route; 0
     - +21.5 at global route; +15.0 (sign-off)
     - 0
     - 0 router violations, DRC and LVS clean
     - 53,654 cells
   * - ``release-1.1``
     - both levels, one ``make signoff`` of commit 167ab3d from a clean checkout, four ECO rounds run by make
     - both levels signed off; every own check passes
     - -19.5 at global route; +17.3 (sign-off)
     - -34 at global route; 0
     - +21.5 at global route; +14.0 (sign-off)
     - 0
     - 0 router violations, DRC and LVS clean
     - 53,662 cells, 76.3%
   * - ``tile-10``
     - tile, hot-spot grid (row-end straps, clock cells spread, 20 ps setup margin at global route), in release 1.2
     - routed, signed off
     - +31.2 at global route; +26.6 (sign-off)
     - 0
     - +10.0 at global route; +5.1 (sign-off)
     - 0
     - 0 router violations, DRC and LVS clean
     - 28,392 cells, 51.3%
   * - ``top-17``
     - top, hot-spot grid (M7 over the tiles at 2.7 um, row-end straps, clock cells spread), in release 1.2
     - routed, four ECO rounds, signed off
     - -5.8 at global route; +17.8 (sign-off)
     - -14 at global route; 0
     - +23.0 at global route; +15.1 (sign-off)
     - 0
     - 0 router violations, DRC and LVS clean
     - 53,194 cells, 76.3%
   * - ``tile-11``
     - tile, M5 at 2.7 um per net, in release 1.3
     - routed, signed off
     - +20.3 at global route; +6.3 (sign-off)
     - 0
     - +9.7 at global route; +6.4 (sign-off)
     - 0
     - 0 router violations, DRC and LVS clean
     - 28,440 cells, 51.3%
   * - ``top-18``
     - top on the tile of ``tile-11``, ECO retries on DRT-1231, in release 1.3
     - routed, four ECO rounds, sign-off failed (routing, electrical)
     - -54.8 at global route; +14.9 (sign-off)
     - -737 at global route; 0
     - +4.3 at global route; +14.6 (sign-off)
     - 0
     - 36 routing faults against the tiles' final abstract; DRC and LVS clean
     - 53,472 cells, 76.3%
   * - ``tile-12``
     - tile, setup repaired to 35 ps at global route and again after the hold buffers, in release 1.4
     - routed, signed off
     - +37.9 at global route; +50.7 (sign-off)
     - 0
     - +9.7 at global route; +5.9 (sign-off)
     - 0
     - 0 router violations, DRC and LVS clean
     - 28,439 cells, 51.3%
   * - ``top-19``
     - top on the tile of ``tile-12``, abstract obstructions at the die, ECO slew buffers, in release 1.4
     - routed, four ECO rounds, sign-off failed (setup at SS)
     - -37.5 at global route; -1.6 (sign-off)
     - not read at global route; -1.6 (sign-off)
     - +4.6 at global route; +14.5 (sign-off)
     - 0
     - 0 router violations, 0 routing faults; DRC and LVS clean
     - 53,257 cells, 76%
   * - ``top-20``
     - ECO step: a buffer beside a weak driver on a short path (commit d08eb30), edit sessions on release 1.4's routed databases outside the make
     - round 1 edits written, not routed; round 5 edits routed among the kept wires, not signed off
     - round 1: -5.4 (estimate, as the make's); round 5: -1.6 -> +10.4 (estimate), +10.5 (routed, extracted)
     - round 5: -1.6 -> 0 (routed, extracted)
     - round 1: +11.7; round 5: +14.0 (routed, extracted)
     - n/a
     - round 5: 0 router violations
     - one buffer in each
   * - ``build-4``
     - both levels, commit 9d45690, ``make -k -j3 signoff`` stopped after the top's second ECO round, the top then finished and signed off on that round
     - tile signed off; top routed, two ECO rounds, sign-off failed
     - tile +50.7; top -28.1 (sign-off)
     - top -381 (24 endpoints)
     - tile +5.9; top -4.4 (one endpoint)
     - n/a
     - 0 router violations; DRC and LVS clean
     - top 53,656 cells
   * - ``build-5``
     - both levels from an empty build folder: the stages before the top's ECO at 4256906, then ``make -k -j3 signoff`` at fa89519, stopped after the top's third ECO round, the top then finished, signed off and checked on that round
     - tile signed off; top routed, three ECO rounds, signed off
     - tile +50.7; top +16.5 (sign-off)
     - 0
     - tile +5.9; top +9.5
     - n/a
     - 0 router violations; DRC and LVS clean
     - top 53,763 cells, 76%
   * - ``build-7``
     - both levels, ``make -k -j4 signoff`` at 214b120 (the ECO's estimate of a buffer ahead of a load) in a folder holding build-5's stages before the top's ECO, which the make did not redo
     - tile signed off; top routed, three ECO rounds, signed off
     - tile +50.7; top +17.4 (sign-off)
     - 0
     - tile +5.9; top +10.2
     - n/a
     - 0 router violations; DRC and LVS clean
     - top 53,708 cells, 76%

Records
-------

* ``tile-1.rst``: first tile pass, outline too large and routing too slow
* ``tile-2.rst``: tile at the measured outline, through global routing
* ``tile-3.rst``: tile detailed route and final database
* ``tile-4.rst``: sign-off of the routed tile, in parts
* ``tile-5.rst``: first ECO run on the routed tile, stopped
* ``tile-6.rst``: second ECO run, routing only the touched nets, stopped
* ``tile-7.rst``: the delay line kept as registers, for the rtl check
* ``tile-8.rst``: the rebuilt tile and its whole sign-off
* ``tile-9.rst``: the tile built again on a new machine, same figures, signed off
* ``top-1.rst``: first top placement
* ``top-2.rst``: top placed on the measured tile
* ``top-3.rst``: top clock tree on views without a tile tree
* ``top-4.rst``: top clock tree on views of the tile's tree
* ``top-5.rst``: top placement and tree balanced against the tiles' insertion
* ``top-6.rst``: top global and detailed routing
* ``top-7.rst``: top detailed route, stream-input hold diagnosis, ECO attempt, first sign-off run
* ``top-8.rst``: the top's whole sign-off
* ``top-9.rst``: ECO on the routed top, its routing of touched nets, and a sign-off run stopped by the machine's shutdown
* ``top-10.rst``: the top built afresh with the ECO's fixes in its stages, to global route
* ``top-11.rst``: a clock branch for the stream-input registers, at the tree and at global route
* ``top-12.rst``: the top clock built to the plan, routed, signed off, and its ECO
* ``top-13.rst``: a port buffer per branch and a chain per clock gate, judged at global route
* ``top-14.rst``: gates trees by position and common delay ahead of each root, routed and signed off
* ``release-1.0.rst``: one ``make signoff`` from a clean checkout at the release commit, timed by stage
* ``top-15.rst``: margins at the repair after global route, routed and signed off
* ``top-16.rst``: the ECO round on ``top-15``'s database, the whole top routed again and signed off
* ``build-2.rst``: ``make signoff`` from a clean checkout with the ECO round, stopped at hand-in after the top's GDS
* ``build-3.rst``: both levels rebuilt on a new machine with the top laid out on the tile's early views, the interlock's asks from free-clock registers, far sinks on their own tree, and three ECO rounds
* ``release-1.1.rst``: one ``make signoff`` of one commit from a clean checkout, both levels signed off, timed by stage
* ``bench-1.rst``: the top bench finds the timestamp one cycle early
* ``bench-2.rst``: three more top runs for the surviving mutants
* ``bench-3.rst``: top bench bookkeeping, and one more mutant caught
* ``bench-4.rst``: seed 7 kept as a run, one survivor killed, two argued
* ``checks-1.rst``: own checks on the netlists that exist
* ``checks-2.rst``: own checks on the final tile
* ``checks-3.rst``: own checks on the final top, and flat timing
* ``checks-4.rst``: the top's power report, virus against workload
* ``checks-5.rst``: the tile's own checks on the new machine
* ``hotspots-1.rst``: hot spots of the virus IR maps at both levels, and the margin of their sum
* ``tile-10.rst``: the tile's hot-spot grid, before and after, in release 1.2
* ``top-17.rst``: the top's hot-spot grid, before and after, and the margin, in release 1.2
* ``release-1.2.rst``: both levels built with the hot-spot grid in three makes of one folder, signed off, timed by stage
* ``tile-11.rst``: the tile with M5 at 2.7 um per net, before and after, in release 1.3
* ``top-18.rst``: the top on that tile, the ECO's DRT-1231 retries, its failed sign-off and the margin, in release 1.3
* ``release-1.3.rst``: one ``make signoff`` from an empty build folder at the release commit, tile signed off, top not, timed by stage
* ``tile-12.rst``: the tile's setup repaired to 35 ps at global route, before and after, in release 1.4
* ``top-19.rst``: the top on that tile with the die-sized abstract and the ECO's slew buffers, its sign-off missing setup by 1.6 ps, in release 1.4
* ``release-1.4.rst``: one ``make signoff`` from an empty build folder at the release commit, tile signed off, top not, timed by stage, and flat timing's reference registers
* ``top-20.rst``: the ECO's buffer beside a weak driver, tried on release 1.4's first and fourth round databases outside the make: a fifth round routed clean and reads setup +10.5 ps, hold +14.0 ps on its extraction, not signed off
* ``build-4.rst``: main with the capture's arming-word mend (9d45690) from an empty build folder: tile signed off as in release 1.4; the top's make stopped after its second ECO round, which was signed off: setup -28.1 ps, hold -4.4 ps, one slew over
* ``build-5.rst``: the top ECO's far-load, earlier-leaf and slew steps (fa89519) on the mended RTL, from an empty build folder in two makes, stopped after the third ECO round: both levels signed off, setup +16.5 ps, hold +9.5 ps, no slew over, every own check passes
* ``build-7.rst``: the top ECO's estimate of a buffer put ahead of a load (214b120), the cause of round 1's hold loss read from the paths; one make of one commit in a folder holding build-5's stages before the ECO: both levels signed off, setup +17.4 ps, hold +10.2 ps, every own check passes
