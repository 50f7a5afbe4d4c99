Ariege-TRG plan
===============

Design
------

Ariege-TRG is the capture trigger of a 40G POS protocol analyzer. The analyzer
watches four OC-768 ports in both directions, which gives eight byte-destuffed
streams. Each stream is one 64-bit word per core cycle with byte valids, frame
markers and the framer's flags, and it has no backpressure.

Every stream runs through its own trigger tile (``trg_tile``). The tile tracks
frames, matches 14 masked 64-bit patterns at programmed frame offsets, counts
frame events and runs four sequencers that turn hits, events and
cross-triggers into trigger and arm pulses. It is hardened once and placed
eight times. The top (``trg_top``) registers and timestamps the streams,
routes cross-triggers between tiles, keeps a pre- and post-trigger capture
ring per stream in a 256x128 SRAM (``fakeram_256x128``), and drains stopped
rings on a 128-bit AXI4-Stream port in its own clock domain.

One stream flows through these steps:

#. the ``st_*`` pins and a register stage in the top's west strip,
#. the tile, six cycles from ``in_*`` to ``eg_*``,
#. the capture unit beside the stream's SRAM, which writes the egress word
   with its timestamp and trigger mark into the ring,
#. the drain, which reads a stopped ring into the crossing FIFO,
#. the ``ro_clk`` side of that FIFO and the ``ro_t*`` port.

Configuration is carried in-band. Words tagged as configuration on a stream
are commands to that stream's tile or to the top, and read data and refusals
return as records on the readout port. The ports, registers and their rules
are given in the interface specification and are not repeated here.

Throughput is one word per cycle per stream. At 1.125 GHz that is eight words
per cycle, or 8 x 64 bit x 1.125 GHz = 576 Gb/s for the block.

Levels, clocks and modes
------------------------

The names below are used by the sign-off limits and do not change.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - hardened tile
     - ``trg_tile``, limits in ``signoff/trg_tile.limits.toml``
   * - top
     - ``trg_top``, limits in ``signoff/trg_top.limits.toml``
   * - core clock, 1.125 GHz (0.889 ns)
     - ``clk``
   * - readout clock, 625 MHz (1.6 ns), asynchronous to ``clk``
     - ``ro_clk``, top only
   * - modes
     - ``func``, and ``shift`` with both clocks at 10 ns
   * - resets, active low
     - ``rst_n``, and ``ro_rst_n`` at the top only
   * - test controls
     - ``scan_en``, ``test_mode`` (top only), ``scan_in``, ``scan_out``
   * - capture SRAM
     - ``fakeram_256x128`` from the ASAP7 platform, 16.72 x 84 um, pins on
       its west edge on M4, typical Liberty view only

Both resets are asynchronous at the top pins. Each passes a two-flop
synchronizer (``sync_reset``) in its own domain and is then used
synchronously by every flop, because the ASAP7 scan flops have no
asynchronous reset. ``test_mode`` bypasses the synchronizers so that the scan
pins control reset. The tile receives ``rst_n`` from the top as a synchronous
input and registers it once more.

Timing is signed off at SS, 0.63 V, 100 C, with hold also at FF. Clock
uncertainty is 27 ps for setup and 8 ps for hold, and OCV is 5%.

Tile
----

Pipeline
~~~~~~~~

The tile is a fixed pipeline of six register stages. Nothing in it stalls, so
every slot advances one stage per cycle whether it holds data, an idle word,
a command or a trigger.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 1
     - ingress
     - ingress registers at the west edge, frame tracker (word index, frame
       length), configuration decode and check
   * - 2
     - history
     - two-word history of the last words with a valid byte, registered in
       copies along the comparator columns, offset match per comparator
   * - 3
     - crossbar
     - each comparator selects one of eight byte-aligned 64-bit windows of
       the history (8:1 mux, 72 bits with the byte valids)
   * - 4
     - compare
     - masked compare of the window against the value, valid and offset
       checks, one hit per comparator
   * - 5
     - sequence
     - level and occurrence update of the four sequencers, trigger and arm
       registered
   * - 6
     - egress
     - egress registers, the delayed word or the command's response

A word on ``in_*`` in cycle ``t`` is registered at the end of ``t`` and
passes five more stages, so it is on ``eg_*`` in cycle ``t+6``. The
statement of work allows seven. We leave the seventh cycle unused, because
the interface specification fixes the latency at six and the cross-trigger
latency follows from it.

