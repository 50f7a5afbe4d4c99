Ariege-TRG integration notes
============================

Blocks
------

The block handed to chip integration is ``trg_top``. It contains eight
instances of the hardened tile ``trg_tile``, all from one layout, and eight
``fakeram_256x128`` SRAMs (16.72 x 84 um) from the ASAP7 platform. The tiles
stand in one column on the west side, the SRAMs in two columns east of them,
the stream pins on the west edge and the readout pins on the east edge. Ports
and registers are given in the interface specification.

.. list-table::
   :header-rows: 1

   * - Block
     - Outline
     - Area
   * - ``trg_top``
     - 225.1 x 550.8 um
     - 123,970 um2
   * - ``trg_tile``
     - 152.5 x 61.0 um
     - 9,305 um2

Both outlines are frozen. The tile is signed off (runs ``tile-8`` and
``tile-9``). The state of the top's sign-off is given in the README.

Pins
----

Every signal pin of both levels is a 0.24 x 0.024 um rectangle on M4 at the
die edge, placed on an M4 track (0.048 um). Neither level has pins on its
north or south edge.

.. list-table:: Top pins, south to north
   :header-rows: 1

   * - Edge
     - Pins
     - Position
     - Pitch
   * - west
     - ``st_*`` of stream ``s`` (77): ``st_data[64s+63:64s]``,
       ``st_valid[8s+7:8s]``, then ``st_sof``, ``st_eof``, ``st_abort``,
       ``st_fcs_err``, ``st_cfg`` bit ``s``
     - each level with the tile pin that its input register feeds
     - 0.768 or 0.816 um within a tile row, 10.1 um between rows
   * - west
     - ``clk``, ``rst_n``
     - 274.9 and 275.9 um, in the channel between tiles 3 and 4
     -
   * - east
     - ``scan_en``, ``test_mode``, ``scan_in[4:0]``, ``scan_out[4:0]`` (12)
     - 261.9 to 273.5 um
     - about 1.06 um
   * - east
     - ``ro_rst_n``, ``ro_clk``
     - 274.9 and 275.9 um
     -
   * - east
     - ``ro_tvalid``, ``ro_tready``, ``ro_tlast``, ``ro_tid[2:0]``,
       ``ro_tuser[1:0]``, ``ro_tdata[127:0]`` (136)
     - 277.3 to 342.6 um
     - 0.48 or 0.528 um

The west edge holds 618 pins and the east edge 150. Tile ``s`` stands at
y = 2.16 + 69.12 ``s`` um, so the ``st_*`` pins of stream ``s`` run from
y = 3.18 + 69.12 ``s`` um to 58.99 um above that.

.. list-table:: Tile pins, south to north
   :header-rows: 1

   * - Edge
     - Pins
     - Position
     - Pitch
   * - west
     - ``in_data[63:0]``, ``in_valid[7:0]``, ``in_sof``, ``in_eof``,
       ``in_abort``, ``in_fcs_err``, ``in_cfg`` (77)
     - 1.02 to 60.01 um
     - 0.768 or 0.816 um
   * - east
     - ``eg_data[31:0]``, then ``eg_trig[3:0]``, ``eg_arm[3:0]``,
       ``xt_out[3:0]``, ``scan_out[3:0]``, ``clk``, ``rst_n``, ``scan_en``,
       ``scan_in[3:0]``, ``xt_in[3:0]``, then ``eg_data[63:32]``,
       ``eg_valid[7:0]``, ``eg_sof``, ``eg_eof``, ``eg_abort``,
       ``eg_fcs_err``, ``eg_cfg`` (104)
     - 1.02 to 60.01 um, ``clk`` at 28.5 um
     - 0.528 or 0.576 um

Supply pins are given under Power.

Floorplan
---------

The macros of the top are placed by the floorplan stage from the data flow
and are fixed.

