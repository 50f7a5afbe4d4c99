top-5: the top's tree balanced against the tiles' insertion
============================================================

Placement and the clock tree of the top were run again on views of the routed
tile (``tile-4``), whose own tree inserts 146.6 to 228.0 ps at SS (85.4 to
120.3 ps at FF).

Placement
---------

With ideal clocks, the tiles' views carry their insertion while the top's
registers have none, so the first placement repaired a miss of 225 ps on
every path out of a tile that the tree would remove. The top's registers,
clock gates and SRAM clock pins now get the tile's insertion, 185.5 ps (the
middle of its minimum and maximum clock tree paths), as ideal latency before
the tree::

    ideal latency of 185.5 ps on 9981 top clock pins
    GLOBAL PLACEMENT     worst slack max -25.3   tns max -557.8
    AFTER REPAIR_TIMING  worst slack max 1.7     tns max 0.0
    placed               worst slack max -5.0    tns max -48.7

Tree
----

The tiles and SRAMs come off the clock before the tree is built. The tiles
get an H-tree of 16 buffers from the port (port, root, halves, quarters, one
buffer beside each tile pin), and one buffer ahead of the top's tree brings
the two sides level::

    balance 0: top registers 527.2 ps, tile registers 558.7 ps (pin + 185.5)
    balance 1: top registers 525.5 ps, tile registers 516.4 ps (pin + 185.5)
    balanced at FF: top registers 279.8 ps, tile registers 296.0 ps (pin + 102.6)

The first attempts hung each SRAM clock pin directly on the tree net that
was 60 ps ahead of its ring registers. The wire to the SRAM then loaded whole
branches, and registers under them arrived up to 240 ps late at FF (hold
-225 ps on the stream inputs). Each SRAM now has a buffer of its own beside
the chosen net's driver. Streams 6 and 7 found no net far enough ahead (their
best leads were -8 and -53 ps), so their SRAM inputs are left to hold repair.

Two more findings:

* The clock gates sit on a tree of their own. On average the gated registers
  are level with the free ones (521.5 against 525.4 ps at SS), but the
  registers spread from 475 to 625 ps, and a gate can sit 200 ps ahead of
  the register that launches its enable. The gating checks of the capture
  write gates, the miss, drop, configuration and cross-trigger gates miss by
  up to 216 ps after the tree. Setup repair cannot recover that, so the tree
  stage repairs hold only.
* The response slots' gates missed by 230 ps in a trial on the same views;
  their enables now take any command rather than the result of the command
  check (commit "Top: response slots and drop counter gated on any command").

==================  =============  ============
After the tree      setup (SS)     hold (FF)
==================  =============  ============
first attempt       -323.0 ps      -264.1 ps
SRAM buffers        -216.2 ps      -160.4 ps
==================  =============  ============

Hold repair
-----------

Hold repair on the tree database first stopped at its buffer limit::

    [INFO RSZ-0046] Found 7801 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11011 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Grouped by start and end, the misses at the tree were the 616 stream inputs
(st_* into ``u_ingress``, -115 to -127 ps, their registers clocked about
100 ps after the mean arrival that the port budgets count from) and the ring
inputs of the SRAMs of streams 6 and 7 (up to -160 ps). The repair now runs
as a stage of its own (``flow/top/cts_repair.tcl``) with the kit's hold
buffers allowed and a limit of 40%::

    [INFO RSZ-0046] Found 7776 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 8905 hold buffers.
    AFTER THE TREE
    worst slack max -216.2
    tns max -67486.0
    worst slack min -8.9
    cells 49698, SLVT 4.7%

The 8,905 buffers are a fifth of the top's cells. A tree that clocks the
stream input registers at the mean arrival would remove most of them; it was
not built in this pass.