The two long stages are the crossbar and the sequencer loop. We estimate
about 400 ps for the crossbar and about 460 ps for the sequencer update at
SS, against 889 - 27 = 862 ps. The sequencer update is a one-cycle loop, so
all its terms come from registers. These figures are estimates, to be
replaced by the first synthesis.

Units
~~~~~

One module per file, with these units:

* ``tile_ingress`` holds the ingress registers, the frame tracker and the
  length check against ``LEN_MIN`` and ``LEN_MAX``.
* ``tile_history`` holds the two-word history and its copies. The history
  and the frame byte offset advance only on words with a valid byte, so an
  idle word inside a frame does not break a match that spans two words.
* ``tile_comparator`` is one slice per comparator (``NUM_CMP`` = 14, 12 to 16
  accepted). It holds value, mask, offset, any-word flag and enable, its
  crossbar select and its compare. The crossbar is the set of these selects.
* ``tile_sequencer`` is one of four. The occurrence count is a down-counter
  loaded with the target, and its terminal flags (one left, two left, next
  level's target equal to one) are kept in registers, so back-to-back
  occurrences and level changes are counted exactly.
* ``tile_counters`` holds the four 32-bit event counters.
* ``tile_config`` decodes commands, writes registers, reads through a read
  bus that each comparator slice ORs its own 32 bits into, and builds the
  response with its CRC-8.
* ``tile_delay`` is the delay line that keeps the word aligned with its
  triggers.
* ``clock_gate`` (ICGx1 with enable and test enable), ``sync_reset`` and
  ``sync_bit`` are the wrappers.

A command travels down the pipeline in its own slot, and each register is
written when the command reaches the stage that reads it. A write therefore
takes effect exactly between the word before and the word after it.

Configuration registers are clock-gated by their write enables, and
comparator window registers and sequencer counters by their enables. The
enable of every gate is ORed with the synchronized reset, so a synchronous
reset reaches gated registers. Hit, trigger and arm registers are not gated
and are cleared while their unit is disabled. ``scan_en`` is the test enable
of every gate.

Top
---

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - ``top_ingress``
     - stream input registers in the west strip, one stage (see Port timing)
   * - ``top_timestamp``
     - one 48-bit counter in the core domain, copied by pipeline to each
       capture unit
   * - ``top_xtrig``
     - registers the 32 tile triggers and selects each ``xt_in`` bit from
       them, registered again
   * - ``top_capture`` (x8)
     - ring control, ``capture_ram`` (the SRAM wrapper), write data register
       beside the SRAM pins, trigger position
   * - ``top_bist``
     - one March C- controller for all eight SRAMs in parallel, one
       comparator per SRAM, started and read by configuration
   * - ``top_config`` (x8)
     - the stream's top registers and its 8-entry response FIFO; the arm,
       clear and march start asks are decoded into free-clock registers
       beside the gated command-stage registers, so that the march start,
       which reaches every capture and configuration unit in its cycle, is
       launched from the stream's free clock and not behind the decode gate
       (``top-16``: -29.5 ps on that broadcast at sign-off)
   * - ``top_drain``
     - drains stopped rings, one at a time, into the crossing FIFO
   * - ``top_readout``
     - asynchronous FIFO (Gray pointers through ``sync_bit``) into the
       ``ro_clk`` domain and the AXI4-Stream output register

Rings and SRAMs
~~~~~~~~~~~~~~~

A ring entry is the 128-bit word given in the interface specification. A
ring writes at most one entry per cycle, and the drain reads only a stopped
ring. The BIST runs only while every ring is idle. No SRAM is ever read and
written in one cycle, so a single-port 256x128 SRAM serves each ring. The
SRAM's minimum period of 0.157 ns is well inside 0.889 ns. A ring holds 256
words, which is 2 KB of stream.

The 48-bit timestamp wraps after 2^48 / 1.125 GHz, about 69 hours.

Readout rates
~~~~~~~~~~~~~

The port carries 625 M beats/s of 128 bits. A full ring is one header and 256
entries, 257 beats or 411 ns of port time.

A stream can carry 1.125 G commands/s, nearly twice what the port can
return, so only reads and refused commands produce records. The host rule in
the interface specification allows one read per stream every 16 cycles,
which for eight streams is 8 x 1.125 G / 16 = 0.56 G records/s, or 90% of the
port. It also limits each stream to 8 outstanding reads. A response stays
outstanding until the host has received it, so the 8-entry response FIFO of
a stream cannot overflow in normal use, even while a drain holds the port.

The crossing FIFO must keep the port busy during a drain. A written entry is
seen by the read side after the write pointer register and two ``ro_clk``
flops, about 0.9 + 3.2 = 4.1 ns. A freed entry is seen by the write side
after one ``ro_clk`` and two ``clk`` registers, about 1.6 + 1.8 = 3.4 ns. The
port takes about five beats in that 7.5 ns round trip, so at least six
entries are needed, and the FIFO has 8 entries of 134 bits (data, ``tlast``,
``tid`` and ``tuser``).

Resets across the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset is also synchronized into the other domain. Both sides of the
crossing FIFO and ``top_drain`` are held in reset while either reset is
asserted, and the write side is released only after the read side, so no
Gray pointer is reset on one side alone. The ``ro_t*`` output beat and the
packet-open flag are ``ro_clk`` registers reset only by ``ro_rst_n``, so a
core reset never changes a beat that waits for ``ro_tready``. A draining ring
stays in draining until the ``ro_clk`` side reports its last beat accepted,
so a readout reset can always send it again from its header. The outcomes
seen at the ports are given under Resets of one domain in the interface
specification.

Floorplan
---------

Tile size
~~~~~~~~~

The tile outline comes from its cell count and area at 52% utilization of the
routed design, with an aspect ratio of 2.5:1, long east-west. Flop counts
follow from the registers in the interface specification. Cell areas use the
ASAP7 DFFHQNx1 at synthesis (0.292 um2), its replacement by the scan flop
SDFHx1 (0.365 um2, so 0.073 um2 more per flop) and 0.09 um2 for an average
logic cell. Clock tree, hold buffers and repair add about 5%.

.. list-table:: Tile flops and cells by band (estimate)
   :header-rows: 1

   * - Band
     - Contents
     - Flops
     - Other cells
     - Area at synthesis
     - Routed area
   * - west
     - ingress (77), frame tracker, length limits, command decode
     - 200
     - 900
     - 139 um2
     - 161 um2
   * - middle
     - 14 comparator slices (221 flops each), three history copies (432),
       delay line and command stages (408)
     - 3,930
     - 16,200
     - 2,604 um2
     - 3,021 um2
   * - east
     - sequencers (1,136), counters (128), response, egress (85), ``xt_in``
     - 1,420
     - 3,900
     - 765 um2
     - 907 um2
   * - tile
     -
     - 5,550
     - 21,000
     - 3,508 um2
     - 4,089 um2

A comparator slice holds 146 configuration bits, a 72-bit window register and
three control flops. A sequencer holds four levels of 61 configuration bits
and 40 bits of state. The tile is about 26,500 cells, close to the 26,000 of
the statement of work, and grows by 16.6% from synthesis to routing. That lies
inside the 8 to 24% growth expected through scan, tree and repair.

At 52% the routed area needs 4,089 / 0.52 = 7,863 um2. At 2.5:1 the height is
sqrt(7,863 / 2.5) = 56.1 um, which we round to 208 rows of 0.27 um, or
56.16 um. The width is 2.5 x 56.16 = 140.4 um. The tile outline is therefore
140.4 x 56.16 um (7,885 um2, 51.9% utilized). This is an estimate, to be
replaced by the synthesized area with its measured growth at RTL freeze.

Measured so far: synthesis gave 26,140 cells and 3,775 um2 with 5,719 flops,
about 8% more area than the estimate, and the scan netlist 4,191 um2. The
first pass grew by 10.5% from the scan netlist to the repaired global route.
The floorplan script sizes the outline from these at 52% and 2.5:1, which
gives 152.5 x 61.0 um (runs ``tile-1`` and ``tile-2``). The placer does not
keep the comparators in columns; it rings them around the crossbar logic, and
since neither timing nor congestion asks for columns we leave it so.

Tile bands
~~~~~~~~~~

Each band is as wide as its routed area at 52% over the 56.16 um height:

.. list-table:: Tile bands (estimate)
   :header-rows: 1

   * - Band
     - Width
     - Holds
   * - west
     - 161 / 0.52 / 56.16 = 5.5 um
     - ingress registers, frame tracker, command decode
   * - middle
     - 3,021 / 0.52 / 56.16 = 103.4 um, 7.4 um per comparator column
     - comparator slices as full-height columns, west to east, with the
       history bus running east across them
   * - east
     - 907 / 0.52 / 56.16 = 31.1 um
     - sequencers, counters, read bus end, response build, egress registers

The three widths add to 140.0 um of the 140.4 um outline. The delay line
follows the data from west to east through the middle band. The history bus
is 144 wires (two words of 64 data bits and 8 valids) and needs 12% of the
1,170 M4 tracks over the tile height. Signals route on M1 to M6.

Ingress pins are on the west edge in bit order. The east edge carries the
egress, cross-trigger, clock, reset and test pins. On 56.16 um the pins fit
with room to spare:

.. list-table:: Tile pins
   :header-rows: 1

   * - Edge
     - Pins
     - Pitch
   * - west
     - 77 (``in_*``)
     - 0.73 um, one pin in 15 M4 tracks
   * - east
     - 104 (``eg_*`` 85, ``xt_*`` 8, clock, reset, ``scan_en``, 8 scan)
     - 0.54 um, one pin in 11 M4 tracks

Top layout
~~~~~~~~~~

The tiles stand in one column on the west side, tile 0 at the south, with
10 um channels between them. The SRAMs stand in two columns east of the
tiles, in R0 with their pins facing west. Each SRAM is centred beside its
pair of tile rows, so that stream ``2p`` is in column A and stream ``2p+1``
in column B beside tiles ``2p`` and ``2p+1``.

.. list-table:: Top columns, west to east (estimate)
   :header-rows: 1

   * - Column
     - Width
     - Holds
   * - west strip
     - 10 um
     - stream input registers, ``st_*`` pins beside their tile
   * - tiles
     - 140.4 um
     - eight tiles
   * - channel A
     - 10 um
     - clock spine, cross-trigger router, timestamp, capture and
       configuration units of streams 0, 2, 4 and 6
   * - SRAM column A
     - 16.72 um
     - SRAMs of streams 0, 2, 4 and 6
   * - channel B
     - 10 um
     - capture and configuration units of streams 1, 3, 5 and 7, BIST
   * - SRAM column B
     - 16.72 um
     - SRAMs of streams 1, 3, 5 and 7
   * - east strip
     - 10 um
     - drain, crossing FIFO, readout registers, ``ro_t*`` pins

The die width is 10 + 140.4 + 10 + 16.72 + 10 + 16.72 + 10 = 213.84 um. The
height is eight tiles, seven channels and a 2.16 um edge at the south and
north, 8 x 56.16 + 7 x 10 + 2 x 2.16 = 523.6 um. The die is therefore about
214 x 524 um (0.112 mm2). The floorplan script snaps every macro to a grid of
0.432 um in x and 2.16 um in y, shared by the rows and the M4 and M5 tracks,
which narrows the channels slightly below 10 um. The die follows the tile
outline and is an estimate until that outline is fixed.

A pair of tile rows is 2 x 56.16 + 10 = 122.3 um high. The 84 um SRAM beside
it leaves 38 um for its halo and for the east-west routes of the odd
streams. The SRAMs obstruct M1 to M4 only, so routes also cross them on M5
to M7. Signals route on M1 to M7, and M8 and M9 carry power.

The channels are held to the 10 um allowed by the statement of work, and
the top logic fits in them. The top has about 9,400 flops and 17,000 cells
(estimate). Most of it is in the eight response FIFOs (8 x 8 x 64 = 4,096
flops), the capture units (about 2,100) and the readout (about 1,240). That
is more than the 13,000 cells of the statement of work, though well below the
26,000 cells planned in the top's limits.

.. list-table:: Top regions at the estimate
   :header-rows: 1

   * - Region
     - Flops
     - Routed area
     - Region area
     - Used
   * - west strip
     - 616
     - 280 um2
     - 5,200 um2
     - 5%
   * - channel A
     - 3,880
     - 1,860 um2
     - 5,200 um2
     - 36%
   * - channel B
     - 3,500
     - 1,630 um2
     - 5,200 um2
     - 31%
   * - east strip
     - 1,410
     - 650 um2
     - 5,200 um2
     - 13%

Channel A is the fullest because it also carries the clock spine and the
router. The channels between tile rows hold only clock and reset buffers and
routes.

Pins sit at the die edges next to the logic they serve:

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Pins
     - Pitch
   * - west
     - 616 stream pins, 77 beside each tile row, plus ``clk`` and ``rst_n``
     - 0.73 um within a tile row
   * - east
     - 150 (``ro_t*`` 136, ``ro_clk``, ``ro_rst_n``, ``scan_en``,
       ``test_mode``, 10 scan)
     - 3.5 um on average

Port timing
-----------

The port budgets are measured from the mean clock arrival at the port
registers, and each register on a port path must lie within 30 ps of that
mean. One period leaves 889 - 27 = 862 ps after setup uncertainty.

* Tile inputs have an input delay of 400 ps, which leaves 462 ps from the pin
  to the ingress register beside it. We apply the same budget to ``xt_in``
  and ``rst_n``.
* Tile outputs have an output delay of 355 ps, which leaves 507 ps from the
  egress register to the pin. The same budget applies to ``xt_out``.
* At the top, ``st_*`` has an input delay of 445 ps. That is already later
  than the 400 ps at which the tile expects its inputs, before any wire from
  the top pin to the tile pin. The stream therefore cannot reach a tile pin
  directly, and one register stage in the west strip is needed. The stage
  leaves 862 - 445 = 417 ps for a short path to the register, and the
  register then reaches the tile pin well inside 400 ps. A word on ``st_*``
  is on ``in_*`` one cycle later.
* The tile's 355 ps at its outputs covers the wire to channel B. The capture
  unit of an odd stream lies about 40 um east of the tile edge.
* ``ro_t*`` has input and output delays of 800 ps against ``ro_clk``. That
  leaves 1,600 - 800 - 27 = 773 ps on either side of the east strip's
  registers, which is ample.

For wire delay we assume about 0.3 ps per um of buffered wire at SS
(estimate).

The cross-trigger path has a fixed latency of 5 cycles. A trigger on tile A's
egress in cycle ``T`` passes five registers:

#. the top's register of every ``xt_out`` bit (``T+1``),
#. the top's register of each selected ``xt_in`` bit (``T+2``),
#. tile B's ``xt_in`` register, where it is a sequencer term (``T+3``),
#. tile B's sequencer output register (``T+4``),
#. tile B's egress register (``T+5``).

The longest router wire runs from tile 0 to tile 7, about 7 x 66.2 = 463 um
along channel A. At 0.3 ps per um that is about 140 ps, plus about 100 ps for
the 32:1 selection, within one cycle (estimate).

The drain path from the farthest SRAM to the crossing FIFO is about 250 um.
The SRAM's clock-to-output is 218 ps in its typical view, or 240 ps with the
10% derate that sign-off applies to instances with only a typical view. With
the SRAM clock 60 ps early (see Clocking), the path has about 660 ps for 75 ps
of wire and the 8:1 ring selection (estimate).

Clocking
--------

``clk`` enters at the west edge at mid height, in the channel between tiles
3 and 4. The port buffer feeds three branches, each of which hangs groups of
sinks from taps of its own:

* The east spine runs along that channel to the tiles' clock pins, which
  stand in one column on the tiles' east edges at equal pitch. An H-tree of
  BUFx12 (root, halves, quarters) ends in one row tap per tile beside its
  pin. Each row tap drives the tile's pin through a buffer of its own and
  the root of its stream's capture cluster.
* The west spine runs along the strip, an H-tree of the same shape down to
  one tap per strip row, the 77 stream-input registers that face each tile.
* The shared logic (timestamp, cross-trigger router, BIST, drain, arbiter,
  the core side of the readout and the reset synchronizers) has one root at
  its centre in channel A, fed from the port buffer.

Under each cluster root and the shared root hang a gates half and a free
half. The free half takes the registers on ``clk`` and gets its tree from
the tree builder. The gates half takes the clock gates, and each gate is
split into one gate per placement cluster of at most 24 registers, placed
at the middle of the cluster and sized (ICGx4) to drive it without a tree
behind it. A gate that serves registers in several regions otherwise comes
far ahead of them, because its own tree sits behind it, and its enable
loses that lead. The gates half's tree is built by position: its gates are
bisected into parts of at most four, each driven by a BUFx12 at its middle,
and so on up to the half's root. The tree builder takes clock gates for
macros and hung up to 16 of them on one leaf buffer 40 um away, 94 ps from
its input. Each SRAM clock comes off its stream's cluster root through a
buffer of its own, so that the long wire to the SRAM loads no tree net.
``ro_clk`` has a tree of its own from the east edge.

Targets
~~~~~~~

Every group is brought to the same mean arrival at SS. The tiles set it.
Their registers see the row tap, the pin buffer and the tile's own
insertion, which the top reads from the tile's final timing views (the
middle of the minimum and maximum clock tree paths). The other groups come
in earlier and are delayed by chains of BUFx4 in three steps:

