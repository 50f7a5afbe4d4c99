build-4: both levels from an empty build folder with the capture's arming-word mend
==================================================================================

Commit 9d45690 changes the top's RTL: a ring marks a trigger entry only when
it was armed before the word, so a trigger on the word that arms it through
``ARM_SEQ`` is ignored. The tile is not touched. The top had to be laid out
and signed off again, so main was built with ``make -k -j3 signoff
SIGNOFF_JOBS=8`` in a fresh clone of 9d45690, with ``build`` a link to an
empty folder under ``/var/cache``, started at 17:35:39 UTC on 2026-12-24.
Times below are UTC, from the files each stage wrote.

The make was stopped at 22:23:58 (4 h 48 min), when the ECO's second round
had written its routed database and the third round had started. The ECO
was not converging: its steps had nothing left to use on the failing
paths (see ECO rounds), and the third and fourth rounds and the own checks
would have run past the session's six hours. The top was then finished and
signed off on the second round's database with two commands in the same
clone, nothing edited by hand::

    make top-final top-views TOP_ABSTRACT_FROM=5_4_eco     22:24:23 to 22:29:58
    signoff run signoff/trg_top.toml --record -j 8 --out build/signoff/trg_top

This is therefore not one make of one commit to its end: the top's rounds 3
and 4 and its own checks were not run.

Verdicts
--------

::

    SIGNOFF PASS trg_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL trg_top (not signed off): 27 passed; failed: electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, record

Tile
----

The tile's netlist and flow are those of release 1.4, and every figure
read from its sign-off equals release 1.4's (``tile-12``): setup +50.7 ps
at SS, hold +5.9 ps at FF and +16.5 ps at SS, port skew 13.8 ps, clock slew
47.7 ps at TT, IR 0.219% (1.532 mV), 28,439 cells, 51.3% utilization,
260,422 um of wire, no router violation. Its own checks from the make::

    CHECK fourstate_tile PASS 0 unknown control samples
    CHECK vt_tile PASS 5.8% SLVT of 28439 cells (limit 28%)
    CHECK util_tile PASS 51.3% (-0.7 points against 52%, tolerance 2)
    CHECK scan_tile PASS chain lengths 1429 1430 1430 1430
    CHECK power_report PASS virus 14.841 mW workload 9.386 mW

Top layout
----------

The flow's own estimates (setup at SS, hold at FF, ps):

=====================================  ==========  ==========  =============
Stage                                  setup       hold        release 1.4
=====================================  ==========  ==========  =============
global route, after repair             -49.6       +21.2       -37.5 / +4.6
detailed route, extracted              -69.3       +2.5        -37.2 / -4.1
round 1, after the edits (estimate)    -29.7       +12.0       -5.4 / +11.7
round 1, routed and extracted          -34.3       -38.6       -0.9 / -3.5
round 2, after the edits (estimate)    -33.3       -2.0        +5.6 / +14.0
=====================================  ==========  ==========  =============

TNS after the detailed route was -9,963 ps; after round 1's edits -301 ps,
after its route -583 ps, after round 2's edits -500 ps. The detailed route
ended with 0 violations.

ECO rounds
----------

* Round 1 (edits 19:41 to 20:01, whole top routed again 20:01 to 20:35):
  four data-slew drivers strengthened, 2,583 cells to SLVT, 11 resized,
  115 delay buffers ahead of capture clocks (most on stream 6's response
  slot gates and write-data gate), 131 hold cells, 432 nets routed again.
  The weak-driver step found no driver over 120 ps on any path within
  10 ps of a miss, so it tried none.
* Round 2 (edits 20:35 to 20:50): 154 cells to SLVT, 8 resized, 19 delay
  buffers ahead of capture clocks, 93 hold cells, 232 nets. Again no weak
  driver over 120 ps. Its route among the kept wires stopped on DRT-1231
  three times, each on another pin: ``g_stream[6].u_capture.ram_wd[65]``
  D (20:50 to 21:09), ``u_drain.remaining[4]`` SI after freeing one net
  (to 21:30), ``u_readout.g_slot[1].stored[12]`` SE after freeing two (to
  21:50). The fallback then routed the whole top again, 21:50 to 22:24,
  with 0 violations.

