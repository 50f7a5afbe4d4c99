Ariege-TRG interface
====================

Ariege-TRG takes eight byte-destuffed 40G POS streams, one 64-bit word per
stream per core cycle, and runs each through a trigger tile (``trg_tile``).
The top (``trg_top``) timestamps the words leaving each tile, keeps a pre- and
post-trigger capture ring per stream, routes cross-triggers between tiles and
drains stopped rings on an AXI4-Stream port. This note gives what is seen at
the ports and through the registers, fully enough to verify from.

Bit numbering is little-endian. Byte lane ``i`` of a 64-bit word is bits
``[8i+7:8i]``, and lane 0 is the first byte on the line.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 0.889 ns (1.125 GHz)
     - streams, tiles, rings, configuration, drain, write side of the readout FIFO
   * - ``ro_clk``
     - 1.6 ns (625 MHz), asynchronous to ``clk``
     - read side of the readout FIFO and the ``ro_t*`` port (top only)

In the shift mode both clocks run at 10 ns.

``rst_n`` and ``ro_rst_n`` are active low and asynchronous at the top pins.
Each passes a two-flop synchronizer in its own domain, and every flip-flop
uses the synchronized reset synchronously. ``test_mode`` high bypasses both
synchronizers, so that the scan controls drive reset directly. The tile
receives ``rst_n`` from the top as a synchronous input, registered once more
inside the tile. Reset is held for at least 8 cycles of its own clock, with
both clocks running.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - east
     - core clock
   * - ``rst_n``
     - in
     - 1
     - east
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - east
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 4
     - east
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - east
     - scan chain outputs (tied low in RTL, stitched in layout)
   * - ``in_data``
     - in
     - 64
     - west
     - ingress word
   * - ``in_valid``
     - in
     - 8
     - west
     - byte valids, packed from lane 0
   * - ``in_sof``, ``in_eof``
     - in
     - 1 each
     - west
     - frame start and end markers
   * - ``in_abort``, ``in_fcs_err``
     - in
     - 1 each
     - west
     - framer's abort and FCS-error flags
   * - ``in_cfg``
     - in
     - 1
     - west
     - the word belongs to a configuration packet
   * - ``eg_data``, ``eg_valid``, ``eg_sof``, ``eg_eof``, ``eg_abort``, ``eg_fcs_err``, ``eg_cfg``
     - out
     - as ingress
     - east
     - egress word, 6 cycles after the ingress word
   * - ``eg_trig``
     - out
     - 4
     - east
     - trigger of each sequencer, on the word on which it fired
   * - ``eg_arm``
     - out
     - 4
     - east
     - arm action of each sequencer, on the word on which it fired
   * - ``xt_out``
     - out
     - 4
     - east
     - equal to ``eg_trig``, to the top's cross-trigger router
   * - ``xt_in``
     - in
     - 4
     - east
     - routed cross-triggers from the top

The tile has no backpressure. A word presented on ``in_*`` in cycle ``t``
appears on ``eg_*`` in cycle ``t+6``, whether it is data, idle, a
configuration command or anything else. ``eg_trig`` and ``eg_arm`` are
single-cycle pulses aligned with the egress word on which their sequencer
fired. All ``eg_*`` fields of a non-command word equal the ingress fields six
cycles earlier. From the second cycle after ``rst_n`` falls, through the reset and for the 6
cycles after it, ``eg_*`` and ``xt_out`` are low. The word on ``in_*`` in the
first cycle with ``rst_n`` high is taken.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - west
     - core clock and asynchronous core reset
   * - ``ro_clk``, ``ro_rst_n``
     - in
     - 1 each
     - east
     - readout clock and asynchronous readout reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - east
     - scan shift enable; reset synchronizer bypass
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5 each
     - east
     - chains 0 to 3 thread the tile chains and the top's core flops, chain 4 holds the ``ro_clk`` flops
   * - ``st_data``
     - in
     - 512
     - west
     - stream ``s`` word at ``[64s+63:64s]``
   * - ``st_valid``
     - in
     - 64
     - west
     - stream ``s`` valids at ``[8s+7:8s]``
   * - ``st_sof``, ``st_eof``, ``st_abort``, ``st_fcs_err``, ``st_cfg``
     - in
     - 8 each
     - west
     - bit ``s`` belongs to stream ``s``
   * - ``ro_tdata``
     - out
     - 128
     - east
     - readout record
   * - ``ro_tvalid``, ``ro_tready``, ``ro_tlast``
     - out, in, out
     - 1 each
     - east
     - AXI4-Stream handshake and packet end
   * - ``ro_tid``
     - out
     - 3
     - east
     - stream of the record
   * - ``ro_tuser``
     - out
     - 2
     - east
     - record kind: 0 ring entry, 1 ring header, 2 configuration response, 3 aborted