* Delay that every group under one root needs goes ahead of that root: the
  cluster roots, the shared root and the west spine's root. Registers of
  those groups then share it, and a path between them pays no OCV on it.
* Each group gets the rest ahead of its own root, to within one stage
  (about 25 ps). A gates half is placed by the 80th percentile of its gates'
  register means, not by the gates' clock pins, so that the gates come one
  gate delay ahead of their registers.
* Each gate whose registers still come more than 10 ps ahead of the target
  gets a chain of its own ahead of its clock pin.

A gates half whose tree comes out uneven can lie past the target, and
chains can only delay, so the target is the latest of the tiles', the strip
rows' and the free halves' means.

.. list-table:: Clock targets (run ``top-12``, placement parasitics)
   :header-rows: 1

   * - Group
     - Arrival at SS
     - Arrival at FF
   * - tile clock pin
     - 360 ps
     - 211 ps
   * - tile's own insertion
     - 244.4 ps
     - 144.7 ps
   * - tile registers, the target
     - 603 to 611 ps
     - 355 to 358 ps
   * - capture clusters, shared logic, strip rows
     - 598 to 626 ps
     - 326 to 357 ps
   * - SRAM clock
     - 60 to 90 ps ahead of its ring registers
     -

The insertion follows from the tile path. Six buffers and about 400 um of
wire from the port to the pins take about 360 ps at SS, and the tile adds
244 ps. The top's groups would come in at 330 to 560 ps on their own. A
lower figure needs a faster spine (wider wires on M7), which we have not
tried.