.. list-table:: Macros in the top, all in R0
   :header-rows: 1

   * - Macros
     - x (um)
     - y (um)
   * - tile ``s``
     - 9.936
     - 2.16 + 69.12 ``s``
   * - SRAMs of streams 0, 2, 4, 6 (column A)
     - 172.368
     - 23.76, 162.00, 300.24, 438.48
   * - SRAMs of streams 1, 3, 5, 7 (column B)
     - 198.72
     - 23.76, 162.00, 300.24, 438.48

Each SRAM is centred beside its pair of tiles with its pins facing west.
Macros sit on a grid of 0.432 um in x and 2.16 um in y. The strips and
channels that hold the top's logic are 9.94 um (west strip), 8.1 um
(between tiles), 9.94 um (channel A), 9.63 um (channel B) and 9.63 um (east
strip) wide.

Keep-outs:

* Standard-cell rows stop 1.08 um from every tile and SRAM, so no top cell
  stands closer. The power grid keeps the same 1.08 um halo around each
  macro.
* The core of each level is inset 0.432 um in x and 0.54 um in y from the
  die edge, so that the outer rails keep their vias.
* Neither level has placement blockages or partial blockages.

.. list-table:: Layers
   :header-rows: 1

   * - Level
     - Signal routing
     - Clock routing
     - Power
     - Obstruction in its LEF
   * - tile
     - M1 to M6 (router M2 to M6)
     - M4 to M6
     - M1 and M2 rails, M5 and M6 straps
     - M1 to M6 over the whole tile
   * - top
     - M2 to M7
     - M4 to M7
     - M1 and M2 rails, M5 to M7 straps, M8 mesh, M9 bump straps
     - every layer it uses, over the whole die
   * - SRAM
     -
     -
     - M4 stripes
     - M1 to M4

The top routes over the tiles on M7 only and over the SRAMs on M5 to M7. The
abstracts are written with every occupied layer covered, so the chip routes
nothing across ``trg_top``.

Power
-----

The block has one supply, VDD and VSS. Its supply pins are the M9 straps,
1.6 um wide and running the full height of the die. Under each bump column
lie four straps of its net, 13.6 um across, so that a 16 um pad lands on all
four. VDD has 18 straps and VSS 16, because two VDD straps east of the last
VDD column carry no bump (a pad there would cross the die edge).

.. list-table:: Bumps
   :header-rows: 1

   * - Net
     - Column centres x (um)
     - Row centres y (um)
     - Bumps
   * - VDD
     - 23.7, 73.7, 123.7, 173.7
     - 12.9 to 512.9, every 50
     - 44
   * - VSS
     - 48.7, 98.7, 148.7, 198.7
     - 37.9 to 537.9, every 50
     - 44

Each net's bumps lie on a 50 um grid, and the VSS grid is offset from the
VDD grid by 25 um in x and y. The rows are centred on the die. The columns
are set from the tile column, with a VDD and a VSS column 12.5 um either
side of its middle (x = 86.2 um), because the analysis feeds each tile at
the middle of its power pins. Every pad lies wholly inside the die.
Sign-off feeds each bump at the crossings of its M9 straps with M8 straps
of the same net inside the pad (16 points for a VDD bump, 12 for a VSS bump,
listed in ``signoff/trg_top.toml``). The floorplan stage stops when that
list differs from the grid it has built.

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of each net
     - Direction
   * - M1, M2
     - 0.018 um
     - 0.54 um (rails)
     - horizontal
   * - M5
     - 0.12 um
     - 2.16 um
     - vertical
   * - M6
     - 0.288 um
     - 4.32 um
     - horizontal
   * - M7
     - 0.544 um
     - 5.4 um; 2.7 um over the tiles
     - vertical
   * - M8
     - 1.6 um
     - 5.0 um
     - horizontal
   * - M9
     - 1.6 um
     - four straps under each bump column
     - vertical

The tile's supply pins are its M6 straps, 12 of VDD and 12 of VSS, 0.288 um
wide at a 5.4 um pitch across the width of its core; the VDD strap nearest
the north edge is a row-end strap (below) and breaks the pitch. Over each
tile the top's grid has M7 straps of its own, each net at 2.7 um, which land
on the tile's M6 pins through M6 to M7 vias and reach the M8 mesh. Over
each SRAM a grid of M5, M6 and M7 straps crosses the SRAM's M4 supply
stripes and reaches the M8 mesh.

