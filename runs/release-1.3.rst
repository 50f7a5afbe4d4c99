release-1.3: one clean make, tile signed off, top not
=====================================================

Release 1.3 is commit 6b85dde. Its flow halves the tile's M5 strap pitch
(``tile-11``) and retries an ECO round of the top that stops on DRT-1231
with the named nets freed (``top-18``). The build is one run of::

    make -k -j3 signoff SIGNOFF_JOBS=8

in a fresh clone of 6b85dde, with ``build`` a link to an empty folder under
``/var/cache``, started at 12:01:45 UTC and ended at 16:38:51 UTC (4 h 37 min), with status
2 (``make: Target 'signoff' not remade because of errors``: the top's SIGNOFF FAIL and flat timing's FAIL). No stage was started, stopped or edited by hand. The layout
pictures were drawn afterwards from its GDS (``make layout-image-top
layout-image-tile``) and the hot-spot files by ``make ir-hotspots-tile
ir-hotspots-top``.

Verdicts
--------

::

    SIGNOFF PASS trg_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL trg_top (not signed off): 27 passed; failed: routing, electrical; not applicable: lock, frozen, antenna, rebuilt, record

The tile is signed off; the top is not. Its two failures (``top-18``):

* routing: 36 faults between top nets and the tiles, at the tiles' south
  and north edges. The top was laid out on the early tile abstract and
  judged on the final one, whose obstructions the routed tile had widened
  from y 0.517-60.597 to 0.187-60.764 um. Commit 25d5f00 sets every
  obstruction of the tile's abstract to its die.
* electrical: a hold cell's net at 342.3 ps against the 320 ps data slew
  limit at SS, which the ECO's slew step left in every round.

``lock`` is not applicable in a clone without the locked limits beside it;
``signoff lock`` passes in the repository and in CI. ``runs/signoff.csv``
is the one that sign-off's ``--record`` wrote in this build.

=====================================  ==============  ==============
Figure                                 tile            top
=====================================  ==============  ==============
setup at SS (func)                     +6.3 ps         +14.9 ps
hold at FF                             +6.4 ps         +14.6 ps
hold at SS                             +16.9 ps        +23.3 ps
port skew (limit 44.45 ps at the top)  13.9 ps         40.9 ps
clock slew at TT (limit 60 ps)         50.4 ps         55.8 ps
static IR at virus power               0.219%          0.669%
cells (placed)                         28,440          53,472
wire                                   260,354 um      496,490 um
DRC, LVS                               clean           clean
router violations                      0               36
=====================================  ==============  ==============

(tile + top) x 1.25 at virus power: 1.04% VDD, 1.06% VSS, against 3%.

Own checks
----------

From the make's log::

    CHECK fourstate_tile PASS 0 unknown control samples
    CHECK vt_tile PASS 5.8% SLVT of 28440 cells (limit 28%)
    CHECK util_tile PASS 51.3% (-0.7 points against 52%, tolerance 2)
    CHECK scan_tile PASS chain lengths 1429 1430 1430 1430
    CHECK power_report PASS virus 14.839 mW workload 9.386 mW
    CHECK vt_top PASS 6.6% SLVT of 280992 cells (limit 28%)
    CHECK fourstate_top PASS 0 unknown control samples
    CHECK flat_timing FAIL setup 0.007 ns hold -0.007 ns
    as expected: CHECK bist_netlist PASS march passed on all eight SRAMs, 1280 reads and 1280 writes at each SRAM's pins
    as expected: CHECK bist_netlist FAIL failing SRAMs 3, SRAM 3 first at address 0x5a bit 37 (2760.3 ns)
    CHECK views PASS setup 14.9 ps hold 14.6 ps, slacks within 0.000 of 5 ps and tree within 0.000 of 1 ps
    CHECK power_report PASS virus 180.287 mW workload 104.961 mW
    CHECK scan_top PASS chain lengths 13894 13903 13902 13903 161

The SLVT share checks write no folder and are not timed below. The BIST
march runs at zero delay on the routed netlist.