We balance at SS alone. At FF the buffers speed up more than the wires, so
the tiles' registers, which sit behind the longest trunk wire, come about
15 ps after the top's, and the strip rows about 15 ps before the mean. Both
are within the 44.45 ps that the port skew allows.

Skew and OCV
~~~~~~~~~~~~

With 5% OCV a path pays 5% of the clock insertion that its two registers
don't share, on each side. The groups share the port buffer only, so a path
between groups pays about 0.05 x 2 x 580 = 58 ps at SS. A path inside a
stream, or between a tile and its own capture cluster, shares the trunk down
to the row tap (about 285 ps) and pays about 0.05 x 2 x 326 = 33 ps. A
delay chain that two groups each have of their own is paid the same way:
in ``top-12`` the shared logic's halves had chains of 9 and 11 buffers
after their split, and a path from the free half into the gates half lost
about 25 ps to OCV on them (``u_drain``, 9 buffers at 237 ps late against
11 at 267 ps early), which is why common delay goes ahead of the root. Within a
group the spread is about 30 ps. The gates sit at the end of the tree, so
a gate's clock comes about 50 ps ahead of its registers (the gate's own
delay), which its enable path loses.

Hold cells follow from the spread inside a group and from the short
register-to-register paths that cross groups. The tree stage's repair
reports them by class (functional, scan shift, port).