Inside the tile, M1 and M2 rails run on every row, M5 straps (0.12 um) run
vertically at 2.7 um per net and M6 straps (0.288 um) horizontally at 5.4 um
per net, with M2 to M5 and M5 to M6 vias at every crossing. The M5 pitch was
halved from 5.4 um in release 1.3 against the clock buffer hot spots of
release 1.2 (runs ``tile-10`` and ``tile-11``).

Both levels add a strap at a row end that the regular pattern leaves
without one of a net within a quarter pitch (``flow/common/pdn_edges.tcl``):
the grid is drawn, the row ends are found by query of the rows and the
drawn straps, and the grid is drawn again with the added straps. In
release 1.2 the tile got an M5 VDD strap at its east edge (x 151.6 um) and
an M6 VDD strap at its north edge, and the top nine M5 straps beside the
SRAM halos and at the die's west edge. An ECO that moves cells next to a
row end needs no change to the grid, since the straps stay. Clock tree
buffers and clock gates were legalized with 4 empty sites on either side
after each level's tree (``flow/common/spread.tcl``); later legalizations
do not keep that spacing.

At the plan's estimate of 2.1 W/mm2 at virus activity the frozen die draws
about 260 mW at 0.7 V, about 8.4 mA per VDD bump (estimate). Drop above the
bumps is the chip's own. The drop inside the block is given under Final
sign-off figures.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Notes
   * - GDS
     - tile, top
     - the top's GDS contains the tiles' GDS, and the SRAMs are empty
       cells because the kit ships them as abstracts only
   * - LEF
     - tile, top
     - abstract with pins and every occupied layer obstructed; the tile's
       obstructions cover its whole die from commit 25d5f00 on, so that
       the views of the globally routed and the routed tile are equal
       (release 1.4); release 1.3's covered the box of each layer's
       shapes, which the routed tile widened (``runs/top-18.rst``)
   * - Liberty
     - tile, top
     - one file per corner, SS, TT and FF
   * - netlist
     - tile, top
     - final Verilog with scan inserted, taps and fillers removed
   * - SPEF
     - tile, top
     - one file per corner, extracted from the final layout
   * - SDC
     - tile, top
     - the timer's copy of the block's constraints

The Makefile builds the views. The tile's views are built first, because the
top is placed and timed with them (``make tile-views``), and then the routed
top (``make top-final``). ``make views`` builds both levels' views under
``build/tile/views`` and ``build/top/views``. The kit has one set of
extraction rules, so the three SPEF files of a level hold the same
parasitics.

The constraints of both modes are in ``constraints/trg_top.sdc`` and
``constraints/trg_tile.sdc``, which take the mode from ``SIGNOFF_MODE``
(``func`` or ``shift``). They read the sign-off tool's ``sdc.tcl`` to place
the port budgets at the mean clock arrival. The SDC in the views is written
by the timer from the session of the slow view, which runs in the flow's
own mode (``scan_en`` and ``test_mode`` free, setup from them not timed),
with the budgets resolved to reference pins.

Timing views
------------

.. list-table::
   :header-rows: 1

   * - View
     - Corner
   * - ``*_slow.lib``
     - SS, 0.63 V, 100 C
   * - ``*_typical.lib``
     - TT, 0.70 V, 25 C
   * - ``*_fast.lib``
     - FF, 0.77 V, 0 C

Each level's Liberty views are written by the timer from its final
database, with the extracted parasitics read back, one corner per session.
With several corners loaded, the model writer gave the fast view the slow
corner's clock to output. The views are written under the block's own
constraints, with clock uncertainty of 27 ps for setup and 8 ps for hold
and 5% OCV (derates of 0.95 early and 1.05 late on cells and wires), and
without port drivers, which the model writer would count into every arc.

The tile's views carry its clock tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk``. The top's clock tree stage balances
its own groups against the middle of the two, which is the tile's own
insertion (given under Final sign-off figures).

