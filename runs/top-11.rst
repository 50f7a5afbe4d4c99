top-11: a clock branch for the stream-input registers, judged at the tree
=========================================================================

The tree of ``top-10`` (``flow/top/cts.tcl`` of commit a659f3d) clocked
every stream-input register late: the 512 registers that take the ``st_*``
ports stand in the west strip (x 0.5 to 7.4 um, the whole height of the
die), at the edge of the register tree. The tree stage's own report::

    port registers: 512, worst +98.5 ps at SS and +77.8 ps at FF from the mean (602.9, 321.2); 268 over 44.45 ps

By height, at SS, every part of the strip was late, the north end most:

==================  ==========  ============  ============
Strip, y (um)       Registers   SS            FF
==================  ==========  ============  ============
0 to 50             61          +48 to +55    +40 to +46
50 to 450           404         +21 to +70    +23 to +55
450 to 500          39          +24 to +95    +23 to +75
500 to 536          47          +94 to +99    +74 to +78
==================  ==========  ============  ============

This is the miss that sign-off's port skew reported on ``top-8`` (99.2 ps at
SS against 44.45 ps), and the ECO of ``top-9`` mended on one database only.

Change
------

``flow/top/cts.tcl`` now takes the stream-input registers off the clock
before the tree is built, as it does the SRAMs and tiles, and gives them a
branch of their own: groups of at most 32 by height, each behind a leaf
buffer at its middle, joined by halves up to a root in the strip (16 leaves,
depth 4), fed from the clock port. A chain of buffers ahead of the branch
root brings its mean level with the other registers' at SS; the first
buffer measures a stage and the chain then grows by the stages that the gap
needs.

The SRAM clock step put stream 7's clock 49 ps after its earliest ring
register in the first run with the branch: every net up that register's path
has its driver far from the SRAM. The step now also tries the four nearest
free tree nets that arrive early enough, when the path gives less than the
60 ps lead.

Result at the tree
------------------

The tree stage alone (``4_1_cts_tree.odb``, commit 3213a41), on the placed
database of ``top-10``, 4 threads, in ``build/top_strip``::

    strip branch: 512 registers, 16 leaf buffers, depth 4, x 4.763074218749996 um
    strip balance 0: registers 591.4 ps, strip 314.7 ps at SS
    strip balance 4: registers 606.7 ps, strip 608.6 ps at SS
    strip balance: 12 buffers added
    strip balanced: registers 606.6 ps, strip 608.5 ps at SS; registers 321.6 ps, strip 328.6 ps at FF
    port registers: 512, worst +3.5 ps at SS and +8.6 ps at FF from the mean (607.4, 321.9); 0 over 44.45 ps

=========================  ==================  ==================
At the tree                ``top-10``          ``top-11``
=========================  ==================  ==================
port registers over 44 ps  268 of 512          0
worst, SS                  +98.5 ps            +3.5 ps
worst, FF                  +77.8 ps            +8.6 ps
setup, SS (before repair)  -186.2 ps           -186.1 ps
hold, FF (before repair)   -164.1 ps           -163.3 ps
SRAM clock lead, stream 7  26 ps               22 ps
SRAM clock lead, stream 1  66 ps               61 ps
cells                      41,310              41,244
=========================  ==================  ==================

Global route, first branch
--------------------------

The same database through hold repair and global route with repair
(``cts_repair.tcl``, ``route.tcl``, 4 threads)::

    GLOBAL ROUTE
    worst slack max -241.9
    tns max -82216.3
    worst slack min -20.6
    REPAIRED AT GLOBAL ROUTE
    worst slack max 0.1
    tns max 0.0
    worst slack min -33.7
    cells 50196, SLVT 5.0%
    port registers: 512, worst -16.8 ps at SS and -3.9 ps at FF from the mean (628.0, 334.0); 0 over 44.45 ps

Setup met after repair (``top-10``: -26.0 ps), with no overflow (582,327
um of wire). Hold got worse, and its worst path shows why::

    Startpoint: st_valid[63] (input port clocked by clk)
    Endpoint: u_ingress.in_valid[63]$_SDFF_PN0_
    ...
     335.6  335.6   clock network delay (propagated)
     ...
     476.9  476.9   clock network delay (propagated)
    ...
            -33.7   slack (VIOLATED)

