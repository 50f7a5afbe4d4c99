build-2: make signoff from a clean checkout at commit c01a3cf, stopped
=====================================================================

Commit c01a3cf (the flow with the top's ECO round in ``make signoff``) was
cloned into an empty folder, with ``build`` a link to an empty folder and
``HOME`` an empty folder, and built with one command::

    make -k -j3 signoff SIGNOFF_JOBS=8

started at 07:48:04 UTC on a new machine of the same kind (15 cores,
48 GB). CI of the same commit ran beside it for its first 15 minutes
(8 passed, 0 failed, 14 min 35 s). The run had not ended when the
repository was handed in: at 14:16 it was writing the top's views, with
the top's sign-off and the top's own checks still to run. Nothing below is
a sign-off of the top.

Stages
------

Times are from the files that each stage wrote (UTC); the peak is the
largest resident memory of the whole make run sampled every 15 s by
``scripts/run_monitor.py`` (26.5 GB, during the top's detailed route and
the ECO's reroute). ``scripts/stage_table.py`` could not run, as it needs
the top's sign-off report, which did not exist yet.

=========================  ========  ==========  ======================
Stage                      ended     wall        release 1.0's wall
=========================  ========  ==========  ======================
tile through global route  08:05:45  0:17:41     0:07:35
tile detailed route        09:57:12  1:51:27     0:49:57
tile fill, GDS, views      10:02:29  0:05:17     0:01:54
tile sign-off (8 jobs)     10:16:18  0:13:49     0:09:02
top synthesis              10:04:25  0:02:00     0:00:47
top floorplan              10:05:13  0:00:48     0:00:19
top placement              10:14:37  0:09:24     0:03:00
top tree                   10:19:41  0:05:04     0:01:54
top hold repair            10:27:19  0:07:38     0:02:27
top global route           12:12:23  1:45:04     0:13:01
top detailed route         13:11:19  0:58:56     0:29:50
top ECO edits              13:24:16  0:12:57     (no ECO)
top ECO reroute            14:12:26  0:48:10     (no ECO)
top abstract, fill, GDS    14:14:38  0:02:12     0:01:15
=========================  ========  ==========  ======================

Every stage took two to three times as long as in release 1.0 on the
earlier machine, and the top's global route eight times as long: its
timing repair after routing is single-threaded (load average near 1
throughout), and since ``top-15`` it repairs with setup margins
(2,373 endpoints within them, 474 repaired). The 6-hour limit for a whole
``make signoff`` is not met on this machine: the run reached the top's
views after 6 h 27 min.

Figures
-------

The tile was rebuilt with every figure of ``tile-9``::

    SIGNOFF PASS trg_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

setup +8.4 ps at SS, hold +3.7 ps at FF, 28,384 cells, 257,856 um of wire,
0.369% VDD drop. Its own checks::

    CHECK fourstate_tile PASS 0 unknown control samples
    CHECK vt_tile PASS 5.8% SLVT of 28384 cells (limit 28%)
    CHECK util_tile PASS 51.3% (-0.7 points against 52%, tolerance 2)
    CHECK scan_tile PASS chain lengths 1429 1430 1430 1430
    CHECK power_report PASS virus 14.879 mW workload 9.416 mW

The top, from the flow's own reports (``build/top/logs``), not sign-off:

==============================  ==================================
Top, flow's timing              build-2
==============================  ==================================
global route, after repair      setup +2.1 ps at SS, hold +11.5 ps at FF
detailed route, extracted       setup -47.4 ps, hold -10.9 ps
ECO edits, estimated            setup +0.1 ps, hold +10.4 ps
ECO reroute                     0 violations after 6 iterations, 44 min, 25.2 GB
==============================  ==================================

The ECO's clock pass at TT found two clock nets with a pin over 56 ps.
One clock gate of stream 1 went from ICGx4 LVT to ICGx5 SLVT (62.8 to
54.7 ps). The other net, ``clknet_leaf_18_clk_stream_7_free_net``, has one
far pin (``g_stream[7].u_capture.trig_present``, 72.7 ps), and no driver
brings it under 56 ps (BUFx16f SLVT gives 65.4 ps). Its wire, not its
driver, is too long, so the top's clock slew check at TT is expected to
fail on that pin; the pass lists it and changes nothing.

The ECO's port skew step delayed 88 drivers of stream port registers in
three rounds (the strip rows came early after routing, as in release
1.0), 812 cells went to SLVT (7.3% of the top's cells after the edits),
22 were resized, 28 delay buffers went ahead of capture clocks and 172
hold cells in, with 7 hold endpoints held back for lack of setup slack.
The estimate after the edits (+0.1 ps) does not keep the 30 ps setup margin
that the reroute asked for in ``top-16``, so the top's setup at sign-off
is open.

Not run at hand-in: the top's views, its sign-off, its own checks (scan
shift, four-state reset, SLVT share, flat timing, BIST on the netlist,
power report, views check) and the IR maps.
