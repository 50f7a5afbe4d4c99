top-14: gates trees by position, common delay ahead of each root
=================================================================

``top-12``'s setup misses at sign-off (-45.9 ps, 280 endpoints) were read
path by path on its sign-off parasitics. Almost every one had its capture
clock 100 to 130 ps ahead of its launch clock:

* the late side were registers behind long delay chains after a split: the
  shared logic's free half had 9 BUFx4 of its own and its gates half 11, so
  a path between them paid OCV on about 500 ps of chain that only one side
  had (``u_drain.drain_select`` to ``u_drain.column_a``, -30.9 ps);
* the early side were clock gates that the tree builder reached early. It
  takes clock gates for macros, and in stream 1's gates half it hung 16
  gates on one leaf buffer 40 um away, 94 ps from its input, while other
  gates of that half came 40 to 80 ps earlier. A half balanced on its mean
  kept both ends (stream 1's slot registers at 541 ps against 657 ps).

Per group, on the routed top (``top-12``, sign-off SPEF, late arrival at SS)::

    clk_shared_gates       n= 1383 mean  598.9 min  586.1 max  611.7
    clk_stream_1_gates     n=  712 mean  599.0 min  541.0 max  656.8
    clk_stream_4_gates     n=  712 mean  627.7 min  602.9 max  678.9
    clk_stream_5_free      n=  232 mean  642.5 min  629.0 max  651.6

Changes
-------

The tree stage (``flow/top/cts.tcl``, commit c38c68c) now:

* builds each gates half by position: its gates are bisected into parts of
  at most four, each driven by a BUFx12 at its middle, up to the half's
  root; the tree builder builds the free halves and strip rows only;
* puts the delay that all groups under one root need ahead of that root
  (each stream's cluster root, the shared root and the west spine), so that
  their registers share it; the groups get only the rest;
* places a gates half by the 80th percentile of its gates' register means,
  and gives each gate whose registers still come more than 10 ps early a
  chain of its own ahead of its clock pin (one buffer per early gate in a
  first round, which measures the stage, then whole stages);
* takes the target from the tiles, the strip rows and the free halves,
  since chains can only delay;
* puts a buffer halfway along the wire to clock sinks more than 80 um from
  their leaf driver (the clock slew misses of ``top-12``).

Hold repair in the tree and global route stages counts 35 ps more hold
uncertainty at the tiles' clock pins (commit 8ada880), because flat timing
found the tile interface 27 ps worse at FF than the top's sign-off on the
tile's view (``checks-6``).

It ran on ``top-12``'s placed database (``top-10``'s placement), six
threads for the tree and global route, in a build folder of its own. A first version
with the tree builder's gates trees and the gate chains
spread the gates' register means over 587 to 669 ps at the tree; it was
stopped at global route.

At the tree
-----------

::

    far clock sinks: 1 buffers
    common delay: 8 buffers ahead of clk_shared
    common delay: 9 buffers ahead of clk_west
    common delay: 1 to 3 buffers ahead of each clk_stream_N
    balance: 64 delay buffers
    gate balance: stage 24.9 ps
    gate balance: 94 delay buffers ahead of 94 gates
    gates: register means from 595.3 to 644.6 ps at SS

The groups' means lie at 598.7 to 629.0 ps at SS and 325.9 to 357.0 ps at
FF, the tiles' registers at 600.1 to 608.8 ps and 353.8 to 357.0 ps.

Global route
------------

::

    REPAIRED AT GLOBAL ROUTE
    worst slack max 0.0
    tns max 0.0
    worst slack min 9.6
    cells 46512, SLVT 5.1%
    port registers: 616, worst -16.1 ps at SS and -20.9 ps at FF from the mean (632.9, 353.6); 0 over 44.45 ps
    hold cells: 1672 functional, 3689 scan shift, 167 port

No overflow on any layer (570,727 um of wire, M5 the fullest at 22%). The
tree took 2 min, hold repair 3 min and global route with repair 14 min.

=============================  ============  ============
At global route, repaired      ``top-12``    ``top-14``
=============================  ============  ============
setup, SS                      -16.2 ps      0.0 ps
TNS                            -186 ps       0
hold, FF                       +5.8 ps       +9.6 ps
port registers over 44.45 ps   0 of 616      0 of 616
hold cells (func/scan/port)    1,356/5,669/0 1,672/3,689/167
cells                          47,901        46,512
overflow                       0             0
=============================  ============  ============

The functional hold cells include those of the tiles' 35 ps margin, about
600 at the tree stage.

Detailed route and sign-off
---------------------------

Detailed routing (``flow/top/detail_route.tcl``) ran on seven threads beside
the tile's route of another run: 39 min 46 s, 23.7 GB, no violation left::

    [INFO DRT-0199]   Number of violations = 15585.
    [INFO DRT-0199]   Number of violations = 2228.
    [INFO DRT-0199]   Number of violations = 1570.
    [INFO DRT-0199]   Number of violations = 51.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The abstract, fill and GDS stages took 74 s. The whole sign-off run
(``signoff run signoff/trg_top.toml -D top=...``, four jobs, 51 min)::

    fail setup/func/SS: -0.062537 ns (at least 0), g_stream[1].u_config.op[0]$_DFF_P_/QN to _60842_/D; 473 of 22268 endpoints miss, by 8.213 ns in all
    fail hold/func/FF: -0.018621 ns (at least 0), u_bist.bist_status[11]$_SDFFE_PP0P_/QN to g_stream[1].u_config.select[6]$_DFF_P_/SI; 17 of 22261 endpoints miss, by 0.1101 ns in all
    fail slew/func/TT: 60.356 ps (at most 60), g_stream[1].u_config.g_slot[1].stored[18]$_DFF_P_/CLK; 2 of 9995 pins over
    SIGNOFF OPEN trg_top (not signed off): 29 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt

The clock came out as planned. On the sign-off parasitics the groups' means
lie at 600 to 642 ps at SS (late arrival), and the spread inside the gates
halves is down from ``top-12``'s (stream 1's gates 626 to 684 ps against 541
to 657 ps). Setup got worse all the same, because the paths that now bind
are data paths that global route misjudged. The worst path runs from stream
1's command register through the BIST interlock to a shared register, and
its data takes 726 ps over three placement buffers of one broadcast net at
y = 274, 409 and 338 um on the way from y = 165 to 259 um::

    g_stream[1].u_config.op[0]$_DFF_P_/QN      737.9 (190,165)
    place5611/Y                                1051.6 (176,274)
    place5610/Y                                1131.9 (177,409)
    place5608/Y                                1191.8 (170,338)
    _60842_/D                                  1464.0 (170,259)

Of the 300 worst endpoints, 254 start in stream 1's configuration unit, as
138 of 280 started in stream 5's in ``top-12``. Which stream's unit leads
depends on where placement puts the interlock's broadcast buffers. Repair at global route read
these paths as met.

=============================  ==============  ==============
Sign-off, top                  ``top-12``      ``top-14``
=============================  ==============  ==============
setup, SS                      -45.9 ps, 280   -62.5 ps, 473
setup TNS                      -3,956 ps       -8,213 ps
hold, FF                       -14.8 ps, 16    -18.6 ps, 17
clock slew at TT               3 pins, 82 ps   2 pins, 60.4 ps
DRC, LVS, IR, port skew        pass            pass
checks passed                  27 of 30        29 of 31
=============================  ==============  ==============

So the gap between global route and sign-off, 62.5 ps of setup and 28 ps of
hold, is what the next run has to provide for: margins at the repair after
global route, and clock gates of at most 20 registers for the two slew
pins (``top-15``).