The SRAM has a typical Liberty view only. It stands in at SS and FF with
its cell delays derated by 10% (0.90 early, 1.10 late), so every figure on a
path through an SRAM is an estimate. The top's views read that view at every
corner, and the tile's view of the same corner.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 1.125 GHz (0.889 ns) in function, 100 MHz in shift
   * - ``ro_clk``
     - 625 MHz (1.6 ns), asynchronous to ``clk``, 100 MHz in shift
   * - ``rst_n``, ``ro_rst_n``
     - active low, asserted asynchronously, held for at least 8 cycles of
       the domain's own clock, with both clocks running, released at any time
   * - ``test_mode``
     - low in function, high in the shift mode

Every flop takes its reset synchronously, because the ASAP7 scan flops have
no asynchronous reset, so a domain's clock must run while its reset is held.
Each reset passes a two-flop synchronizer in its own domain and a second one
into the other domain, so the chip needs no synchronizer of its own. The
tiles receive the synchronized core reset from the top and register it once
more.

The end of a reset is counted in edges of the domain's own clock, edge 1
being the first rising edge at which the reset pin is sampled high:

* After a core reset, the first stream word taken is the one on ``st_*`` at
  edge 4 of ``clk``, and its timestamp is 1. Earlier words are dropped, so
  sources should hold traffic until then.
* After a readout reset, ``ro_tvalid`` may rise from edge 3 of ``ro_clk``.

The readout FIFO and the drain are held in reset while either reset is
asserted, and the FIFO's write side is released only after its read side.
The two resets can be used alone or together, and what each does alone is
given under Resets of one domain in the interface specification.
``test_mode`` high bypasses both synchronizers, so that ``rst_n`` and
``ro_rst_n`` reset the flops directly.

Port timing
-----------

Budgets count from the mean clock arrival at the port registers. Sign-off
holds every register on a port path within 44.45 ps (5% of the period) of
that mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver and load
   * - ``st_*``
     - ``clk``
     - 0 to 445 ps
     -
     - BUFx2, 2 fF
   * - ``ro_t*``
     - ``ro_clk``
     - 0 to 800 ps
     - 0 to 800 ps
     - BUFx2, 5 fF

A word on ``st_*`` is registered at the west edge of the top, one cycle
ahead of its tile.

Readout port
------------

``ro_t*`` is an AXI4-Stream master in the ``ro_clk`` domain. Each packet has
one ``ro_tid`` (the stream) and ends with ``ro_tlast``, and packets are never
interleaved.

.. list-table::
   :header-rows: 1

   * - ``ro_tuser``
     - Record
     - Packet
   * - 0
     - ring entry
     - follows a header, oldest entry first
   * - 1
     - ring header
     - starts a ring packet of up to 257 beats
   * - 2
     - configuration response
     - one beat, ``ro_tlast`` set
   * - 3
     - aborted
     - one beat, ``ro_tlast`` set, closes a packet cut by a core reset

Once ``ro_tvalid`` is high, the beat and its sideband signals are held until
``ro_tready`` accepts it. The receiver may hold ``ro_tready`` low for any
time. Rings then wait in stopped or draining, and responses beyond the 8 held
for each stream are dropped and counted in ``DROP_COUNT``.

A core reset alone never changes or withdraws an offered beat. If a packet is
still open once that beat is accepted, one aborted beat closes it, and the
receiver should discard that packet. A readout reset alone drops
``ro_tvalid`` and empties the readout FIFO. The ring that was draining is
sent again from its header after the reset, so the receiver should discard a
partial packet. Responses that were already in the readout FIFO are lost.

Scan
----

The design has full scan with synchronous reset. Every flop is a scan flop
(SDFH), whose SI is fed from the QN of the flop before it, so the data is
inverted at every flop of a chain.