SRAM lead
~~~~~~~~~

The SRAM clock must come at least 60 ps ahead of the ring registers. The
SRAM input hold is 50 ps in its typical view, which sign-off
derates by 10% to 55 ps. With 8 ps of hold uncertainty the data must arrive
63 ps after the SRAM clock. The 60 ps offset and a fast-corner
clock-to-output of about 25 ps give 85 ps against 63 ps, so hold is met
without delay cells. The buffer off the cluster root leads by 100 to 300 ps,
so a chain ahead of it takes the lead down to about 80 ps. The write path loses the
60 ps and still has about 750 ps. The read path gains it.

``ro_clk`` enters at the east edge and has its own small tree for the read
side of the crossing FIFO and the output registers, about 150 flops.

Inside the tile the clock pin is on the east edge, and the tree reaches the
ingress registers 140 um to the west. The tree balances the ingress and
egress registers against each other, since both sit on port paths.

Power
-----

Grids
~~~~~

The tile grid has M1 and M2 rails on every row and M5 vertical and M6
horizontal straps. The M6 straps are the tile's power pins. We start from the
platform's 5.4 um strap pitch, where the M5 pairs take 6% of the M5 tracks
and the M6 pairs 12% of the M6 tracks. The crossbar columns are the hot spot.
Extra straps and vias there take M5 and M6 tracks that the crossbar needs, so
their pitch is set from the IR map and the congestion map together.

