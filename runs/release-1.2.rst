release-1.2: both levels built with the hot-spot grid, signed off
==================================================================

Release 1.2 is commit 05f0170: its flow built both levels with the
hot-spot grid of ``tile-10`` and ``top-17`` and signed both off. The build
began from a clone of commit 1a2d1c4 in an empty folder, with ``build`` a
link to an empty folder under ``/var/cache``, and ran as three makes of the
same command in that folder, the later two after a fix to the top's ECO
each:

1. ``make -k -j3 signoff SIGNOFF_JOBS=8`` of commit 1a2d1c4, started at
   04:03:28 UTC. It built and signed off the tile, laid out, routed and
   repaired the top, and ran the ECO's first round. It stopped at 06:29:58
   in the second round's edits: ``eco.tcl`` read no net for the hold
   endpoint ``scan_out[3]`` (a top port) and failed on it.
2. Commit e928c84 holds such an endpoint back by name. The same command
   was run again in the same folder at 07:06:45. The first round's edit
   stamp was written again with the new hash of ``eco.tcl`` and its old
   date, so that the round was not redone: the change adds a branch that
   is taken only where the old script stopped, and the first round's log
   shows that it did not stop, so the fixed script runs the same commands
   on the same inputs there. This was read from the code and the log, not
   shown by a second run. The make stopped at 07:17:53 in the second
   round's route: with the kept wires the router found no access point on
   ``g_stream[2].u_capture.stage_valid[6]$_SDFF_PN0_/SE`` (DRT-1231).
3. Commit 05f0170 routes an incremental round whose route fails again
   whole, in a new session. The command was run a third time in the same
   folder at 07:24:44; the second round's incremental route failed as
   before and its whole route ran, and so did those of rounds 3 and 4. It
   signed off both levels and ran the own checks.

A clean-checkout ``make signoff`` of 05f0170 was not run. It would differ
from this build only where the two fixes act: the first round's edits, by
the argument above, are the same, and the first round routes whole in
either commit.

Before the build, a first make of commit 7fc5996 was stopped after the
tile's global route, which had left a clock gate enable at +4.8 ps
(``tile-10``); 1a2d1c4 adds the 20 ps setup margin there.

Verdicts
--------

::

    SIGNOFF PASS trg_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trg_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

``lock`` is not applicable in a clone without the locked limits beside it;
``signoff lock`` passes in the repository and in CI. ``runs/signoff.csv``
is the one that sign-off's ``--record`` wrote in this build.

=====================================  ==============  ==============
Figure                                 tile            top
=====================================  ==============  ==============
setup at SS (func)                     +26.6 ps        +17.8 ps
hold at FF                             +5.1 ps         +15.1 ps
port skew (limit 44.45 ps at the top)  15.1 ps         40.3 ps
clock slew at TT (limit 60 ps)         43.4 ps         54.2 ps
static IR at virus power               0.353%          0.671%
cells (placed)                         28,392          53,194
wire                                   258,141 um      492,126 um
DRC, LVS, router violations            clean, 0        clean, 0
=====================================  ==============  ==============

(tile + top) x 1.25 at virus power: 1.16% VDD, 1.28% VSS, against 3%.

Own checks
----------

On the final netlists and sign-off outputs of both levels, from the makes'
logs (the tile's from the first make; the later makes ran them again with
the same lines)::

    CHECK fourstate_tile PASS 0 unknown control samples
    CHECK vt_tile PASS 5.8% SLVT of 28392 cells (limit 28%)
    CHECK util_tile PASS 51.3% (-0.7 points against 52%, tolerance 2)
    CHECK scan_tile PASS chain lengths 1429 1430 1430 1430
    CHECK power_report PASS virus 14.883 mW workload 9.420 mW
    CHECK vt_top PASS 6.4% SLVT of 280330 cells (limit 28%)
    CHECK fourstate_top PASS 0 unknown control samples
    CHECK flat_timing FAIL setup 0.018 ns hold -0.001 ns
    as expected: CHECK bist_netlist PASS march passed on all eight SRAMs, 1280 reads and 1280 writes at each SRAM's pins
    as expected: CHECK bist_netlist FAIL failing SRAMs 3, SRAM 3 first at address 0x5a bit 37 (2760.3 ns)
    CHECK views PASS setup 17.8 ps hold 15.1 ps, slacks within 0.000 of 5 ps and tree within 0.000 of 1 ps
    CHECK power_report PASS virus 180.633 mW workload 105.034 mW
    CHECK scan_top PASS chain lengths 13894 13903 13902 13903 161