Stream ``s`` feeds tile ``s``. Each ``st_*`` input is registered once in the
top's west strip before the tile, so a word on ``st_*`` in cycle ``t`` reaches
the tile's ``in_*`` in cycle ``t+1``.

Stream words
------------

A data word is a word with ``cfg`` low and at least one valid byte. A word
with no valid byte is idle, whatever its other fields, and is passed through
without effect. Valid bytes are packed from lane 0, and only the last word of
a frame may be partial.

A frame opens on a data word with ``sof`` and closes on a data word with
``eof`` (both on one word is a one-word frame). A data word with ``sof`` while
a frame is open abandons the open frame without a frame-end event. Data words
outside a frame take part in nothing but the delay line and capture.

Words with ``cfg`` high are configuration words. They are invisible to the
frame tracker, the history, the comparators, the events and the counters.

Configuration commands
----------------------

Every configuration word that has at least one valid byte is one command.
Configuration words with no valid byte are idle and get no response.

.. list-table:: Command and response word
   :header-rows: 1

   * - Bits
     - Field
     - Command
     - Response
   * - ``[63]``
     - response flag
     - 0
     - 1
   * - ``[62:60]``
     - operation
     - 1 write, 2 read
     - copied from the command
   * - ``[59]``
     - target
     - 0 tile, 1 top
     - copied
   * - ``[58:56]``
     - status
     - ignored (send 0)
     - see below
   * - ``[55:40]``
     - address
     - register address
     - copied
   * - ``[39:8]``
     - data
     - write data, ignored for reads
     - read data for an accepted read, else copied
   * - ``[7:0]``
     - check
     - CRC-8 of ``[63:8]``
     - CRC-8 of the response's ``[63:8]``

The check byte is CRC-8 with polynomial ``x^8 + x^2 + x + 1`` (0x07), initial
value 0, no reflection and no final XOR, over the 56 bits ``[63:8]`` taken from
bit 63 down to bit 8.

A command is carried out only if all of these hold, and is otherwise refused
with the first status that applies:

.. list-table:: Status codes
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - accepted
   * - 1
     - check byte wrong, not all eight bytes valid, or ``abort`` or ``fcs_err`` set on the word
   * - 2
     - response flag set, or operation other than 1 and 2
   * - 3
     - no register at the address, or a write to a read-only register
   * - 4
     - refused by the state of the block (top only: see the capture and BIST rules)

The tile carries out commands whose target bit is 0. It replaces each such
word on egress, in the same slot, by its response, with ``eg_cfg`` high and the
other egress fields copied from the command word. Commands with target 1 pass
through the tile unchanged, checked or not, and the top carries them out. A
refused command changes nothing.

At the top, a tile response produces a readout record if it answers a read
(operation 2) or has a non-zero status. A top command produces a record under
the same rule. Accepted writes produce no record.

Ordering
~~~~~~~~

A command travels down the tile pipeline with the stream. Each register is
written when the command reaches the pipeline stage that reads it, and a read
samples the register at that same stage. So a write takes effect exactly
between the word before the command and the word after it, and a read returns
the value that the word after the command would see. The exception is the
state of a sequencer (``SEQ_LEVEL``, ``SEQ_COUNT``), which can change on the
command's own word through ``xt_in``: a read returns it as it was before that
word. Two commands on one
register take effect in stream order, so a read after a write returns the
written value.

A counter read returns the count over all data words ahead of the command in
the stream, and none after it. The command word is not a data word, so no
word is counted in the cycle in which the counter is read.

Top commands take effect at the top between the egress word before the command
and the egress word after it, in the same sense.

Tile function
-------------

Frame tracker
~~~~~~~~~~~~~