The top grid has M7 vertical straps over the whole die (0.544 um at 5.4 um
pitch), which land on the tiles' M6 pins, and an M8 horizontal mesh (1.6 um
straps at 5.0 um pitch). The first plan had 10.8 and 10 um. VDD bumps lie on a 50 um
square grid and VSS bumps on the same grid offset by 25 um in x and y. The
grid is centred on the die and keeps a 16 um pad inside it, which gives 44 VDD
and 33 VSS bumps on the frozen outline. Under every bump
column run four M9 straps of its net, 1.6 um wide and 13.6 um across, so that
the pad lands on all four. Sign-off is fed at points on the M9 straps under
the bumps.

The SRAM supplies are M4 stripes under an M1 to M4 obstruction. Over each
SRAM a macro grid of M5 straps crosses the stripes, with M6 and M7 above, so
that every SRAM supply pin reaches the bumps. The channels get M1 and M2
rails with M5 and M6 straps like the tile.

IR budget
~~~~~~~~~

The specification's limit is 3% static drop per rail at 1.25 times virus
power. The drop is linear in current, so at virus power the limit is
3% / 1.25 = 2.4%. The drops of the two levels add, the top from the bumps to
the tile pins and its own cells, the tile from its pins to its cells. We
split the 2.4% as 0.5% for the tile and 1.9% for the top. At 0.7 V that is
3.5 mV and 13.3 mV.

