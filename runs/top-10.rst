top-10: the top built afresh on a new machine
=============================================

The machine that held ``top-9`` and every build result was replaced, so
both levels were built again from the repository. The tile rebuilt as
``tile-8`` had (same cells and slack at every stage up to global route:
26,080 cells at synthesis; +9.0 and +2.5 ps at the tree; -55.6 and -14.9
ps at global route, +15.9 and +10.0 ps repaired). The database of ``top-9``
can't be made again (its ECO names nets of ``top-7``, which was laid out on
an older tile abstract), so the top was built afresh with the ECO's fixes
moved into its own stages (commit a659f3d):

* a fanout limit of 36 in the flow's sessions (not in the SDC), so that
  ``repair_design`` buffers the large select nets at placement
  (``flow/top/place.tcl``, ``flow/top/route.tcl``), where the ECO split each
  net of over 80 loads into groups of at most 36;
* a slew margin of 20% in the repair at global route, as in the tile;
* the routed DEF read on the tile's final abstract (``flow/top/abstract.tcl``,
  ``TOP_ABSTRACT_FROM``), so that the top can be laid out on the early views
  of the tile;
* the tree head against the tile's corrected views: this comes from the
  tree stage's own balance, now that the views carry the tile's extracted
  clock tree.

To start the top while the tile was routed in detail, the top's layout
stages ran on views of the tile's global-route database
(``make tile-early-views``: its clock tree estimated at M5's resistance, as
the tile's own tree stage does), given on make's command line
(``TILE_LEF``, ``TILE_LIB_SLOW``, ``TILE_LIB_FAST``). The abstract written
from the global-route database is the same file, byte for byte, as the one
written from the final database. The insertion that the top's tree stage
reads from the views (``tile_insertion`` in ``flow/top/setup.tcl``: the
middle of the mean minimum and mean maximum clock tree paths):

===========  ============  ============
Corner       early views   final views
===========  ============  ============
SS           250.1 ps      244.4 ps
FF           148.6 ps      144.7 ps
===========  ============  ============

So the top's tree was balanced against tile registers about 6 ps later at SS
and 4 ps later at FF than the final views give.

Stages
------

Six threads for placement, tree and global route; twelve for detailed
routing. Slack from the flow's estimates (SS setup, FF hold)::

    stage                       setup (ps)   TNS (ps)    hold (ps)   cells
    global placement            -17.7        -216        (ideal)     37,862
    placed, repaired            -2.2         -2          (ideal)     39,130
    tree                        -186.2       -32,068     -164.1      41,310
    after the tree (hold)       -186.1       -31,375     -25.9       49,893
    global route                -198.4       -58,068     -21.1       49,893
    repaired at global route    -26.0        -709        -21.1       50,423

The fanout limit found 314 nets over 36 loads at placement and buffered
them (507 buffers in 325 nets). Global route had no overflow (582,170 um of
wire, 14.6% of the resources). Hold repair after the tree put in 1,532
delay cells and stopped 25.9 ps short (RSZ-0064); the repair at global route
inserted 428 more and left -21.1 ps.

The tree stage balanced the top's registers against the tiles' at SS (602.0
and 595.7 ps); at FF the tiles' registers come 27 ps after the top's (320.8
and 348.1 ps). Its SRAM clock step gave leads of 26 to 107 ps (stream 7 the
least, under the 60 ps sought). The stream-input registers clock late at
both corners::

    port registers: 512, worst +102.7 ps at SS and +81.6 ps at FF from the mean (622.7, 333.2); 268 over 44.45 ps

which ``top-11`` takes on at the tree.

Detailed route, killed
----------------------

``make build/top/5_route.odb`` (twelve threads) started from this database
with no overflow and setup 26 ps short. Its first two iterations::

    [INFO DRT-0199]   Number of violations = 17100.
    [INFO DRT-0199]   Number of violations = 2816.
    [INFO DRT-0267] cpu time = 03:09:19, elapsed time = 00:21:44, memory = 21138.26 (MB), peak = 23078.29 (MB)

At the start of the third it held 27 GB, with the tile's detailed route
(eight threads) and a CI run beside it, and the kernel killed it for lack of
memory::

    Out of memory: Killed process 17213 (openroad.bin) total-vm:27613164kB, anon-rss:27047540kB, ...

(``top-7`` had 17,493 and 2,582 violations after the same iterations.)
There was too little time left for another route of about 2.5 hours,
so this top stops at global route. The top's detailed route needs the
machine's memory to itself: no CI run or second route beside it.