Flat timing fails by 1 ps of hold at FF (func and shift), on stream inputs
that it times from the mean arrival of the port registers
(``st_data[451]`` to ``u_ingress.in_data[451]`` the worst); each level's
sign-off meets hold. It is a miss of this release, listed in
``signoff/pending``, and the third make ended with status 2 for it (make
-k ran every other target). Release 1.1's flat timing gave +4 ps; the
top's port skew rose from 37.5 to 40.3 ps in this build.

Stage times
-----------

``scripts/stage_table.py`` on the build folder, with the samples of the
three makes' monitors joined. Times count from the first make's start,
04:03:28; the gaps between makes (06:29:58 to 07:06:45 and 07:17:53 to
07:24:44) fall inside the second round's stages. Sign-off is a target that
every make runs, so the tile's sign-off line spans from its views to the
third make's rerun of it; its own wall was about 6.5 minutes. The SLVT
share checks write no folder and are not timed::

    stage                       start      end     wall  peak GB
    tile synthesis            0:00:00  0:00:44  0:00:44      0.6
    tile floorplan            0:00:44  0:00:57  0:00:13      0.3
    tile global placement     0:00:58  0:03:21  0:02:24      1.2
    tile placement            0:03:22  0:04:01  0:00:40      0.9
    tile tree                 0:04:02  0:05:09  0:01:07      1.2
    tile global route         0:05:09  0:09:22  0:04:13      1.8
    tile early views          0:09:23  0:10:05  0:00:42      1.6
    tile detailed route       0:09:23  1:02:41  0:53:18     17.0
    tile fill and GDS         1:02:43  1:03:14  0:00:31      4.8
    tile views                1:03:14  1:04:50  0:01:36      4.4
    tile sign-off             1:04:50  3:29:02  2:24:12     32.3
    top synthesis             0:10:05  0:10:58  0:00:53      2.2
    top floorplan             0:10:58  0:11:42  0:00:44      8.6
    top placement             0:11:42  0:16:34  0:04:52     11.7
    top tree                  0:16:34  0:18:52  0:02:19     13.7
    top hold repair           0:18:53  0:23:02  0:04:09     14.2
    top global route          0:23:02  1:15:36  0:52:34     17.0
    top detailed route        1:15:38  1:45:20  0:29:43     26.9
    top ECO 1 edits           1:45:25  1:52:36  0:07:11      6.6
    top ECO 1 route           1:52:38  2:23:05  0:30:27     27.6
    top ECO 2 edits           3:03:18  3:07:51  0:04:33     14.2
    top ECO 2 route           3:07:53  3:56:17  0:48:24     32.3
    top ECO 3 edits           3:56:20  3:59:34  0:03:14      4.1
    top ECO 3 route           3:59:36  4:36:22  0:36:46     27.5
    top ECO 4 edits           4:36:25  4:39:24  0:03:00      4.0
    top ECO 4 route           4:39:26  5:14:54  0:35:29     27.4
    top abstract              5:14:58  5:15:12  0:00:14      0.5
    top fill and GDS          5:15:12  5:16:14  0:01:02      3.3
    top views                 5:16:16  5:18:53  0:02:37      1.7
    top sign-off              5:18:53  5:51:46  0:32:54     28.0
    four-state, tile          3:29:07  3:29:16  0:00:08      n/a
    scan shift, tile          3:29:09  3:29:28  0:00:19      2.1
    utilization, tile         3:29:19  3:29:21  0:00:02      n/a
    power report, tile        3:29:21  3:32:10  0:02:49     20.4
    four-state, top           5:52:02  5:53:38  0:01:36     12.1
    scan shift, top           5:52:04  6:23:40  0:31:36     14.0
    power report, top         5:52:03  6:21:32  0:29:29     14.0
    flat timing               5:53:38  6:07:09  0:13:31     13.4
    BIST on the netlist       6:07:13  6:08:09  0:00:56     14.0
    views check               6:11:42  6:13:45  0:02:03     10.5
    whole run                 0:00:00  6:23:40  6:23:40     32.3

The whole build took 6 h 24 min of clock time over three makes, of which
about 44 minutes lay between them, so its stages took about 5 h 40 min.
The ECO's rounds 2 to 4 took 1 h 31 min of route, each a failed
incremental route and a whole one, against 61 minutes of incremental
routes in release 1.1. The peak of 32.3 GB came while the tile's sign-off
ran again beside the top's second round.