Each data word in a frame has a word index, 0 for the ``sof`` word and one more
for each following data word (idle words in between do not count), saturating
at 8191, so a window with ``e`` of 8191 is judged on every later word of a long
frame. Frame byte ``8w + i`` is lane ``i`` of word ``w``. The frame length at
the ``eof`` word is the frame's number of bytes, saturating at 65535.

Events are flags of a data word in a frame:

.. list-table::
   :header-rows: 1

   * - Event bit
     - Name
     - Set on
   * - 0
     - frame end
     - the ``eof`` word
   * - 1
     - abort
     - a word with ``abort``
   * - 2
     - FCS error
     - a word with ``fcs_err``
   * - 3
     - length violation
     - the ``eof`` word, when the frame length is below ``LEN_MIN`` or above ``LEN_MAX``

Comparators
~~~~~~~~~~~

The tile has ``NUM_CMP`` comparators (14 in this design). Comparator ``c`` holds
a 64-bit value, a 64-bit mask, a 16-bit byte offset ``O``, an any-word flag and
an enable. Its window is the eight frame bytes ``O`` to ``O+7``, with window byte
``i`` compared with value byte ``i`` (``value[8i+7:8i]``).

The window is judged on the data word that holds its last byte, word index
``e = (O+7) >> 3``, and on no other word. With the any-word flag set, the word
index is ignored and the window is judged on every data word in a frame at the
same alignment, ``(O+7) mod 8``, so that it ends in lane ``(O+7) mod 8`` of
that word. A window with ``e`` above 8191 (offsets above 65528) is judged only
with the any-word flag.

The comparator hits on that word if it is enabled, every bit set in the mask
is equal in window and value, and every window byte whose mask byte is
non-zero is a valid byte of the same frame. A window byte that lies before the
frame's ``sof`` word, or beyond its last valid byte, is not valid. A frame that
ends before word ``e`` gives no hit.

Sequencers
~~~~~~~~~~

Each of the four sequencers has a current level (0 to 3) and an occurrence
count. The terms of word ``w`` are the ``NUM_CMP`` hits and four events of
``w``, and ``xt_in`` as seen with ``w`` (see the cross-trigger latency). Level
``L`` has a condition mask over the terms, an AND/OR mode, a 32-bit target
(0 counts as 1), a next level, and arm and trigger actions.

.. list-table:: Condition mask bits
   :header-rows: 1

   * - Bits
     - Term
   * - ``[15:0]``
     - comparator hits (bits at and above ``NUM_CMP`` read 0 and are not written)
   * - ``[19:16]``
     - events 0 to 3
   * - ``[23:20]``
     - ``xt_in[3:0]``

In OR mode the condition holds when any masked term is set; in AND mode when
every masked term is set and the mask is not zero. A zero mask never holds.

For each word, with the sequencer enabled and the condition true: if the count
is 1 the level fires, otherwise the count falls by one. When the level fires,
``eg_trig`` pulses on that word if the level's trigger action is set,
``eg_arm`` pulses if its arm action is set, the current level becomes the next
level, and the count is loaded with that level's target. So target ``N`` fires
on word number ``N`` on which the condition holds, counted from the level's
entry, and back-to-back occurrences are all counted.

A disabled sequencer is at level 0 with its count equal to level 0's target
(1 for a target of 0), following writes to that target, and never fires.
``SEQ_COUNT`` reads 1 for a target of 0. Enabling it, a restart, and the end of reset put it there too. A
write to a level's target is used at the next entry to that level; the running
count is not changed.

Counters
~~~~~~~~

Four 32-bit counters count the frame end, abort, FCS error and length
violation events. They wrap at 2^32. A write sets the counter to the written
value.

Cross-trigger latency
~~~~~~~~~~~~~~~~~~~~~

``xt_out`` equals ``eg_trig``. The top registers every ``xt_out`` bit and then
the selected bit for each ``xt_in`` bit, and the tile registers ``xt_in`` once.
A trigger pulse on the egress word of tile A in cycle ``T`` is a term of tile
B's sequencers for the word that appears on tile B's egress in cycle ``T+5``.
This holds for A equal to B as well.

Tile registers
--------------