Flat timing misses hold by 7 ps at FF (func and shift) on stream inputs,
``st_data[226]`` to ``u_ingress.in_data[226]`` the worst, timed from the
mean clock arrival of the top's port registers (352.0 ps at FF); release
1.2 missed by 1 ps on the same kind of path. The top's own sign-off meets
hold there (+14.6 ps worst). It is listed in ``signoff/pending``; the cause
of the difference between the two timings was not found.

Stage times
-----------

The tile was signed off 1 h 11 min after the start; the top's detailed
route ended at 1 h 38 min, its fourth ECO round at 3 h 16 min and its
sign-off at 3 h 56 min. The ECO's four routes took 1 h 21 min, against
2 h 31 min in release 1.2.

``python3 scripts/stage_table.py BUILD monitor.txt`` on the build folder
and the make's monitor (``scripts/run_monitor.py``, 30 s samples)::

    stage                       start      end     wall  peak GB
    tile synthesis            0:00:00  0:00:35  0:00:35      n/a
    tile floorplan            0:00:35  0:00:48  0:00:13      n/a
    tile global placement     0:00:48  0:02:25  0:01:36      n/a
    tile placement            0:02:25  0:02:52  0:00:27      n/a
    tile tree                 0:02:53  0:03:41  0:00:48      n/a
    tile global route         0:03:41  0:06:43  0:03:02      1.8
    tile early views          0:06:44  0:07:18  0:00:35      1.7
    tile detailed route       0:06:44  1:03:22  0:56:38     17.3
    tile fill and GDS         1:03:24  1:03:50  0:00:27      4.3
    tile views                1:03:51  1:05:23  0:01:32      4.0
    tile sign-off             1:05:23  1:11:11  0:05:47     14.8
    top synthesis             0:07:18  0:08:00  0:00:41      1.5
    top floorplan             0:08:00  0:08:34  0:00:34      4.5
    top placement             0:08:34  0:12:07  0:03:33     12.1
    top tree                  0:12:07  0:14:09  0:02:01     13.4
    top hold repair           0:14:10  0:16:43  0:02:33     13.4
    top global route          0:16:43  1:08:07  0:51:24     17.3
    top detailed route        1:08:08  1:37:53  0:29:45     26.9
    top ECO 1 edits           1:37:57  1:44:03  0:06:06      6.3
    top ECO 1 route           1:44:05  2:11:07  0:27:02     27.0
    top ECO 2 edits           2:11:10  2:15:50  0:04:40      5.5
    top ECO 2 route           2:15:52  2:36:10  0:20:18     26.9
    top ECO 3 edits           2:36:13  2:39:15  0:03:02      4.1
    top ECO 3 route           2:39:16  2:55:45  0:16:28     27.1
    top ECO 4 edits           2:55:47  2:58:51  0:03:04      4.0
    top ECO 4 route           2:58:53  3:16:02  0:17:10     27.2
    top abstract              3:16:06  3:16:25  0:00:19      0.2
    top fill and GDS          3:16:25  3:17:43  0:01:18      3.1
    top views                 3:17:45  3:20:28  0:02:43      1.8
    top sign-off              3:20:28  3:55:39  0:35:11     28.1
    four-state, tile          1:11:16  1:11:25  0:00:09      n/a
    scan shift, tile          1:11:16  1:11:42  0:00:25     13.6
    utilization, tile         1:11:27  1:11:29  0:00:01      n/a
    power report, tile        1:11:29  1:14:15  0:02:46     22.2
    four-state, top           3:55:57  3:57:46  0:01:49     11.9
    scan shift, top           3:55:58  4:37:05  0:41:07     14.0
    power report, top         3:55:58  4:36:50  0:40:52     14.0
    flat timing               3:57:47  4:15:05  0:17:18     13.3
    BIST on the netlist       4:15:08  4:16:18  0:01:10     14.0
    views check               4:21:58  4:24:48  0:02:50     10.4
    whole run                 0:00:00  4:37:05  4:37:05     28.1

What was not checked
--------------------

* The top of this release is not signed off, and the top has not been
  laid out again on the abstract of commit 25d5f00.
* The tile's setup fell to +6.3 ps (``tile-11``); no repair after the
  detailed route was tried.
* make -k ran every target after the failures; the tile's sign-off ran
  once (5 min 47 s).
