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

The tree stage alone (``4_1_cts_tree.odb``), on the placed database of
``top-10``, 4 threads, in ``build/top_strip``::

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

The run stopped at the tree: this layout was not taken to hold repair,
global route or beyond in this session, so its timing after repair is not
known. ``top-10`` was routed on the earlier tree.