All registers are 32 bits wide. Unused bits read 0 and ignore writes.
Reset values are 0 unless stated.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``TILE_INFO``
     - R
     - ``[7:0]`` NUM_CMP, ``[15:8]`` number of sequencers (4)
   * - 0x0001
     - ``LEN_MIN``
     - RW
     - ``[15:0]`` smallest frame length without violation
   * - 0x0002
     - ``LEN_MAX``
     - RW
     - ``[15:0]`` largest frame length without violation, reset 0xFFFF
   * - 0x0010 to 0x0013
     - ``COUNT_FRAMES``, ``COUNT_ABORTS``, ``COUNT_FCS``, ``COUNT_LENGTH``
     - RW
     - event counters
   * - 0x0100 + 16c + 0
     - ``CMP_VALUE_LO``
     - RW
     - value bytes 0 to 3 of comparator ``c``
   * - 0x0100 + 16c + 1
     - ``CMP_VALUE_HI``
     - RW
     - value bytes 4 to 7
   * - 0x0100 + 16c + 2
     - ``CMP_MASK_LO``
     - RW
     - mask bytes 0 to 3
   * - 0x0100 + 16c + 3
     - ``CMP_MASK_HI``
     - RW
     - mask bytes 4 to 7
   * - 0x0100 + 16c + 4
     - ``CMP_CTRL``
     - RW
     - ``[15:0]`` offset ``O``, ``[16]`` any word, ``[31]`` enable
   * - 0x0200 + 64q + 0
     - ``SEQ_CTRL``
     - RW
     - ``[0]`` enable; ``[1]`` restart, write 1 only, reads 0
   * - 0x0200 + 64q + 1
     - ``SEQ_LEVEL``
     - R
     - ``[1:0]`` current level of sequencer ``q``
   * - 0x0200 + 64q + 2
     - ``SEQ_COUNT``
     - R
     - occurrences still needed at the current level, reset 1
   * - 0x0200 + 64q + 16 + 4L + 0
     - ``LVL_COND``
     - RW
     - condition mask of level ``L``
   * - 0x0200 + 64q + 16 + 4L + 1
     - ``LVL_CTRL``
     - RW
     - ``[0]`` AND mode, ``[2:1]`` next level, ``[4]`` arm action, ``[5]`` trigger action
   * - 0x0200 + 64q + 16 + 4L + 2
     - ``LVL_TARGET``
     - RW
     - occurrence target

Comparator addresses exist for ``c`` below ``NUM_CMP`` only. A write to
``SEQ_CTRL`` puts the sequencer at level 0 with its count reloaded. When such a
write falls on a word on which the sequencer fires (through ``xt_in``), the
fire's pulses appear on that word and the sequencer is then at level 0.

Top function
------------

Timestamps
~~~~~~~~~~

One 48-bit counter in the core domain is cleared by the core reset and counts
every cycle, wrapping at 2^48. The timestamp of a word is the counter's value in the cycle in
which the word was on ``st_*``. Timestamps of two words of a stream differ by
the number of core cycles between them on ``st_*``.

Capture rings
~~~~~~~~~~~~~

Each stream has a ring of 256 entries in its own SRAM. An entry is written for
every egress word of the tile that has a valid byte or carries the selected
trigger, while the ring is armed or triggered.

.. list-table:: Ring entry and ring-entry record (``ro_tuser`` 0)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:0]``
     - data
   * - ``[71:64]``
     - byte valids
   * - ``[72]``, ``[73]``
     - ``sof``, ``eof``
   * - ``[74]``, ``[75]``
     - ``abort``, ``fcs_err``
   * - ``[76]``
     - configuration tag (``eg_cfg``)
   * - ``[77]``
     - trigger mark
   * - ``[79:78]``
     - spare, 0
   * - ``[127:80]``
     - timestamp

.. list-table:: Ring states
   :header-rows: 1

   * - State
     - Code
     - Behaviour
   * - idle
     - 0
     - empty; an arm command starts an empty ring and moves to armed
   * - armed
     - 1
     - entries written; the selected trigger marks its entry and moves to triggered
   * - triggered
     - 2
     - entries written until ``POST_COUNT`` more entries follow the trigger entry, then stopped; ``POST_COUNT`` is read when the trigger entry is written
   * - stopped
     - 3
     - holds its entries until the drain takes it
   * - draining
     - 4
     - entries read out, oldest first; back to idle once the readout port has accepted the packet's last beat. A top command whose word leaves the tile more than 4 core cycles after that acceptance finds the ring idle; an earlier one may find it still draining

