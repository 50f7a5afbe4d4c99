release-1.0: one make signoff from a clean checkout
===================================================

Release 1.0 is commit 8ada880. It was cloned into an empty folder, with
``build`` a link to an empty folder and ``HOME`` an empty folder, and built
with one command::

    make -k -j3 signoff

on this machine (15 cores, 48 GB). Runs of ``top-14`` and ``top-15`` and
the CI check of a later commit ran beside it at times, so some stages
shared the cores. The command
ran every stage of both levels from RTL to GDS and views, sign-off of both
levels with ``--record``, the own checks and the IR maps.

Verdicts
--------

::

    SIGNOFF PASS trg_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL trg_top (not signed off): 26 passed; failed: electrical; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, record

The tile was rebuilt with every figure of ``tile-9`` (setup +8.4 ps, hold
+3.7 ps, 28,384 cells, 257,856 um of wire, 0.369% VDD drop), so the record
left ``runs/signoff.csv`` as it was. ``lock`` is not applicable in the
clone, which has no locked limits beside it to compare.

The top is not signed off. Its failing and open items::

    fail slew/func/SS: 3 pins over; worst g_stream[1].u_config.data[0]$_DFF_P_/D 0.3652 ns (at most 0.32)
    fail setup/func/SS: -0.06181 ns (at least 0), g_stream[4].u_config.read_ptr[0]$_SDFFE_PN0P_/QN to u_arbiter.send_record[6]$_DFF_P_/D; 173 of 22268 endpoints miss, by 2.122 ns in all
    fail hold/func/FF: -0.019163 ns (at least 0), u_readout.g_slot[0].stored[57]$_DFF_P_/QN to g_stream[5].u_config.g_slot[4].stored[42]$_DFF_P_/SI; 12 of 22261 endpoints miss, by 0.05837 ns in all
    fail port_skew/func/SS/clk: 0.050257 ns (at most 0.04445), u_ingress.in_valid[43]$_SDFF_PN0_/CLK at 0.5303, mean 0.5806; 214 of 620 port registers over
    fail slew/func/TT: 73.296 ps (at most 60), g_stream[7].u_capture.trig_present$_SDFFE_PP0P_/CLK; 4 of 9995 pins over

The release's flow is that of ``top-14`` (gates trees by position, common
delay ahead of each root, gate chains) on a placement of its own. Three
things went otherwise than in ``top-14``:

* After routing, the eight strip rows came 27 to 47 ps ahead of the
  target (564 to 584 ps at SS on sign-off's parasitics, 615 to 630 ps at
  global route), so 214 of the 620 port registers lie more than 44.45 ps
  from the mean. The west spine's long wires ran faster than the tree
  stage's estimate, which takes every clock wire on M5; ``top-14``'s strips
  came out at 600 to 620 ps.
* Three data pins of stream 1 saw 0.365 ns of slew at SS against 0.32 ns,
  which the repair at global route did not see.
* Setup -61.8 ps over 173 endpoints, the arbiter and the BIST interlock as
  in ``top-14``, and hold -19.2 ps over 12 scan-shift endpoints.

Stage times
-----------

The whole command took 3 h 23 min 11 s of wall time (``/usr/bin/time``:
528% CPU, largest single process 25.0 GB), within the 6 hours set
for a whole build. ``scripts/stage_table.py`` gives each stage's times from the
files that it wrote and the peak from ``scripts/run_monitor.py``, which
sampled the resident memory of the whole make run every 15 s. The peak is
that of everything the run had going at the time, and under ``-j3`` the
tile's sign-off and own checks ran beside the top's layout stages, and the
top's own checks three at a time. Times count from the start::

    stage                       start      end     wall  peak GB
    tile synthesis            0:00:00  0:00:40  0:00:40      0.6
    tile floorplan            0:00:40  0:00:54  0:00:14      0.5
    tile global placement     0:00:54  0:02:48  0:01:54      1.2
    tile placement            0:02:48  0:03:19  0:00:31      1.1
    tile tree                 0:03:19  0:04:07  0:00:48      1.2
    tile global route         0:04:08  0:07:35  0:03:27      1.8
    tile detailed route       0:07:35  0:57:32  0:49:57     14.7
    tile fill and GDS         0:57:33  0:57:59  0:00:25      1.3
    tile views                0:57:59  0:59:28  0:01:29      0.7
    tile sign-off             0:59:28  1:08:31  0:09:02      9.2
    top synthesis             0:59:28  1:00:15  0:00:47      5.5
    top floorplan             1:00:15  1:00:34  0:00:19      6.6
    top placement             1:00:34  1:03:34  0:03:00      9.2
    top tree                  1:03:34  1:05:28  0:01:54      8.7
    top hold repair           1:05:29  1:07:56  0:02:27      7.5
    top global route          1:07:57  1:20:57  0:13:01      6.4
    top detailed route        1:20:59  1:50:49  0:29:50     25.6
    top abstract              1:50:53  1:51:07  0:00:14      0.8
    top fill and GDS          1:51:07  1:52:09  0:01:01      3.5
    top views                 1:52:11  1:54:39  0:02:29      1.7
    top sign-off              1:54:39  2:47:05  0:52:26     25.0
    four-state, tile          1:08:35  1:08:42  0:00:07      n/a
    scan shift, tile          1:08:35  1:08:51  0:00:16      2.3
    utilization, tile         1:08:44  1:08:45  0:00:01      n/a
    power report, tile        1:08:46  1:11:09  0:02:24      3.4
    four-state, top           2:47:20  2:49:02  0:01:42     11.2
    scan shift, top           2:47:22  3:23:11  0:35:49     13.2
    power report, top         2:47:21  3:16:21  0:29:00     13.2
    flat timing               2:49:03  3:01:22  0:12:19     13.2
    BIST on the netlist       3:01:25  3:02:17  0:00:52     12.1
    views check               3:05:20  3:07:20  0:02:01     10.1
    whole run                 0:00:00  3:23:11  3:23:11     25.6

