release-1.1: one make signoff of one commit from a clean checkout, both levels signed off
=========================================================================================

Release 1.1 is commit 167ab3d. It was cloned into an empty folder, with
``build`` a link to an empty folder under ``/var/cache``, and built with
one command, started at 21:52:12 UTC and left alone to its end::

    make -k -j3 signoff SIGNOFF_JOBS=8

on this machine (15 cores, 48 GB). Nothing was edited or restarted while
it ran. Two short own scripts of the next commits (the clock balance and
the top_config proof) and the CI check of commit bd1fbed ran beside it at
times, on two threads at most, and CI's six in the last half hour.

Verdicts
--------

::

    SIGNOFF PASS trg_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trg_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

``lock`` is not applicable in a clone that has no copy of the locked limits
beside it; the locked limits are committed, and ``signoff lock`` passes in
the repository and in CI. Both runs wrote their figures into
``runs/signoff.csv`` (``--record``), which is committed from this run.

=====================================  ==============  ==============
Figure                                 tile            top
=====================================  ==============  ==============
setup at SS (func)                     +8.8 ps         +17.3 ps
hold at FF                             +3.8 ps         +14.0 ps
port skew (limit 44.45 ps at the top)  17.1 ps         37.5 ps
clock slew at TT (limit 60 ps)         41.8 ps         55.5 ps
static IR at virus power               0.369%          0.915%
cells (placed)                         28,384          53,662
wire                                   257,858 um      490,826 um
DRC, LVS, router violations            clean, 0        clean, 0
=====================================  ==============  ==============

The tile's figures equal ``build-3``'s. The top's come from a flow that
had not run whole before: setup +17.3 ps and hold +14.0 ps against
``build-3``'s +16.5 and +14.9 ps.

Own checks
----------

The project's own checks ran on the final netlists and sign-off outputs
of both levels, as ``make signoff`` runs them after each level's
sign-off::

    CHECK fourstate_tile PASS 0 unknown control samples
    CHECK vt_tile PASS 5.8% SLVT of 28384 cells (limit 28%)
    CHECK util_tile PASS 51.3% (-0.7 points against 52%, tolerance 2)
    CHECK scan_tile PASS chain lengths 1429 1430 1430 1430
    CHECK power_report PASS virus 14.878 mW workload 9.416 mW
    CHECK vt_top PASS 6.6% SLVT of 280734 cells (limit 28%)
    CHECK fourstate_top PASS 0 unknown control samples
    CHECK flat_timing PASS setup 0.017 ns hold 0.004 ns
    as expected: CHECK bist_netlist PASS march passed on all eight SRAMs, 1280 reads and 1280 writes at each SRAM's pins
    as expected: CHECK bist_netlist FAIL failing SRAMs 3, SRAM 3 first at address 0x5a bit 37 (2760.3 ns)
    CHECK views PASS setup 17.3 ps hold 14.0 ps, slacks within 0.000 of 5 ps and tree within 0.000 of 1 ps
    CHECK power_report PASS virus 180.789 mW workload 105.197 mW
    CHECK scan_top PASS chain lengths 13894 13903 13902 13903 161