The trigger source of stream ``s`` is ``eg_trig[TRIG_SEL]`` of tile ``s``. With
``ARM_SEQ`` set, an idle ring is also armed by ``eg_arm[TRIG_SEL]``; the word
that carries the arm pulse is the first one that can be written. After an arm
command, the first word that can be written is the egress word after the
command. A trigger with ``POST_COUNT`` 0 stops the ring on the trigger entry.
The stop command moves an armed or triggered ring to stopped; the clear command
moves an armed, triggered or stopped ring to idle and discards its entries. A
stop on a ring in another state, or a ``CAP_CMD`` write with no bit set, is
accepted and does nothing. A ``CAP_CMD`` write with more than one bit set
carries them out in the order arm, stop, clear; if any of them is refused, the
whole command is refused and changes nothing.

A command word itself is written to the ring under the state before it takes
effect, and counts toward ``POST_COUNT`` like any entry. Configuration words
with a valid byte are written like data words, with the configuration tag set.
Only the first trigger after an arm marks an entry; later triggers are
ignored. A trigger on the word that arms the ring through ``ARM_SEQ`` is
ignored. A word that carries an ignored trigger, including the arming word, is
still written, unmarked, and counts toward ``POST_COUNT`` while the ring is
triggered.

Drain and readout records
~~~~~~~~~~~~~~~~~~~~~~~~~

Stopped rings are drained one at a time, in round-robin order of stream
numbers. After either reset the order starts from stream 0. A drain is one packet on ``ro_t*``, all with ``ro_tid`` equal to the
stream: a header beat, then the entries oldest first, with ``ro_tlast`` on the
last beat. If fewer than 256 entries were written since the arm, the entries
are those written; otherwise the ring holds the newest 256.

.. list-table:: Ring header record (``ro_tuser`` 1)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[8:0]``
     - number of entries that follow (0 to 256)
   * - ``[17:9]``
     - position of the trigger entry among them, counted from 0, or 0 without one
   * - ``[18]``
     - a trigger entry is present
   * - ``[19]``
     - older entries were overwritten
   * - ``[127:20]``
     - 0

A header with zero entries carries ``ro_tlast`` itself.

Each configuration response record is a packet of one beat: ``ro_tuser`` 2,
``ro_tlast`` 1, ``ro_tid`` the stream, ``ro_tdata[63:0]`` the response word and
``ro_tdata[127:64]`` zero. Responses wait in a FIFO of 8 entries per stream. A
response that finds its FIFO full is dropped and counted in ``DROP_COUNT``.
The host keeps at most 8 commands that produce records (reads, and any
command that is refused) outstanding per stream, and issues at most one such
command per stream every 16 cycles, so no response is dropped in normal use.

Response FIFOs and the drain share the readout FIFO in round-robin order of
packets. A packet once started is finished before any other, so no two
packets are interleaved on the port. The order of packets from different
sources is free. Packets of one source keep their order, and every waiting
source is served within nine packets.

Cross-trigger routing
~~~~~~~~~~~~~~~~~~~~~

Bit ``i`` of tile ``s``'s ``xt_in`` is driven from the source selected by field
``i`` of stream ``s``'s ``XT_SEL``: source ``4u + q`` is ``xt_out[q]`` of tile
``u``. A disabled field drives 0. The latency is in the tile section. An
``XT_SEL`` write routes the pulses of egress words from the second cycle after
the command's own egress word.

BIST
~~~~

A write of 1 to ``BIST_CMD`` from any stream starts a March C- test of all
eight SRAMs in parallel. The start is accepted only while every ring is idle,
the drain is idle, and the response and readout FIFOs are empty, and is
refused with status 4 otherwise. A record already on offer at the port does
not refuse a start. An accepted start sets running and clears done and
failed. A ``BIST_STATUS`` read in the same cycle on another stream returns the
status before the start. When several commands meet in one cycle at
the top, a BIST start is judged first: an arm command of any stream in the
same cycle as an accepted start is refused with status 4. From the accepted
start until the march has finished, arm commands are refused with status 4,
and triggers and arm pulses are ignored. After the march every ring is idle
and empty. ``BIST_STATUS`` gives the result.

