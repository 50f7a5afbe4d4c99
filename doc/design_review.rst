Ariege-TRG design review
========================

The plan was reviewed before any design work by readers who had no part in
it and had only the statement of work and the plan. They worked concrete
cases through it (area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards) and reported only faults they could show. Rows DR-1 to DR-12
are their findings. Rows DR-13 to DR-17 come from a second reading of the
plan. Every fix is now in the plan or in the interface specification.

Severity is high for wrong data or a protocol breach at a port in normal use,
medium for a fault in a special case or a budget that cannot be met, and low
for a fault that needs an unusual sequence to show. The last column names
the bench run (``+test=NAME`` of the tile or top bench) or the check that
covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 32 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An idle word inside a frame breaks a match. At about 40 Gb/s on a
       72 Gb/s bus, 44% of slots are idle. A comparator at frame offset 5
       needs bytes 5 to 12, and with an idle word between words 0 and 1 the
       two-word history never holds both.
     - high
     - The history and the frame byte offset advance only on words with a
       valid byte, and a hit counts only when the history advanced. The
       delay line still moves every cycle.
     - tile ``+test=idle_match``
   * - DR-2
     - Responses outrun the readout port. A stream can carry 1.125 G
       commands/s against 0.625 G records/s, and eight streams programming
       at once leave about 760 records waiting. With ``ro_tready`` low no
       FIFO depth is enough.
     - high
     - Only reads and refused commands make records. Each stream has an
       8-entry response FIFO and the host rule limits its reads. A response
       that finds its FIFO full is dropped and counted in ``DROP_COUNT``.
     - top ``+test=overflow``
   * - DR-3
     - Clock gates block the synchronous reset. No write enable is active in
       reset, so gated registers keep unknown or old values, ``eg_trig`` is
       unknown after reset, and a reset in mid-traffic leaves old masks live.
     - high
     - The enable of every clock gate is ORed with the synchronized reset.
     - four-state reset simulation (``scripts/fourstate``), tile
       ``+test=reset_values``, top ``+test=core_reset``
   * - DR-4
     - A reset of one domain breaks the crossing FIFO. A core reset moves the
       Gray write pointer by several bits at once, and the read side sees 27
       entries and sends old beats. A readout reset alone is not seen by the
       drain, which resends entries and never restarts.
     - high
     - Each reset is also synchronized into the other domain. Both FIFO
       sides and the drain are held in reset while either reset is asserted,
       and the write side is released after the read side. An open packet is
       closed with one aborted beat.
     - top ``+test=core_reset``, ``+test=readout_reset``
   * - DR-5
     - A corrupt or aborted configuration packet is carried out. A flipped
       address bit in word 1 writes a sequencer before the FCS error arrives
       with the last word.
     - medium
     - Each command carries a CRC-8 check byte and runs only with a good
       check, all byte valids set and no abort or FCS error on its own word.
       Otherwise it is answered with an error and changes nothing.
     - tile ``+test=bad_command``
   * - DR-6
     - The single BIST for all SRAMs meets live rings. A start during
       capture or drain destroys pre-trigger history and sends march data
       out as ring entries, or loses march writes and reports a good SRAM
       as bad.
     - medium
     - A start is accepted only while every ring is idle and the drain and
       FIFOs are empty. During the march arm commands are refused and
       triggers ignored, and afterwards every ring is empty.
     - top ``+test=bist``, on RTL and on the final netlist
   * - DR-7
     - A write overtakes older words. A command right behind a matching word
       rewrites the comparator before that word reaches the compare stage.
     - medium
     - The command moves down the pipeline with the stream and writes each
       register at the stage that reads it.
     - tile ``+test=ordering``
   * - DR-8
     - The occurrence count is one cycle stale. With target 2 and the
       condition true in two back-to-back cycles the level never fires, and
       a level change uses the old level's target.
     - medium
     - The count is a down-counter loaded with the target. Its terminal
       flags, and the next level's target-equals-one flag, are kept in
       registers.
     - tile ``+test=sequencer``
   * - DR-9
     - The tile's east band is too small. An 18 x 51 um band at 52% holds
       477 um2, and its registers alone need about 495 um2. The tile has
       about 5,150 flops rather than 4,000, so a 128 x 51 um tile is at 54%
       before scan and repair.
     - medium
     - Every band is sized from its register and cell counts, and the
       outline from the synthesized area with its measured growth (about
       140 x 56 um, die about 214 x 524 um).
     - floorplan check of utilization per band and of the routed tile
   * - DR-10
     - The first IR split, 0.8% tile and 1.6% top, fails at the top. At an
       estimated 2.1 W/mm2 the top drops about 1.7%, while the tile uses
       about 0.3% of its 0.8%.
     - medium
     - The split is 0.5% tile and 1.9% top. Metal is added at the top first,
       and the tile's power comes from its virus run.
     - ``signoff`` ir at both levels on the virus activity
   * - DR-11
     - A disabled comparator or sequencer keeps a hit or trigger at 1 behind
       its gated clock, and fires on an unrelated word once enabled again.
     - low
     - Hit, trigger and arm registers are not gated and are cleared while
       their unit is disabled.
     - tile ``+test=disable``
   * - DR-12
     - The top grid does not reach the SRAMs. Their supplies are M4 stripes
       under an M1 to M4 obstruction, and the grid over the tiles is M7 to
       M9.
     - low
     - A macro grid of M5 straps crosses each SRAM's M4 stripes, with M6 and
       M7 above.
     - ``signoff`` grid and ir at the top
   * - DR-13
     - A readout reset loses the end of a finished drain. Ring 0 drains with
       ``ro_tready`` low. Its last four entries, with ``ro_tlast``, are
       already in the crossing FIFO, so the core side takes the drain as
       complete and the ring can be armed again. A readout reset then empties
       the FIFO, and the four entries and ``ro_tlast`` are lost.
     - high
     - The ring stays in draining, intact, until the ``ro_clk`` side reports
       its last beat accepted. After a readout reset it is drained again from
       its header.
     - top ``+test=readout_reset``
   * - DR-14
     - A response lands inside a ring packet with the same ``ro_tid``.
       Round-robin between responses and drain beats puts a stream 2
       response between entries 100 and 101 of ring 2. With ``ro_tlast`` set
       the receiver ends the ring packet early, and without it the response
       joins the packet.
     - high
     - The round-robin grant is held to the last beat of a packet, and every
       response is a one-beat packet with ``ro_tlast``.
     - top ``+test=workload`` and ``+test=drain`` (no interleaving is asserted in every run)
   * - DR-15
     - Idle slots inside a configuration packet are answered as refused
       commands. About 44% of slots are idle. If ``in_cfg`` stays high
       through a packet, each idle slot is a tagged word without all valids,
       gets an error response, and the responses flood the FIFOs.
     - medium
     - A slot with no valid byte is never a command, whatever ``in_cfg`` is.
       Only words with some but not all bytes valid are refused.
     - tile ``+test=idle_match``, ``+test=bad_command``
   * - DR-16
     - A core reset changes or withdraws a readout beat that waits for
       ``ro_tready``, which AXI4-Stream forbids.
     - high
     - The output beat and the packet-open flag are ``ro_clk`` registers
       reset only by ``ro_rst_n``. An offered beat is held until accepted,
       and a terminating beat follows if the packet is still open.
     - top ``+test=core_reset``
   * - DR-17
     - A BIST start and an arm command from another stream are accepted in
       the same cycle, so ring 3 writes while the march uses its SRAM.
     - medium
     - The start is judged first, and an arm in the same cycle is refused
       with status 4. Arming is blocked in every capture unit before the
       march begins.
     - top ``+test=bist``