The SLVT share checks write no folder and are not timed; each took seconds.
The tile's detailed route (50 min) and the top's sign-off (52 min on four
jobs) are the longest stages, then the top's scan shift simulation (36 min)
and detailed route (30 min).

Own checks
----------

The own checks ran on the release's final netlists and sign-off outputs::

    CHECK fourstate_tile PASS 0 unknown control samples
    CHECK vt_tile PASS 5.8% SLVT of 28384 cells (limit 28%)
    CHECK util_tile PASS 51.3% (-0.7 points against 52%, tolerance 2)
    CHECK scan_tile PASS chain lengths 1429 1430 1430 1430
    CHECK power_report PASS virus 14.879 mW workload 9.416 mW
    CHECK vt_top PASS 5.6% SLVT of 273298 cells (limit 28%)
    CHECK fourstate_top PASS 0 unknown control samples
    CHECK flat_timing FAIL setup -0.062 ns hold -0.019 ns
    as expected: CHECK bist_netlist PASS march passed on all eight SRAMs, 1280 reads and 1280 writes at each SRAM's pins
    as expected: CHECK bist_netlist FAIL failing SRAMs 3, SRAM 3 first at address 0x5a bit 37 (2760.3 ns)
    CHECK views PASS setup -61.8 ps hold -19.2 ps, slacks within 0.000 of 5 ps and tree within 0.000 of 1 ps
    CHECK power_report PASS virus 179.359 mW workload 104.111 mW
    CHECK scan_top PASS chain lengths 13890 13899 13898 13899 161

Flat timing fails on the top's own misses (setup -62 ps at SS, hold -19 ps
at FF) and on hold from the strip rows into tiles 6 and 7 at FF (-15 ps,
``u_ingress.in_data[496]`` to ``g_tile[7].u_tile/u_ingress.word_data[48]``).
That path was -27 ps in ``checks-6``; the flow's 35 ps of extra hold
uncertainty at the tiles' clock pins did not cover it here, because the
strip rows came early after routing. The BIST march ran at zero delay. The
IR maps of both levels were drawn from the release's sign-off runs
(``runs/*_ir_*.png``), and the routed top's picture from its GDS.

The make run ended with status 2, because flat timing failed and the top
is not signed off; ``make -k`` ran every other target to its end.

Earlier starts
--------------

Two earlier starts of the same command were stopped. The first (commit
0afd858) stopped at once: under ``-j3`` make found no rule for the final
databases and the tile's Liberty views, which other recipes write, and the
top's synthesis started before the tile's views existed. Commit 4e987f1
gave those files rules and ordered the top's synthesis after the tile's
views. The second start (commit 4e987f1) was stopped 41 minutes in, during
the tile's detailed route, once ``top-14``'s tree had met setup at global
route, so that the release would carry it.

Not done or not checked
-----------------------

* The ECO stage is not part of ``make signoff``, and no ECO was run on the
  release's routed top.
* The hot spots of either level were not cleared (``hotspots-1`` describes
  them on ``tile-9`` and ``top-12``); the release's maps were not searched
  for them.
* ``top-15``, run after the release was cloned, takes the top to setup
  -32.9 ps with hold met; it is not the release's database.