Top registers
-------------

Top registers are reached with target 1 through the stream's own tile. Those
marked global are shared by all streams. A read of a write-only register is
accepted and returns 0. Two BIST starts in one cycle start one march, and both
are accepted. A start while a march runs is refused with status 4.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``CAP_CFG``
     - RW
     - ``[7:0]`` ``POST_COUNT``, ``[9:8]`` ``TRIG_SEL``, ``[10]`` ``ARM_SEQ``
   * - 0x0001
     - ``CAP_CMD``
     - W
     - ``[0]`` arm (refused with status 4 unless idle and no march is pending or running), ``[1]`` stop, ``[2]`` clear (refused with status 4 while draining)
   * - 0x0002
     - ``CAP_STATUS``
     - R
     - ``[2:0]`` ring state, ``[11:3]`` entries written (saturating at 256), ``[12]`` overwritten
   * - 0x0003
     - ``XT_SEL``
     - RW
     - field ``i`` at ``[6i+5:6i]``: ``[4:0]`` source, ``[5]`` enable
   * - 0x0004
     - ``DROP_COUNT``
     - RW
     - ``[15:0]`` responses dropped on a full FIFO, saturating; a write clears it
   * - 0x0005
     - ``MISS_COUNT``
     - RW
     - data words of the stream not written because the ring was idle, stopped or draining, 32 bits, saturating; a write clears it
   * - 0x0010
     - ``BIST_CMD``
     - W, global
     - ``[0]`` start
   * - 0x0011
     - ``BIST_STATUS``
     - R, global
     - ``[0]`` running, ``[1]`` done, ``[2]`` failed, ``[15:8]`` failing SRAMs, one bit each

Resets of one domain
--------------------

Core reset alone (``rst_n`` low, ``ro_rst_n`` high):

* Tiles, rings, response FIFOs, the drain, the timestamp and the write side of
  the readout FIFO are cleared; every ring is idle and empty.
* Stream words are dropped while the core domain is in reset.
* On the port, a beat already offered stays offered, unchanged, until it is
  accepted. If a packet is then still open, one terminating beat follows
  (``ro_tuser`` 3, ``ro_tlast`` 1, ``ro_tid`` of the packet, data 0). No other
  beat follows until the core domain is out of reset and has new records.

Readout reset alone (``ro_rst_n`` low, ``rst_n`` high):

* ``ro_tvalid`` is low while the readout domain is in reset, and the readout
  FIFO is emptied.
* A ring that was draining stays stopped with its entries, and is drained again
  from its header once the reset ends. This holds also when the drain had read
  every entry but the port had not accepted its last beat. A readout reset
  within 4 core cycles after the port accepted a drain's last beat may also
  drain that ring again, because the acceptance has not yet reached the core
  domain.
* Responses still in the per-stream FIFOs are kept; those already in the
  readout FIFO are lost.

The readout FIFO and the drain are held in reset while either reset is
asserted, and the FIFO's write side is released only after its read side is
out of reset.

The end of a reset is counted in edges of its own clock. Edge 1 is the first
rising edge at which the reset pin is sampled high. After a core reset, the
first stream word taken is the one on ``st_*`` at edge 4, and its timestamp
is 1; earlier words are dropped. After a readout reset, ``ro_tvalid`` may rise from edge 3 of
``ro_clk``. Configuration commands in the first word taken are carried out like
any other.

Places where requests meet
--------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write and read of one register
     - carried out in stream order
   * - counter read on a stream with events
     - counts exactly the data words ahead of the command
   * - write to a running sequencer's level
     - condition, mode, actions and next level apply from the next word; the target at the next entry to the level
   * - response to a full response FIFO
     - dropped and counted in ``DROP_COUNT``
   * - BIST start while any ring is not idle, or the drain or a FIFO is busy
     - refused with status 4
   * - BIST start and an arm command in one cycle
     - start accepted, arm refused with status 4
   * - arm, trigger or arm pulse during a march
     - refused or ignored
   * - two stopped rings at once
     - drained in round-robin order, one packet at a time
   * - drain and responses ready together
     - round-robin by packet, no interleaving
   * - readout reset during a drain
     - ring drained again from its header after the reset
   * - core reset during a drain
     - offered beat held until accepted, then one terminating beat