The failing paths, read on round 1's routed database with its extraction
(``report_checks`` at SS): stream 3's ``u_config.bist_request`` launches
the BIST interlock's AND tree across the streams, whose output buffer
``place6462`` (BUFx12f at (179.6, 278.6) um) drives one net of 10 loads,
42 fF: five loads within 7 um and five 110 to 130 um north, towards
stream 6. The far pin ``place6460/A`` sees a 217.6 ps slew and 72.0 ps of
wire delay, while the driver's own output slew is 13.9 ps. From there the
path reaches stream 6's response FIFO slots (``g_slot[*].stored[10]``,
-33.3 ps) and its ring write-data gate (``u_wd_gate`` enable, -34.3 ps).
No ECO step addresses a slow wire behind a strong driver: SLVT and sizing
were spent, the weak-driver step reads only a driver's output slew, and the
slew step acts above the 320 ps data slew limit. Round 1's hold misses at
FF (-38.6 ps) were at stream 7's capture (``trig_addr``, ``ram_addr``,
``write_ptr``) from the arbiter and the drain.

Top sign-off
------------

Sign-off of the second round's database, 22:29:58 to 23:10:44::

    SIGNOFF FAIL trg_top (not signed off): 27 passed; failed: electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, record
    setup/func/SS: -0.028058 ns, g_stream[3].u_config.bist_request$_SDFF_PN0_/QN to g_stream[6].u_config.g_slot[1].stored[10]$_DFF_P_/D; 24 of 22308 endpoints miss, by 0.381 ns in all
    hold/func/FF and hold/shift/FF: -0.004417 ns, u_reset.core_rst_n$_DFF_P_/QN to g_stream[7].u_capture.write_ptr[7]$_SDFFE_PP0P_/D; 1 endpoint
    slew/func/SS and slew/shift/SS: 1 pins over; worst hold20079/Y 0.4233 ns (at most 0.32)

"open: slack" means that the slack misses fall under the pending row of
release 1.4, which this landing replaces. The slew pin is an HB4xp67 hold
buffer of the global route's repair; the ECO's slew step left its net
(396.6 ps on its estimate) because a tile pin is among its loads. Every
other check passes: hold +24.0 ps at SS, setup +233.1 ps at FF, port skew
31.7 ps, clock slew 55.7 ps at TT, IR 0.669%, DRC, LVS, routing (0
violations), bench, coverage, mutants, gate simulation and faults. The top
has 53,656 cells (37,342 at synthesis, macros not counted), 76.4%
utilization and 497,049 um of wire. ``runs/signoff.csv`` holds the rows of
both sign-offs of this build.

Stage times
-----------

=====================================  ==========  ==========  ==========
Stage                                  start       end         wall
=====================================  ==========  ==========  ==========
tile synthesis to global route         17:35:39    17:45:01    9 min
tile detailed route                    17:45:53    18:58:27    1 h 13 min
tile final and views                   18:58:27    19:01:03    3 min
tile sign-off (ended)                              19:09:12    1 h 34 min from start
top synthesis to tree                  17:46:58    17:57:40    11 min
top global route                       17:57:40    19:04:35    1 h 07 min
top detailed route                     19:04:35    19:40:07    36 min
top ECO round 1                        19:40:07    20:34:52    55 min
top ECO round 2                        20:34:52    22:23:53    1 h 49 min
make stopped                                       22:23:58    4 h 48 min from start
top final and views (round 2)          22:24:23    22:29:58    6 min
top sign-off                           22:29:58    23:10:44   41 min
=====================================  ==========  ==========  ==========

The tile's detailed route shared the machine with the top's global route.
From 17:37 to 18:05 a top function run (``signoff run --only
design,bench,coverage,mutants``, 3 jobs, low priority) and from 18:07 to
18:20 a CI run (low priority) ran beside the make; from 20:59 to 21:02 a
path report on round 1's database.

What was not checked
--------------------

* The top's ECO rounds 3 and 4 and every own check of the top (four-state
  reset, scan shift, SLVT share, power report, flat timing, BIST on the
  routed netlist, views against sign-off, IR maps) were not run on this
  build. The tile's IR maps were made by the make; the committed tile
  pictures are release 1.4's, whose tile is the same.
* The layout pictures in ``runs/`` were not redrawn from this build.