``in_valid`` is reached from its port through an AND gate, not through
buffers alone, so it was not among the branch's 512 registers: it stayed on
the main tree, whose few sinks left in the strip now hang on long branches,
143 ps after the mean at FF. Sign-off counts 620 registers on port paths.
``stream_port_registers`` (``flow/top/setup.tcl``) now walks through any
combinational cell (up to eight) and finds 616 on the placed database.

Second branch, all registers on port paths
------------------------------------------

The tree stage again on the placed database of ``top-10`` (commit c721303),
then hold repair and global route, six threads, in ``build/top_strip2``::

    stream-input registers off the tree: 616
    strip branch: 616 registers, 32 leaf buffers, depth 5, x 4.987022727272726 um
    strip balanced: registers 600.5 ps, strip 605.4 ps at SS; registers 322.0 ps, strip 326.8 ps at FF
    stream 0 SRAM clock on clk_regs, 62 ps ahead of its ring registers
    stream 1 SRAM clock on delaynet_37_clk, 61 ps ahead of its ring registers
    stream 6 SRAM clock on clknet_1_1_1_clk, 47 ps ahead of its ring registers
    stream 7 SRAM clock on clk_gates_delay_0_net, 41 ps ahead of its ring registers
    port registers: 616, worst +5.0 ps at SS and +5.2 ps at FF from the mean (602.8, 323.1); 0 over 44.45 ps

After the tree's hold repair::

    [INFO RSZ-0046] Found 8731 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9608 hold buffers.
    AFTER THE TREE
    worst slack max -232.3
    tns max -79711.1
    worst slack min 8.2
    cells 50837, SLVT 4.6%
    port registers: 616, worst +4.9 ps at SS and +5.1 ps at FF from the mean (602.9, 323.1); 0 over 44.45 ps

Hold repair now ends within its margin, where ``top-10``'s stopped 25.9 ps
short, but it took 9,608 delay cells against 1,532.

Abstract, fill and GDS: a smoke test of the scripts
---------------------------------------------------

With no routed top, the chain after detailed routing was run once on a DEF
written from ``top-10``'s global-route database, to see that the scripts
run on the final tile views: ``flow/top/abstract.tcl``
(``TOP_ABSTRACT_FROM=5_route``), ``flow/top/final.tcl`` and
``flow/top/gds.py`` with the tile's GDS, in ``build/top_smoke``. Each ended
without error; the final stage renamed the four ``scan_out`` link nets and
KLayout wrote the merged GDS. The database has no wires, so nothing of it is
a result.

Second branch at global route
-----------------------------

::

    GLOBAL ROUTE
    worst slack max -257.8
    tns max -131758.8
    worst slack min -28.3
    REPAIRED AT GLOBAL ROUTE
    worst slack max -76.7
    tns max -4595.1
    worst slack min -1.5
    cells 51557, SLVT 5.3%
    port registers: 616, worst -12.2 ps at SS and -4.8 ps at FF from the mean (626.2, 337.6); 0 over 44.45 ps

No overflow (587,894 um of wire). The worst setup path after repair is
skew in the main tree, not the branch::

    Startpoint: g_stream[7].u_config.select[6]$_DFF_P_
    Endpoint: g_stream[2].u_capture.count[1]$_SDFF_PP0_
     618.5  618.5   clock network delay (propagated)
     519.7 1408.7   clock network delay (propagated)
            -76.7   slack (VIOLATED)

stream 2's capture registers clock about 80 ps before the mean, 99 ps
before the launching register; the clock gate enables of stream 2
(``u_drop_gate``, ``u_miss_gate``) follow at -70.9 and -66.8 ps.

==========================  ============  ============  ============
At global route, repaired   ``top-10``    first branch  all 616
==========================  ============  ============  ============
setup, SS                   -26.0 ps      +0.1 ps       -76.7 ps
TNS                         -709 ps       0             -4,595 ps
hold, FF                    -21.1 ps      -33.7 ps      -1.5 ps
port registers over 44 ps   268           0 (of 512)    0 (of 616)
cells                       50,423        50,196        51,557
overflow                    0             0             0
==========================  ============  ============  ============

The branch closes port skew and, with every register on port paths on it,
hold; the main tree that is left has a region 80 to 100 ps early that the
setup repair can't recover. That is the next thing to read, on this
database, before any detailed route: the tree's arrivals by region, and
whether the tree builder's balance (and the gated branches' delay) holds
once the strip's sinks are gone. Nothing of this run was routed.