.. list-table:: Scan ports
   :header-rows: 1

   * - Port
     - Clock
     - Use
   * - ``scan_in[k]``, ``scan_out[k]``, k = 0 to 3
     - ``clk``
     - chains of the core domain
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``ro_clk``
     - chain of the readout domain
   * - ``scan_en``
     - none
     - shift enable, and the test enable of every clock gate
   * - ``test_mode``
     - none
     - bypasses the reset synchronizers

In the shift mode both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are
high and ``rst_n`` and ``ro_rst_n`` are held high. The scan ports get 20% of
their clock's period at each end, 2 ns in shift. ``scan_en`` and
``test_mode`` change only between shift and capture, and are given half a
shift period (5 ns) to settle.

.. list-table:: Scan chains of the final netlists of ``top-8`` and ``tile-8``
   :header-rows: 1

   * - Chain
     - Contents
     - Flops
   * - 0
     - chain 0 of tiles 0 to 7 (8 x 1,429), then 2,458 core flops of the top
     - 13,890
   * - 1
     - chain 1 of tiles 0 to 7 (8 x 1,430), then 2,459 core flops of the top
     - 13,899
   * - 2
     - chain 2 of tiles 0 to 7 (8 x 1,430), then 2,458 core flops of the top
     - 13,898
   * - 3
     - chain 3 of tiles 0 to 7 (8 x 1,430), then 2,459 core flops of the top
     - 13,899
   * - 4
     - the readout domain's flops
     - 161

The lengths are those that the scan shift check shifted through (run
``checks-3``). The top's share of each core chain is its length less the
eight tile chains, and the counts add to the 55,747 flops of the netlist
(8 x 5,719 in the tiles, 9,995 in the top), none off a chain. The tile's
chains gave the same lengths again on the rebuilt tile (``checks-5``). The
chains of the routed top now in sign-off have not been counted. A load of
the longest chain takes 13,899 shift cycles, or 139 us at 10 ns.

Inside the tile the flops are stitched by location into four bands from
the south. The top threads its core flops after tile 7 in 10 um columns
from west to east, and places every synchronizer's first stage directly
ahead of its second, so no chain ends on a first stage.

BIST
----

One March C- controller tests all eight SRAMs in parallel in about 2,560
cycles. It is run by configuration commands on any stream, sent as words
with all eight byte valids and ``st_cfg`` high:

#. Wait until every ring is idle, no drain is running and no record waits
   in a response FIFO or the readout FIFO. A start is otherwise refused.
#. Write 1 to ``BIST_CMD`` (top, address 0x0010). The command word is
   ``0x180010000000010C``. An accepted write returns no record, and a refused
   one returns a response record with status 4.
#. Read ``BIST_STATUS`` (top, address 0x0011) with ``0x280011000000001B``
   until its done bit is set. The register is in ``ro_tdata[39:8]`` of the
   response record, so running is bit 8, done bit 9, failed bit 10, and the
   failing SRAMs, one bit per stream, are bits 23 to 16.

While the march runs, arm commands are refused with status 4 and triggers are
ignored. Afterwards every ring is idle and empty.

``make bist-netlist`` shows the march on a gate-level netlist. The bench
``tb/trg_top_bist_gl_tb.sv`` sends the start and polls ``BIST_STATUS``
through the top's ports in Icarus, at zero delay, and watches each SRAM at
its own pins. The kit's SRAM model ORs each write into the old word, so the
check first makes the write plain. It runs twice:

* Clean, the march must pass on all eight SRAMs with 1,280 reads and 1,280
  writes at each SRAM's pins.
* With a stuck-at cell planted in one SRAM's model (SRAM 3, address 0x5a,
  bit 37, stuck at 1), it must fail, and the bench names the failing SRAM,
  the address and the bit.

Its default netlist is the routed top's with the tile's final netlist, and
``BIST_NETLIST`` selects another. Both runs have given their expected
result on the synthesized top with the tile's final netlist. The runs use
zero delay because Icarus's SDF reader splits escaped instance names such as
``g_tile[0].u_tile`` at their dots, and annotating one tile took ten minutes
even with plain names.

ECO
---