We estimate 2.1 W/mm2 at virus activity. Over the whole die that is about
235 mW, or 336 mA at 0.7 V and about 8 mA per VDD bump, with each SRAM drawn
at 3 mW. A tile draws about 16.6 mW. On this estimate the tile drops
about 0.3% and the top about 1.7%, which leaves 0.2 points at each level.
These figures are estimates, to be replaced by the sign-off IR figures.

Most of the drop is at the top, in the spread from bumps 50 um apart through
M9 and M8 and down the stack to M6. Metal for IR is therefore added at the
top first (wider M9, denser M7 over the tiles, more M6 to M7 vias), and
crossbar straps only where the tile's own map exceeds its 0.5%. The tile's
own power run uses the virus activity, because the top takes each tile's
power from that run.

Test
----

The design has full scan with synchronous reset. A chain holds flops of one
clock domain only, and no chain ends on a synchronizer's first stage. The
tile has four chains, and the top threads them in column order (tile 0 to
tile 7) with its own core flops.

.. list-table:: Scan chains (estimate)
   :header-rows: 1

   * - Chain
     - Contents
     - Length
   * - tile 0 to 3
     - a quarter of the tile's flops each
     - about 1,390
   * - top 0 to 3
     - chain ``k`` of tiles 0 to 7, then a quarter of the top's core flops
     - about 8 x 1,390 + 2,310 = 13,400
   * - top 4
     - the ``ro_clk`` flops
     - about 150

At the 10 ns shift clock one load of the long chains takes about 134 us.

The BIST runs March C- on all eight SRAMs in parallel. Its ten operations per
address take 10 x 256 = 2,560 cycles, about 2.3 us. It is shown passing on
the final netlist and failing on an SRAM with a planted fault.

Verification
------------

The interface specification and a reference model come before the RTL. The
model is two SystemVerilog packages, ``model/tile_model_pkg.sv`` and
``model/top_model_pkg.sv``, which the self-checking benches ``trg_tile_tb``
and ``trg_top_tb`` compare against on every word and record. Each bench is
written from the specification, independently of the RTL.

The workload run (``+test=workload``) is the sustained case. Every stream
runs at full rate with realistic frames at about 40 Gb/s, so about 44% of the
slots are idle, and with configuration mixed in. The virus run
(``+test=virus``) puts random data on every stream in every cycle, with all
comparators and sequencers live and every ring kept writing. The virus run
gives the activity for power and IR at both levels. Both runs go through the
same power report, where the virus power must exceed the workload's. The
tile bench prints ``FIGURE latency_cycles`` and ``FIGURE words_per_cycle``,
and the top bench prints ``FIGURE words_per_cycle``.

