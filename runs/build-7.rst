build-7: the ECO's estimate with buffers ahead of loads
=========================================================

Commit 214b120 mends the estimate that the top's ECO times its edits on
(``flow/top/eco.tcl``, ``flow/common/spef_patch.py``). A delay buffer put
ahead of a load (a port-register clock, a capture clock, a hold endpoint)
left the net that had fed the load with its extracted wire still naming the
load's pin, so the timer gave the buffer's input no wire at all. Build-5's
first round is the case read: the chain of four delay buffers ahead of
``clkbuf_leaf_20_clk_stream_7_free_net`` stands where that leaf's input was,
about 100 um of wire from its driver ``clkbuf_1_0_0_clk_stream_7_free_net``.
Timed at FF on the files that build-5 wrote::

    arrival at the chain's first input    wire delay   at the leaf's output
    routed, before the ECO (5_route)      46.0 ps      420.4 ps (no chain)
    round 1 estimate (5_2_eco_edits)       0.0 ps      423.3 ps
    round 1 routed (5_2_eco)              41.4 ps      478.4 ps

so the capture clock of ``g_stream[7].u_capture.trig_addr[6]`` and its
neighbours came 55 ps later than the estimate, and hold at FF read
+15.3 ps estimated and -40.3 ps once routed. The estimated SPEF of that
round's log holds 1,001 timer warnings of a pin not on its net (STA-1651).
The buffer's input now stands in for the load's pin in
the kept wire (``insert_buffer_ahead``), and ``spef_patch.py --rename``
takes several pins a net. Commit 639f2ed makes three ECO rounds the
default, as build-5 signed off on its third.

How it was built
----------------

``make -k -j4 signoff SIGNOFF_JOBS=8`` at commit 214b120 in a fresh clone
under ``/var/cache``, with ``build`` a link to a copy of build-5's build
folder (times UTC, 2026-12-25). The stages before the top's ECO are
therefore build-5's, which commit 214b120 does not change: their inputs'
content is the same, so the make's stamps redid none of them, and its first
commands were the tile's sign-off and the ECO's clock pass (08:44). That
those stages are what an empty build folder gives is shown by the runs
that built them from one: build-4's and build-5's routed top DEF are equal
byte for byte, and build-6 (commit 639f2ed, started from an empty folder at
08:04 and stopped at 08:38 to free the machine for this build) wrote the
tile's netlist and the top's netlist, floorplan, placement and tree equal
byte for byte to build-5's. This is not one make of one commit from an
empty build folder.

Verdicts
--------

::

    SIGNOFF PASS trg_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trg_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

ECO rounds
----------

The flow's own estimates (setup at SS, hold at FF, ps), against build-5:

=====================================  ==========  ==========  =============
Stage                                  setup       hold        build-5
=====================================  ==========  ==========  =============
detailed route, extracted              -69.3       +2.5        -69.3 / +2.5
round 1, after the edits (estimate)    -7.7        +15.0       -7.1 / +15.3
round 1, routed and extracted          +3.1        +2.4        +7.6 / -40.3
round 2, after the edits (estimate)    +6.6        +15.1       +1.9 / +15.2
round 2, routed and extracted          +2.4        +13.7       +0.4 / +13.6
round 3, after the edits (estimate)    +15.5       +9.8        +15.0 / +9.6
=====================================  ==========  ==========  =============

Round 1's reroute now moves hold by 12.6 ps from its estimate, against
55.6 ps in build-5, and setup by 10.8 ps (14.7 in build-5). No round's log
holds an STA-1651 warning (build-5: 1,001 in rounds 1 and 2, 52 in
round 3).

* Round 1 (clock pass and edits 08:44:06 to 09:04:29, whole top routed
  again to 09:39:22, 0 violations): the slew step strengthened four drivers
  and put five buffers in; 2,583 cells to SLVT, 11 resized; the
  earlier-leaf step moved stream 3's ``u_config.bist_request`` to
  ``clknet_leaf_4_clk_shared_free_net`` (21.0 ps earlier at SS); 117 delay
  buffers ahead of capture clocks (build-5: 121); the far-load step's
  BUFx12f ahead of five far loads of ``net6462`` (stream 6's write-data gate
  enable -21.6 to -7.7 ps); 121 hold cells; 435 nets routed again.
* Round 2 (edits to 09:44:24): 40 delay buffers ahead of port-register
  clocks, 185 cells to SLVT, 13 resized, 2 delay buffers ahead of capture
  clocks, 119 hold cells, 307 nets. Its route among the kept wires stopped
  on DRT-1231 at ``u_readout.g_slot[2].stored[38]`` SE (09:44 to 09:50),
  the try with ``net1186`` freed at ``u_drain.remaining[4]`` SI (to
  10:10), and the whole top was then routed again, to 10:47:25, 0
  violations.
* Round 3 (edits 10:47:29 to 10:51:15): 70 cells to SLVT, 5 resized, 6 hold
  cells (one endpoint held back by its setup slack), 20 nets. Its route
  stopped on DRT-1231 at ``g_stream[5].u_config.miss_count[8]`` SE (10:51
  to 11:12), the pin that stopped build-5's second round; the try with
  ``net1209`` freed at ``u_readout.g_slot[1].stored[12]`` SE (to 11:34), the
  pin of build-5's second and third rounds; the whole top was then routed
  again, to 12:10:57, 0 violations.