The BIST march ran on the routed netlist at zero delay. The IR maps of the
top (``runs/top_ir_*.png``) and the layout picture (``runs/top_route.png``,
from this run's GDS) are committed; the tile's maps are unchanged from
``build-3``, whose figures the tile repeats.

Stage times
-----------

``scripts/stage_table.py`` gives each stage's times from the files that it
wrote, and the peak from ``scripts/run_monitor.py``, which sampled the
resident memory of the whole make run every 15 s. Under ``-j3`` the tile's
detailed route ran beside the top's layout stages, and the top's own
checks ran three at a time, so the peak is that of everything running at
the time. Times count from the start::

    stage                       start      end     wall  peak GB
    tile synthesis            0:00:00  0:00:47  0:00:47      0.6
    tile floorplan            0:00:47  0:01:00  0:00:13      0.3
    tile global placement     0:01:01  0:03:22  0:02:21      1.2
    tile placement            0:03:22  0:03:53  0:00:31      1.1
    tile tree                 0:03:54  0:05:00  0:01:07      1.2
    tile global route         0:05:01  0:09:40  0:04:40      1.8
    tile early views          0:09:41  0:10:30  0:00:49      1.3
    tile detailed route       0:09:41  1:05:40  0:55:59     17.1
    tile fill and GDS         1:05:42  1:06:18  0:00:36      4.8
    tile views                1:06:19  1:07:59  0:01:40      4.6
    tile sign-off             1:07:59  1:14:27  0:06:28     14.0
    top synthesis             0:10:30  0:11:26  0:00:56      2.2
    top floorplan             0:11:26  0:11:51  0:00:25      6.7
    top placement             0:11:52  0:16:18  0:04:26     11.6
    top tree                  0:16:18  0:18:28  0:02:10     13.4
    top hold repair           0:18:29  0:21:24  0:02:55     13.7
    top global route          0:21:25  1:30:34  1:09:09     17.1
    top detailed route        1:30:36  2:01:01  0:30:25     26.5
    top ECO 1 edits           2:01:06  2:09:12  0:08:06      7.5
    top ECO 1 route           2:09:14  2:41:23  0:32:10     27.0
    top ECO 2 edits           2:41:28  2:45:59  0:04:31      4.1
    top ECO 2 route           2:46:01  3:07:37  0:21:36     27.0
    top ECO 3 edits           3:07:41  3:11:33  0:03:52      4.1
    top ECO 3 route           3:11:35  3:31:46  0:20:11     26.9
    top ECO 4 edits           3:31:49  3:35:26  0:03:37      4.0
    top ECO 4 route           3:35:28  3:54:41  0:19:13     26.6
    top abstract              3:54:44  3:54:59  0:00:15      1.0
    top fill and GDS          3:54:59  3:56:04  0:01:06      3.5
    top views                 3:56:06  3:58:57  0:02:51      1.7
    top sign-off              3:58:57  4:30:11  0:31:13     27.3
    four-state, tile          1:14:33  1:14:42  0:00:09      3.9
    scan shift, tile          1:14:33  1:15:09  0:00:35      4.7
    utilization, tile         1:14:45  1:14:47  0:00:02      n/a
    power report, tile        1:14:48  1:17:55  0:03:08      5.2
    four-state, top           4:30:26  4:32:08  0:01:42     10.2
    scan shift, top           4:30:28  5:04:57  0:34:29     13.7
    power report, top         4:30:27  5:01:29  0:31:02     13.7
    flat timing               4:32:09  4:45:35  0:13:26     13.6
    BIST on the netlist       4:45:41  4:46:36  0:00:55     13.7
    views check               4:50:39  4:52:44  0:02:05     10.4
    whole run                 0:00:00  5:04:57  5:04:57     27.3

The whole command took 5 h 04 min 57 s (``/usr/bin/time``: 755% CPU,
largest single process 26.5 GB), within the 6 hours set for a whole
build. The SLVT share checks write no folder and are not timed; each took
seconds. The longest parts are the top's global route with its repair
(1 h 09 min, 45 minutes of it hold repair at a 25 ps margin) and its four
ECO rounds (1 h 53 min together).

The top's ECO rounds
--------------------

Slack from the flow's own timing (SS setup, FF hold, ps)::

    stage                                    setup    TNS        hold
    tree, after hold repair                  -158.0   -87,199    +9.6
    global route                             -196.5   -186,664   -7.1
    repaired at global route                 -19.5    -34        +21.5
    routed, extracted                        -60.5    -933       -5.6
    round 1 edits, estimated                 +3.5     0          +12.8
    round 1 rerouted (whole), extracted      +13.0    0          -23.2
    round 2 edits, estimated                 +7.6     0          +14.4
    round 2 rerouted (incremental)           +3.3     0          +14.1
    round 3 edits, estimated                 +17.3    0          +14.1
    round 3 rerouted (incremental)           +17.2    0          +14.5
    round 4: nothing to change               +17.2    0          +14.5
    sign-off                                 +17.3    0          +14.0

* Round 1: four drivers strengthened for data slew, 40 delay buffers ahead
  of port-register clocks, 2,429 cells to SLVT, 51 resized, 35 delay
  buffers ahead of capture clocks, four registers of stream 7 moved to a
  later leaf of their tree, 105 hold cells; 427 nets touched, the whole
  top routed again. Its reroute read back 9.5 ps better on setup and 36 ps
  worse on hold than its estimate, as in ``build-3``.
* Round 2: one driver strengthened, 53 cells to SLVT, 29 hold cells; 68
  nets routed again among the kept wires. Setup read back 4.3 ps worse
  than estimated.
* Round 3: 24 cells to SLVT and one hold cell; two nets.
* Round 4 found nothing to change and wrote no net to route, but its route
  stage still ran (four router passes on an unchanged database).

Global route had no overflow, and the detailed route and every round's
route ended with 0 violations. Hold cells at global route: 3,064
functional, 9,286 scan shift, 0 port (the same as ``build-3``).

What stays open
---------------

* The SRAM clock pins are outside sign-off's 60 ps clock slew check; six
  of eight read 64.5 to 109.3 ps at TT on ``build-3``'s database (CK-28).
* On this database the worst pair of a tile register and a top group is
  54.2 ps at FF (``make clock-balance-top``), so CK-2 fails as a balance;
  hold and port skew are met.
* The hot spots of the virus IR maps are not cleared (``hotspots-1``).
* A round with no net to route could skip its route stage and save about
  20 minutes.