.. list-table:: Tile bench runs
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - sustained traffic with idle words inside frames, configuration and
       counter reads, latency and throughput figures
   * - ``virus``
     - random data every cycle with every comparator and sequencer live, the
       power activity
   * - ``idle_match``
     - idle words inside frames and configuration packets, matches across
       them, windows cut by the frame's ends
   * - ``bad_command``
     - corrupt, partial and aborted commands, bad operations and addresses,
       configuration slots with no valid byte
   * - ``ordering``
     - writes interleaved word by word with matching data, write then read,
       counter reads next to the words they count
   * - ``sequencer``
     - back-to-back occurrences, targets of 1 and 2 at every level change,
       AND and OR modes, cross-trigger latency
   * - ``disable``
     - disabling and enabling a comparator and a sequencer right after a
       match
   * - ``reset``
     - resets in mid-traffic, a command in the first cycle after each
   * - ``reset_values``
     - every register read in the first cycle after reset
   * - ``random`` (seeds 1 and 2)
     - a random mix with resets and refused commands, one frame past the
       word-index limit

.. list-table:: Top bench runs
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - sustained traffic on all streams, triggers, drains, reads during a
       drain, throughput figure
   * - ``virus``
     - power activity, every ring writing
   * - ``overflow``
     - reads on all streams with ``ro_tready`` low, ``DROP_COUNT``
   * - ``core_reset``
     - core reset alone in mid-drain with ``ro_tready`` low, the held beat
       and the terminating beat, reset values
   * - ``readout_reset``
     - readout reset alone in mid-drain and after the last entry was read
   * - ``bist``
     - refused starts, a start against an arm in one cycle, a clean march
   * - ``xtrig``
     - routed triggers and their 5-cycle latency, rings drained in
       round-robin order
   * - ``random`` (seeds 1 and 2)
     - a random mix of traffic, commands and resets of either domain
   * - ``registers``
     - every tile and top register on every stream written, complemented and
       read back, with a data word ahead of each read
   * - ``sequencers``
     - level chains through all four levels, targets 0 to 3, counts read back,
       every cross-trigger field on source 0, zero-byte windows
   * - ``drain``
     - rings stopped together and drained in round-robin order, commands
       during a drain, multi-bit ``CAP_CMD``

Every top run also asserts that an offered beat stays unchanged until it is
accepted and that no two packets interleave.

Sign-off runs every bench run on RTL and on the synthesized and final
netlists, and measures coverage and mutants. Our
own scripts cover what sign-off does not: a scan shift simulation through
every chain, a four-state reset simulation (``scripts/fourstate``, Icarus) in
which no control output is unknown after reset, flat timing across the two
levels, and the targets that sign-off does not measure, such as the SLVT
share.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - core clock
     - 0.889 ns at SS 0.63 V 100 C, hold also at FF, 27 ps setup and 8 ps
       hold uncertainty
   * - readout clock, scan shift
     - 1.6 ns, 10 ns
   * - tile input and output delay
     - 400 ps, 355 ps
   * - top stream input delay
     - 445 ps, one register stage in the west strip
   * - readout input and output delay
     - 800 ps against ``ro_clk``
   * - tile latency
     - 6 cycles, at most 7
   * - cross-trigger latency
     - 5 cycles
   * - throughput
     - 8 words per cycle, 576 Gb/s
   * - cells
     - tile 26,080 at synthesis and 28,384 routed (estimate 26,500); top
       37,246 at synthesis (estimate 17,000), 49,698 after its hold repair
   * - SLVT share
     - at most 28% of cells
   * - tile outline
     - 152.5 x 61.0 um (9,305 um2), 2.5:1, 50.9% routed, routes M1 to M6
       (estimate 140.4 x 56.16 um)
   * - top die
     - 225.1 x 550.8 um (123,970 um2), channels 8.1 to 9.9 um, routes M1 to
       M7, power M8 and M9 (estimate 213.84 x 523.6 um)
   * - static IR at virus power
     - tile 0.5%, top 1.9%, 2.4% in all (3% at 1.25 times virus power)
   * - SRAM power for IR
     - 3 mW each

RTL freeze
----------

The RTL is frozen at the commit that gates the top's response slots on any
command ("Top: response slots and drop counter gated on any command"), the
last change that the layout runs called for. The tile's RTL has not changed
since its first synthesis; its netlist changed once more, by a synthesis
setting that keeps the delay line as registers (run ``tile-7``). Coverage of
both benches runs in CI against 90% of lines and branches.

The frozen outlines are the tile at 152.5 x 61.0 um (9,305 um2, 50.9% routed
utilization against the 52% target, run ``tile-8``) and the top die at
225.1 x 550.8 um (123,970 um2, run ``top-5``). Every figure marked as an
estimate above is now given beside the figure that the named run measured.

A later change to the RTL needs a reason from a report, a review finding or a
failing test, named in its commit. Changes to the architecture go through the
same review as this plan.