The two later rounds thus lost 1 h 9 min to tries that stopped on DRT-1231
(6 and 20 min in round 2, 21 and 22 min in round 3), and their whole
reroutes took 37 min each against about 20 for a route among the kept
wires. ``u_readout.g_slot[2].stored[38]`` SE and ``u_drain.remaining[4]``
SI had their nets' kept wires too (``net1186``, driven by the scan-enable
buffer ``load_slew1186``, 14 pins; ``net11193`` from the hold cell
``hold11194``, 2 pins).

Tile
----

The tile's netlist and flow are those of release 1.4, and its sign-off
(08:43:18 to 08:49:32) gives release 1.4's figures: setup +50.7 ps at SS,
hold +5.9 ps at FF, port skew 13.8 ps, IR 0.219% on VDD (1.53 mV) and
0.179% on VSS (1.25 mV). Its own checks from the make::

    CHECK vt_tile PASS 5.8% SLVT of 28439 cells (limit 28%)
    CHECK util_tile PASS 51.3% (-0.7 points against 52%, tolerance 2)
    CHECK fourstate_tile PASS 0 unknown control samples
    CHECK scan_tile PASS chain lengths 1429 1430 1430 1430
    CHECK power_report PASS virus 14.841 mW workload 9.386 mW

Top sign-off
------------

From 12:14 to 12:53:24, on round 3's database (``runs/signoff.csv`` holds
its rows):

* setup at SS (func) +17.4 ps, ``g_stream[1].u_config.bist_request`` to
  ``g_stream[6].u_config.g_slot[1].stored[10]``; at TT +169.2 ps, at FF
  +226.2 ps;
* hold at FF +10.2 ps in both modes, ``u_drain.drain_done[3]`` to
  ``g_stream[3].u_capture.trig_addr[7]``; at SS +25.3 ps (``st_data[424]``
  to ``u_ingress.in_data[424]``), at TT +19.2 ps;
* data slew: 0 pins over, worst ``_43081_/A`` 306.3 ps at SS against
  320 ps; capacitance worst 12.9 fF against 23.0; clock slew at TT 57.6 ps
  against 60 ps (``g_stream[1].u_capture.ram_we``);
* port skew 38.6 ps at SS, 37.8 ps at TT, 37.7 ps at FF (at most 44.45);
* IR 0.611% on VDD (4.28 mV) and 0.669% on VSS (4.68 mV), at most 1.9%;
* DRC (258 rules) and LVS clean, 0 routing violations; bench, coverage
  (98.6% lines, 96.3% branches), mutants, gate simulation and faults pass;
* 53,708 cells (37,342 at synthesis, macros not counted), 76%
  utilization, 497,005 um of wire, power 185.0 mW at the sign-off's corner.

Against build-5's sign-off: setup +0.9 ps, hold at FF +0.7 ps, the worst
data slew 21.5 ps higher and the clock slew 3.3 ps higher, both within
their limits.

Own checks of the top
---------------------

All ran in the make, on round 3's final netlist and this sign-off's
outputs, 12:53:24 to 13:29:30; the make then printed both verdicts and
ended with exit status 0 (4 h 46 min after its start)::

    CHECK vt_top PASS 6.6% SLVT of 281220 cells (limit 28%)
    CHECK fourstate_top PASS 0 unknown control samples
    as expected: CHECK bist_netlist PASS march passed on all eight SRAMs, 1280 reads and 1280 writes at each SRAM's pins
    as expected: CHECK bist_netlist FAIL failing SRAMs 3, SRAM 3 first at address 0x5a bit 37 (2760.3 ns)
    CHECK views PASS setup 17.4 ps hold 10.2 ps, slacks within 0.000 of 5 ps and tree within 0.000 of 1 ps
    IR map runs/top_ir_vdd.png: worst 4.28 mV (0.611% of 0.7 V) at 86.18, 309.70 um, limit 1.9%, 554 x 862 pixels
    IR map runs/top_ir_vss.png: worst 4.68 mV (0.669% of 0.7 V) at 86.18, 378.51 um, limit 1.9%, 554 x 862 pixels
    CHECK flat_timing PASS setup 0.017 ns hold 0.006 ns
    CHECK power_report PASS virus 180.076 mW workload 104.803 mW
    CHECK scan_top PASS chain lengths 13894 13903 13902 13903 161

The layout picture ``runs/top_route.png`` was drawn from this run's GDS by
``make layout-image-top`` at 12:15, beside the sign-off.

Stage times
-----------

=====================================  ==========  ==========  ==========
Stage                                  start       end         wall
=====================================  ==========  ==========  ==========
make started                           08:43:18
tile sign-off                          08:43:18    08:49:32    6 min
top ECO round 1                        08:43:18    09:39:22    56 min
top ECO round 2                        09:39:26    10:47:25    1 h 8 min
top ECO round 3                        10:47:25    12:10:57    1 h 24 min
top abstract, final and views          12:10:57    12:13:40    3 min
top sign-off                           12:14       12:53:24    39 min
top own checks                         12:53:24    13:29:30    36 min
make ended (exit status 0)                         13:29:30    4 h 46 min
=====================================  ==========  ==========  ==========

With build-5's 2 h 12 min for the stages before the ECO (from an empty
folder, ``runs/build-5.rst``), a make of every level from an empty folder
at this commit would take about 7 h on this machine.