The top's routed database is kept as it is, and an ECO is a stage on it.
``make signoff`` runs three rounds (``5_2_eco``, ``5_4_eco`` and
``5_6_eco``) between detailed routing and the abstract stage; ``make
top-final TOP_ABSTRACT_FROM=5_route`` leaves them out,
``TOP_ABSTRACT_FROM=5_2_eco`` (or ``5_4_eco``) stops after an earlier round,
and ``TOP_ABSTRACT_FROM=5_8_eco`` adds a fourth round (``5_8_eco``). Three
are the default because the top of ``build-5`` met every sign-off limit on
the third round's database, while a fourth round would add about 45 minutes
to a make of about six hours. Each round has the steps below.

#. ``flow/top/eco_clock.tcl`` extracts the routed wires (or reads
   ``TOP_ECO_SPEF``) and times the clock pins at TT, the corner of
   sign-off's 60 ps clock slew limit. For each clock net with a pin over
   56 ps it picks the smallest stronger driver (the same cell in SLVT, then
   larger buffers or clock gates) that brings every pin of the net under
   56 ps, and writes the choices to ``reports/5_2_eco_clock_swaps.txt``.
#. ``flow/top/eco.tcl`` reads the same extraction at SS and FF and makes,
   in order: the clock driver swaps; a split behind BUFx6f buffers of each
   signal net of over 80 loads with a load over 300 ps of slew at SS;
   delay buffers ahead of the clock input of drivers whose stream port
   registers lie more than 32 ps ahead of the mean; SLVT on cells of paths
   within 30 ps of a setup miss at SS (same layout but for the implant);
   sizing with registers and clock gates held; delay buffers ahead of the
   clock input of a clock gate or leaf buffer whose registers are still
   within 30 ps of a setup miss, where every register that it clocks has
   the setup slack as a launch point and the hold slack at its data pins to
   spare; a register still short moved to a later leaf of its own tree;
   a buffer (BUFx4f, SLVT) beside the driver of the slowest stage of a path
   still within 10 ps of a setup miss, where that driver's output slew at
   SS is over 120 ps, taking over the driver's whole net and kept only
   where its endpoint gains at least 1 ps and the worst setup slack does
   not fall (added after release 1.4); and delay cells ahead of endpoints
   within 15 ps of a hold miss at FF where setup allows. The margins cover the reroute, which moved long
   nets by up to 26 ps in ``top-16``. Only the new and resized cells move.
   New nets are timed on a star estimate; a net whose cells were only
   resized keeps its extracted wire; so does a net one of whose loads a
   new buffer took over (delay ahead of a clock input, a hold cell), with
   the buffer's input standing in for the load's pin, and a net that a
   buffer beside its driver took over, with the buffer's output standing
   in for the driver's (``flow/common/spef_patch.py --rename``). The touched nets lose their
   wires and get new guides from the incremental global route, and so do
   the nets that an earlier round's route had to free after DRT-1231.
#. ``flow/top/eco_reroute.tcl`` removes every signal wire and routes the
   whole top again on the kept guides in the first round
   (``TOP_ECO_ROUTE=all``, the default); the later rounds keep the wires of
   the untouched nets and route the touched ones among them. A route that
   stops on DRT-1231 is tried again with the nets on the pins that the log
   names freed, and those nets are handed on to the next round
   (``<round>_freed.txt``); after two such tries the round is routed whole.
   ``TOP_ECO_ROUTE=touched`` routes the touched nets alone in a scratch
   session with every other net held as a special net
   (``flow/top/eco_route.py``, ``flow/top/eco_splice.py``); that left corner
   and end-of-line spacing markers against held nets in ``top-12``.
#. The abstract, final and views stages read the ECO's DEF, and sign-off
   judges the result.

``ECO_DRY=1`` makes and times every edit without routing or writing.

The tile has an ECO stage of its own (``make tile-eco``,
``flow/tile/eco.tcl``). It splits each net whose loads see over 305 ps of
slew, puts a BUFx2 ahead of each endpoint within 3 ps of a hold miss at FF,
and routes only the nets of the changed cells. ``tile-final`` reads the
routed database, not the ECO's, and the stage's routing failed twice
(``tile-5``, ``tile-6``). The signed-off tile did not need it. A new timing
view of the tile alone remakes the top's hand-off views, and a changed tile
abstract remakes the top's layout.

