build-3: both levels rebuilt on a new machine, three ECO rounds on the top
===========================================================================

The machine was replaced again, so both levels were built from the
repository into an empty ``build`` folder with ``make -k -j3 signoff
SIGNOFF_JOBS=8``. Three flow changes went in while it ran, each made
before the stage that reads it, and the run was restarted once; this is not
a run of one commit from a clean checkout. Times are UTC on the files each
stage wrote; peak memory is from ``scripts/run_monitor.py`` (15 s samples).

Changes
-------

* Commit 1cd19ac: the march start, arm and clear asks of ``top_config``
  come from free-clock registers of their own, decoded a cycle earlier from
  the same command word (the BIST interlock's broadcast had launched
  behind stream 6's decode gate, about 100 ps late, in ``top-16``). Cycle
  behaviour is unchanged: the top's lock, design, bench, coverage and
  mutants groups pass, with the same two argued survivors
  (``tb/survivors.rst``). The tile's global and detailed route became two
  stages, and the top's layout stages read the tile's early views
  (global-route database; its abstract equals the final one byte for byte,
  and its insertion is 250.1 / 148.6 ps at SS / FF against the final views'
  244.4 / 144.7 ps, as in ``top-10``).
* Commit b9a2fea: a far clock sink at the top's tree stage first moves to
  the nearest leaf of its own tree. In the first tree of this run,
  stream 6's response FIFO ``fill[2]``, 96 um from its leaf buffer, had a
  buffer halfway and was clocked at 713.6 ps at SS against its group's
  615.5 ps. It launched 368 of the 400 worst setup paths of ``clk`` at the
  tree stage (-134 ps, into the BIST interlock). With the move, both far
  sinks of the tree found a leaf within 5 um, stream 6's latest register
  came at 649.0 ps, and the tree stage's TNS went from -191 ns to -87 ns
  (worst -158 ps, now the reset into the readout's slot gates, which the
  repair at global route buffers). The top was restarted at its tree stage
  for this; the tile's detailed route, which had run 21 minutes, started
  again with it.
* Commit 4f4fb9b (after the first ECO round): a register still short whose
  leaf can't take a delay buffer moves to a later leaf of its own tree
  (``flow/top/eco.tcl``, a later leaf of the same tree), and later rounds
  keep the wires of the nets they leave (``TOP_ECO_ROUTE=incremental``).

Tile
----

=========================  ========  ==========
Stage                      ended     wall
=========================  ========  ==========
synthesis                  15:53:42  (first launch)
floorplan, global place    15:55:57
placement                  16:07:46
tree                       16:08:38  0:00:52
global route, repair       16:12:08  0:03:30
early views (3 corners)    16:12:54  0:00:46
detailed route (8 threads) 17:32:12  0:57:33 (restarted at 16:34:39)
fill, GDS, final views     17:34:27  0:02:15
sign-off (8 jobs)          about 17:41
=========================  ========  ==========

The global route gave the same figures as ``tile-8`` (-55.6 / -14.9 ps,
repaired +15.9 / +10.0 ps). The detailed route, now in a session of its
own, routed to 0 violations in 58 minutes against 1 h 51 min in ``build-2``.
Sign-off::

    SIGNOFF PASS trg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

setup +8.8 ps at SS, hold +3.8 ps at FF, 28,384 cells, 257,858 um of wire
(``tile-9``: +8.4, +3.7 ps, 257,856 um: the detailed route now starts from
the database read back). Own checks: four-state, SLVT 5.8%, utilization
51.3%, scan chains of 1,429 to 1,430, virus 14.878 mW against workload
9.416 mW, all PASS.

Top
---

=====================================  ========  ==========
Stage                                  ended     wall
=====================================  ========  ==========
synthesis (on the early views)         16:13:48  0:00:54
floorplan                              16:14:10  0:00:22
placement                              16:19:29  0:05:19
tree (again, with the far-sink move)   16:37:05  0:02:26
hold repair after the tree             16:40:31  0:03:26
global route and repair                17:49:08  1:08:37
detailed route (12 threads)            18:16:59  0:27:51
ECO round 1: clock pass, edits         18:23:50  0:06:51
ECO round 1: whole reroute             18:51:54  0:28:03
ECO round 2: clock pass, edits         19:04:00  0:03:29
ECO round 2: incremental route         19:24:24  0:20:24
=====================================  ========  ==========

The repair at global route took 14 minutes for setup (50 ps margin, 731
of 3,658 endpoints within it) and 45 minutes for hold (25 ps margin, 7,184
endpoints, one buffer an iteration). Peak memory 26.8 GB, in round 1's
reroute.

Slack from the flow's own timing (SS setup, FF hold, ps)::

    stage                                    setup    TNS        hold
    tree, after hold repair                  -158.0   -87,199    +9.6
    global route                             -196.5   -186,664   -7.1
    repaired at global route                 -19.5    -34        +21.5
    routed, extracted                        -60.5    -933       -5.6
    ECO round 1 edits, estimated             -22.8    -88        +12.8
    round 1 rerouted (whole), extracted      -13.3    -49        -23.1
    ECO round 2 edits, estimated             -13.3    -49        +15.0

Hold cells at global route: 3,064 functional, 9,286 scan shift, 0 port.
No overflow at global route (570,986 um); detailed route 0 violations after
12 iterations; round 1's reroute 0 violations; round 2's 0.

ECO round 1 (``make signoff``'s own round): the TT clock pass strengthened
four clock drivers and gave one pin of ``clknet_leaf_15_clk_shared_free_net``
(67.9 ps, 59.0 ps at best behind a BUFx24) a buffer halfway; 40 port-skew
delay buffers, 2,433 cells to SLVT (9.8% of the top's cells), 51 resized,
35 capture-clock delay buffers, 105 hold cells. Its whole reroute read back
13 ps better on setup than its estimate, but 36 ps worse on hold.

The run stopped after round 1's reroute had written its database: the
reroute script had been edited while the router ran (for the incremental
mode), and OpenROAD reads its script as it goes, so the session met a
broken line after ``write_def`` and make marked the stage failed. The
database and DEF were complete. No script that a running stage reads is
edited any more while it runs.

ECO round 2 (``make top-eco TOP_ECO_FROM=5_2_eco TOP_ECO_NAME=5_4_eco
TOP_ECO_PREFIX=eco_r2 TOP_ECO_ROUTE=incremental``): one clock driver
strengthened, one far pin of ``clknet_leaf_15_clk_stream_0_free_net``
buffered, 71 cells to SLVT, 20 hold cells; 41 nets routed again among the
kept wires. Four registers of stream 7 (``count[2,3,5,8]``, -11 to -13 ps)
stayed short: their leaf, 28 ps ahead of its siblings, had only 27.7 ps of
launch slack for a 30 ps delay buffer. On round 1's database, moving those
four to ``clknet_leaf_18_clk_stream_7_free_net`` (54 ps later at SS, 27 ps
at FF; their hold slack was 47 to 69 ps) left a worst setup of +14.5 ps
on the extracted wires, which is the step that commit 4f4fb9b adds.

ECO round 3 and sign-off
------------------------

``make -k -j3 signoff SIGNOFF_JOBS=8 TOP_ECO_FROM=5_4_eco
TOP_ECO_NAME=5_6_eco TOP_ECO_PREFIX=eco_r3 TOP_ECO_ROUTE=incremental
TOP_ABSTRACT_FROM=5_6_eco`` at commit 4f4fb9b (the make rules of that
commit; the tile's stages were up to date and only its sign-off and own
checks ran again, with the same figures), started 19:25. Round 2's routed
database read +0.2 ps from its estimate (setup -13.1, hold +15.0 ps); the
clock pass found no pin over 56 ps (worst 55.4 ps at TT). The edits moved
the four registers of stream 7 to ``clknet_leaf_18_clk_stream_7_free_net``
and put 26 cells in SLVT and 2 hold cells in: estimated setup +16.4 ps,
hold +15.0 ps, 6 nets routed again among the kept wires (0 violations,
28 min, most of it the router's set-up). Its extraction in the next round
read +16.5 and +15.0 ps.

Sign-off of that database (``signoff run signoff/trg_top.toml --record -j 8``,
started about 19:58, 31 min with DRC the longest)::

    PASS  slack: setup +16.5 ps at SS, hold +15.0 ps at FF (func); the item
          'pending/*' failed only because the row trg_top:slack held nothing
    FAIL  electrical: slew/func/SS 27 pins over; worst _45356_/A1 0.3484 ns (at most 0.32)
    PASS  clocks: port skew 36.5 ps (at most 44.45), clock slew 55.4 ps at TT (at most 60)
    PASS  drc, lvs, routing, ir (0.915% VDD), power, equiv, bench, coverage, mutants
    SIGNOFF FAIL trg_top (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, record

=============================  ================  ==================
Top, sign-off                  ``top-16``        ``build-3`` round 3
=============================  ================  ==================
setup, SS                      -29.5 ps, 84      +16.5 ps
hold, FF                       +6.0 ps           +15.0 ps
clock slew at TT               54.0 ps           55.4 ps
port skew                      23.7 ps           36.5 ps
data slew at SS                met, 0.293 ns     27 pins, 0.348 ns
DRC, LVS, routing rules        pass              pass
cells                          52,987            53,654
=============================  ================  ==================

26 of the 27 slew pins hang on ``net8950``, driven by the repair buffer
``fanout8951`` (BUFx2) at (177.6, 258.7) um with 36 loads from x = 9.9 to
183.0 um, the 27th on the scan input of ``g_stream[1].u_config.miss_count[27]``
behind ``ram_wd[13]``. The ECO's own slew report had listed these pins in
every round, but only the fanout split acted on slew, and only on nets of
over 80 loads. Commit 66c8ca4 adds a slew step (drivers of such nets to
SLVT or a larger size) and a fourth round. The trg_top:slack pending row
was removed after this run; trg_top:clocks and trg_top:electrical had been
removed before it.

Own checks on round 3's database (the same make run)::

    CHECK vt_top PASS 6.6% SLVT of 280726 cells (limit 28%)
    CHECK fourstate_top PASS 0 unknown control samples
    CHECK flat_timing PASS setup 0.016 ns hold 0.004 ns
    CHECK bist_netlist PASS march passed on all eight SRAMs, 1280 reads and 1280 writes at each SRAM's pins
    CHECK bist_netlist FAIL failing SRAMs 3, SRAM 3 first at address 0x5a bit 37 (2760.3 ns)   (planted fault, expected)
    CHECK views PASS setup 16.5 ps hold 15.0 ps, slacks within 0.000 of 5 ps and tree within 0.000 of 1 ps

Flat timing across both levels passes (+16 ps setup, +4 ps hold), so its
pending row, which held release 1.0's figures, was removed.

ECO round 4
-----------

``make -o build/top/5_6_eco.odb -o build/top/5_6_eco.def
build/top/5_8_eco.def`` at commit 66c8ca4 (the ``-o`` keeps round 3's
database, whose edit stage the new ``eco.tcl`` would otherwise redo),
20:20:55 to 20:45:18. Round 3's routed database read setup +16.5 ps and
hold +15.0 ps; no clock pin over 56 ps at TT. The slew step strengthened
``fanout8951`` (BUFx2 L to BUFx3 L: 348.4 to 269.0 ps on its loads) and the
drivers of two scan inputs (SDFHx1 L to SL: 321.7 to 282.1 ps and 300.7 to
261.9 ps); four scan-enable nets over 0.30 ns in this session, which sign-off
holds constant in both modes, were left. Two hold cells; 16 nets routed
among the kept wires, 0 violations. Estimate after the edits: setup
+16.5 ps, hold +15.0 ps.

The final stage then ran with ``-o build/top/5_8_eco.def``, and sign-off
ran into ``build/signoff/trg_top_r4`` (round 3's folder was still being
read by its own checks).

Sign-off of round 4's database, 20:51:41 to 21:25:59
(``signoff run signoff/trg_top.toml --record -j 8 --out build/signoff/trg_top_r4``,
with ``signoff/pending`` empty)::

    PASS  slack        36 of 36 items passed: setup +16.5 ps at SS, hold +14.9 ps at FF (func)
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed: port skew 36.5 ps, clock slew 55.4 ps at TT
    PASS  drc, lvs, routing, ir (0.915%), power, equiv, bench, coverage, mutants, gatesim, macros, sdc, constrained
    SIGNOFF PASS trg_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The top's IR maps (``runs/top_ir_vdd.png``, ``runs/top_ir_vss.png``) and
its layout picture (``runs/top_route.png``) are drawn from this database;
``runs/signoff.csv`` holds this run's figures. The top's hand-off views were
written again from it (``make top-views``).

Own checks on round 4's database, started after its sign-off with
``TOP_SIGNOFF_OUT=build/signoff/trg_top_r4``::

    CHECK vt_top PASS 6.6% SLVT of 280728 cells (limit 28%)
    CHECK fourstate_top PASS 0 unknown control samples

Flat timing was still running at hand-in; scan shift, BIST on
the netlist, the power report and the views check were not run on this
database (they passed on round 3's, above, which differs by three drivers
and two hold cells).

Not done
--------

* No ``make signoff`` of one commit from a clean checkout: this run was
  restarted once and its flow changed between stages, and rounds 2 to 4 and
  the last sign-off were started by hand. The committed flow (four rounds,
  the slew step, the later-leaf step) has not been run whole, so its wall
  time against the 6-hour limit is not measured. The stages that ran here
  add up to about 4 h 35 min from the tile's start to round 4's sign-off.
* CI (``.ci/run`` in a fresh clone with an empty HOME) passed at commits
  8c0e655 (675 s), 3e53483 (676 s) and 0e21a49 (631 s).
* The hold repair at global route (25 ps margin, 45 minutes, 9,286
  scan-shift hold cells) was left as it is.