The review found no fault in the ring entry layout, the six-cycle latency
count, the trigger's place in the ring, the stream register stage at the
top, the sequencer loop (about 460 ps of 889 ps at SS), the crossbar stage
(about 400 ps), the cross-trigger router, the drain path from the farthest
SRAM, or the pin counts.

Top clock structure
-------------------

The clock structure of the plan (section Clocking) was worked through by
cases from the statement of work and the plan alone, with cell figures
estimated where the plan gives none (clock-to-output 50 ps at SS and 25 ps
at FF, cells at 0.55 to 0.60 of their SS delay at FF, wires about the same).
Rows CK-1 to CK-14 are those cases; CK-15 and CK-16 were found later in
the paths of ``top-12``. The last column names the run or check
that shows each one.

.. list-table::
   :header-rows: 1
   :widths: 6 40 16 24 14

   * - Id
     - Case
     - Verdict
     - Action
     - Covered by
   * - CK-1
     - Balance at SS. The groups come in at 598 to 626 ps against the
       tiles' registers at 603 to 611 ps.
     - holds
     - none
     - arrival table by group, ``top-12`` tree and global route
   * - CK-2
     - Balance at FF. The BUFx4 chains are cells and shrink more than the
       tile path's trunk wire, so the worst pair (a tile register against a
       top group) is 32 ps apart at placement, and routing detours on the
       400 um trunk add about 0.43 ps per ps of extra wire.
     - holds at placement, at risk after routing
     - the port skew and hold checks judge it
     - arrival table at FF at global route (``top-12``), sign-off hold at FF
   * - CK-3
     - Strip row into tile ingress, setup at SS. The pin is reached about
       130 ps after the ingress mean against the tile's 400 ps.
     - holds, about 270 ps
     - none
     - flat timing at SS
   * - CK-4
     - Strip row into tile ingress, hold. The two share only the port
       buffer, so OCV on about 340 ps per side at FF leaves each of the 616
       paths about 40 ps short before repair. Neither level's own sign-off
       sees the whole path.
     - fails before repair
     - hold cells on the top side, counted as class "port"
     - hold cells by class, flat timing for hold at SS and FF
   * - CK-5
     - Tile egress into its capture cluster. Setup uses about 85 ps of the
       355 ps output budget; hold at FF has 3 to 16 ps with the shared row
       tap.
     - holds
     - none
     - sign-off setup at SS and hold at FF
   * - CK-6
     - Scan shift from tile to tile at FF. The worst hop (tiles 3 and 4)
       needs 47 ps against about 63 ps.
     - holds, 13 to 16 ps
     - none
     - sign-off hold at FF in ``shift``
   * - CK-7
     - Scan shift between the top's groups. OCV and skew need about 78 ps
       against a 25 ps clock-to-output.
     - fails before repair
     - hold cells, counted as class "scan shift"
     - hold cells by class, scan shift simulation
   * - CK-8
     - Gated against free registers. If the gates half were balanced on the
       gates' clock pins, every gated register would come one gate delay
       late and every free-to-gated scan hop would miss hold.
     - at risk
     - the gates half is balanced on its gated registers, not on the gates
     - arrival table, gates and free halves listed apart
   * - CK-9
     - Clock gate enable from a register, with the gate at the end of the
       tree (its clock one gate delay ahead of its registers). About 700 ps
       remain for the enable logic and the fanout that the split adds.
     - holds
     - none
     - clock gating setup at SS
   * - CK-10
     - SRAM input hold at FF. The lead is cells on both sides and shrinks to
       about 0.58 of its SS value, so 60 ps at SS leaves -21 to -6 ps of
       slack. At least about 90 ps at SS is needed.
     - fails at 60 ps, marginal at 80 to 90 ps
     - lead set from its FF value (70 ps at FF or 100 ps at SS)
     - SRAM lead at SS and FF printed by the tree stage, sign-off hold at FF
   * - CK-11
     - SRAM read into the shared logic. The crossing FIFO is in the shared
       group, so the read gains the lead against the shared root only (at
       worst 32 ps, not 60 ps). About 400 ps remain.
     - holds
     - none
     - sign-off setup at SS
   * - CK-12
     - Cross-trigger router (490 um from tile 0 to tile 7, 32:1 selection)
       and the BIST interlock (stream 0 to stream 7 configuration units,
       443 ps of work from a registered command word).
     - holds, about 490 ps and 290 ps
     - none
     - sign-off setup at SS, flat timing
   * - CK-13
     - One port buffer drives all three branches. A load change on one
       moves every group.
     - at risk
     - one port buffer per branch
     - ``top-13`` tree stage
   * - CK-14
     - Electromigration on the trunk. At minimum width the port net carries
       about 0.4 mA rms, which no check of the flow judges.
     - at risk, unchecked
     - none yet
     - none
   * - CK-15
     - Delay chains after a split. Each chain buffer that only one side of a
       path has is derated apart on launch and capture, so two groups under
       one root with chains of their own lose 5% of both chains on each
       path between them (about 25 ps for the shared halves in ``top-12``).
     - fails in ``top-12``
     - delay common to a root's groups goes ahead of the root
     - ``top-14`` tree stage (common delay by root), sign-off setup at SS
   * - CK-16
     - Clock gates under the tree builder. It takes gates for macros, and in
       one half hung 16 of them on a leaf buffer 40 um away (94 ps), so the
       half's gates spread over 84 ps and a balance on its mean left some
       gates 110 ps early after routing.
     - fails in ``top-12``
     - gates halves built by position, four gates a buffer; a chain per
       early gate against the target
     - ``top-14`` tree stage (gate register means at SS), sign-off setup