Final sign-off figures
----------------------

The figures of the top in the two subsections below come from the sign-off
of release 1.0's routed top, which is not signed off (README). The tile's
figures are final.

Clock insertion
~~~~~~~~~~~~~~~

``clk`` enters at the west edge at mid height, in the channel between tiles
3 and 4. Its port buffer feeds three branches:

* The east spine runs along that channel. An H-tree of BUFx12 ends in one
  row tap per tile beside the tile's clock pin, and each tap drives the tile
  pin through a buffer of its own and the root of its stream's capture
  cluster.
* The west spine runs along the strip, with one tap per strip row (the 77
  stream-input registers beside each tile).
* The shared logic has one root in channel A.

Every group is balanced at SS to the mean arrival at the tiles' registers,
which is the arrival at the tile pin plus the tile's own insertion. Delay
that all groups under one root need sits ahead of that root, so that their
registers share it. Each clock gate is placed at the middle of the
registers it drives, and the gates of a capture cluster or of the shared
logic hang from a tree built by position, four gates a buffer. Each SRAM
clock comes ahead of its ring registers for the SRAM's input hold.
``ro_clk`` enters at the east edge at mid height and has a small tree of
its own for the readout domain.

On release 1.0's routed top with sign-off's extracted wires, the arrival
from the ``clk`` pin (late at SS, early at FF) is:

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - tile clock pins
     - 362 to 372 ps
     - 214 to 221 ps
   * - tile registers (pin and tile insertion)
     - 607 to 616 ps
     - 359 to 366 ps
   * - capture clusters, mean by stream
     - 613 to 632 ps
     - 351 to 358 ps
   * - shared logic, mean
     - 595 ps
     - 321 ps
   * - strip rows (stream-input registers), mean
     - 574 ps
     - 308 ps
   * - SRAM clock pins
     - 492 to 542 ps
     - 290 to 320 ps

The strip rows came about 37 ps ahead of the tiles' registers after routing
(release 1.0's port skew miss, ``signoff/pending``). In ``top-14`` they lay
at 600 to 620 ps at SS.

The tile's clock pin is on its east edge at mid height. Its own insertion,
from that pin to its registers, is the middle of the mean minimum and mean
maximum clock tree paths of its final views:

.. list-table::
   :header-rows: 1

   * - Corner
     - Tile insertion
   * - SS
     - 244.4 ps
   * - FF
     - 144.7 ps

IR drop margin
~~~~~~~~~~~~~~

The specification's limit is 3% static drop per rail at 1.25 times virus
power. The drops of the two levels add, the top from the bumps to the tile
pins and its own cells, the tile from its pins to its cells. For each rail
the worst tile drop plus the worst top drop at virus power, times 1.25, must
therefore stay within 3%. The limits share out the 2.4% left at virus power
as 0.5% for the tile and 1.9% for the top.

.. list-table:: Drop at virus power and the sum for each rail (release 1.4, ``runs/tile-12.rst``, ``runs/top-19.rst``)
   :header-rows: 1

   * - Rail
     - Tile
     - Top
     - Sum times 1.25
     - Limit
   * - VDD
     - 0.219% (1.53 mV)
     - 0.611% (4.28 mV)
     - 1.04%
     - 3%
   * - VSS
     - 0.179% (1.25 mV)
     - 0.669% (4.69 mV)
     - 1.06%
     - 3%

Release 1.4's top failed sign-off on setup at SS by 1.6 ps, which does
not touch the grid; on release 1.2, the last signed-off top, the sums times
1.25 were 1.16% (VDD) and 1.28% (VSS). The top's worst points on both
rails are the tiles' feed nodes, where sign-off draws each tile's whole
current at one node; the tile's are clock tree buffers, 0.75 to 1.07 um
from a rail via (``runs/tile-12.rst``).
