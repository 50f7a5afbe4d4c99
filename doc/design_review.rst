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
       400 um trunk add about 0.43 ps per ps of extra wire. On the routed
       top of ``build-3`` the worst pair is 52.3 ps at FF (tile 2 at
       366.5 ps against the shared gates half at 314.2 ps), and 47.8 ps
       without the gates half. The strip rows run 26 to 48 ps ahead of the
       tiles at FF, against 10 to 30 ps at SS. Release 1.1's top gives
       54.2 ps at FF (the same pair).
     - fails as a balance after routing; hold and port skew still met
     - the port skew and hold checks judge it; hold cells of class "port"
       cover the strip rows
     - ``make clock-balance-top`` on the routed top, sign-off hold at FF
       (+14.9 ps) and port skew (36.5 ps)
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
     - Electromigration on the trunk. The routed tree nets of ``build-3``
       are all at the default width of their layers. The largest current
       is on ``clk_spine_net`` (BUFx24, 299 um on M5 and M7, 60 fF): 0.46
       mA rms and 3.4 mA peak at TT for 25 ps edges, 19 mA/um on M5. The
       port net carries 0.10 mA rms, since a repair buffer splits it from
       the spine. The kit's technology LEF gives no current density
       limit, so nothing judges these figures.
     - unjudged, no kit limit
     - none
     - ``make trunk-current-top`` (figures only)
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

Later moves of the tree stage and the ECO
-----------------------------------------

Two later changes move clock sinks: the tree stage moves a far sink to the
nearest leaf of its own tree within 80 um before it tries a halfway
buffer, and the ECO moves a register that is still short of hold, and
whose leaf can take no delay, to a later leaf of the same tree within
30 um. Rows CK-17 to CK-28 were worked from the code, the logs and the
sign-off reports of ``build-3``, with no new run, apart from the arrival
table of ``make clock-balance-top`` on the same database.

.. list-table::
   :header-rows: 1
   :widths: 6 40 16 24 14

   * - Id
     - Case
     - Verdict
     - Action
     - Covered by
   * - CK-17
     - A far sink lands in another group's balance. A tree is the tree
       builder's root net, one per free half or strip row, and a sink looks
       only at leaves of its own tree. In ``build-3`` the two moved sinks
       (stream 1 ``post_left[1]``, 4.8 um, and stream 6 ``fill[2]``,
       1.8 um) arrive with their new leaves within 0.4 ps at sign-off.
     - holds
     - none
     - ``make clock-balance-top``, tree stage log
   * - CK-18
     - A gated register moved behind another clock gate, or onto
       ``ro_clk``. Gated registers hang on gate outputs and gates-half nets,
       which never have the ``clknet_leaf_`` form that both moves search,
       and ``ro_clk`` leaves have another form. The ECO's far buffer is
       driven from the pin's own net. No move can change function.
     - holds
     - a check that both leaves share a root would keep this true if the
       tree builder's names change
     - none (the scan shift simulation runs with every gate open)
   * - CK-19
     - Strip rows and ``ro_clk`` are outside both moves, because their
       leaf names don't match. A far strip register would still get the
       halfway buffer that left ``fill[2]`` 98 ps late, against the port
       skew limit of 44.45 ps. ``build-3`` had none.
     - at risk
     - find a tree's leaves by walking from its root, and never put a
       halfway buffer on a port register
     - sign-off port skew, the ECO's port skew report
   * - CK-20
     - Port registers the flow doesn't list. Sign-off counts 620 port
       registers on ``clk``: the 616 strip registers and the four scan
       chain ends that drive ``scan_out``. The worst of all is a chain end
       (``u_readout.g_slot[5].stored[108]``, 36.5 ps at FF). The flow lists
       only the ``st_*`` registers, so its port step and both moves ignore
       the chain ends. Today they are all gated and can't move. In release
       1.2 the ECO's hold step met ``scan_out[3]`` among its hold endpoints
       and read no net for it in the database; it now holds such an
       endpoint back by name (commit e928c84).
     - holds, at risk if the chains are stitched again
     - add the ``scan_out`` drivers to the flow's port register list
     - sign-off port skew
   * - CK-21
     - Clock slew after a move at the tree stage. The 80 um reach has no
       slew, load or arrival check, and ``top-12`` read 82 ps at TT on
       routed sinks about 100 um from their leaf. The moved pins of
       ``build-3`` read 15.2 and 18.4 ps at TT.
     - holds in ``build-3``, at risk near the reach
     - derive the reach from the 60 ps TT limit, or estimate the slew at
       the new leaf before the move
     - the ECO's TT clock pass, sign-off clock slew at TT
   * - CK-22
     - SS against FF scaling of a move. The later-leaf delta is cells
       (two BUFx4 of round 1): 55.2 ps at SS, 39.8 at TT and 30.9 at FF,
       a ratio of 0.56, where the step predicted 54.7 and 27.7. A long
       wire at the tree stage scales less, since the kit has one RC set.
     - holds for cells, at risk for long tree-stage moves
     - read the candidate leaf's arrival at SS and FF at the tree stage and
       prefer one within about 10 ps of the old leaf
     - tree-stage hold repair, sign-off hold at FF
   * - CK-23
     - The ECO's halfway BUFx8 on a far pin has no room check, unlike the
       skew and port delays. Round 1 gave ``u_drain.header[19]`` one
       (67.9 to 22.3 ps of slew at TT), and it now arrives 40.0 ps after
       its former siblings at SS and 23.2 ps at FF. Round 2 did the same
       to stream 0 ``write_ptr[1]`` (39.5 and 25.0 ps).
     - holds in ``build-3``, at risk
     - try the own-tree move first, else apply the same room check
     - the ECO's setup and hold steps, sign-off setup and hold
   * - CK-24
     - The later-leaf move chose a leaf 54.7 ps later for a 13.1 ps
       shortfall. It takes the least-late qualifying leaf but sets no upper
       bound, and within 30 um only leaves that the skew step had already
       delayed are 13 ps later, so the steps come one BUFx4 (about 27 ps)
       at a time. The four moved registers had 201 to 375 ps of launch
       slack, so setup didn't suffer.
     - at risk, overshoots by 41.6 ps at SS
     - cap the added delay at the shortfall plus the setup margin, or
       drive the short registers from a BUFx4 of their own
     - the ECO's hold step, sign-off hold at FF
   * - CK-25
     - Scan shift hold into a register moved later. The step reads hold on
       every data pin, SI included. It predicted ``count[3]`` at 20.9 ps
       and ``count[5]`` at 19.7 ps, and the next hold step found both SI
       pins under 15 ps and added a hold cell to each: the prediction was
       at least 5 ps optimistic, because it samples one register a leaf on
       parasitics from before the moves.
     - holds after repair
     - time again after each move and undo one that leaves hold under the
       margin
     - the ECO's hold step, sign-off hold at FF in shift
   * - CK-26
     - Load and slew of the receiving leaf, which the later-leaf step
       doesn't check. Leaf 18 of stream 7 took four registers and now has
       14 on a BUFx8, at 20.8 to 23.5 ps at TT.
     - holds
     - none
     - the next round's TT pass, sign-off clock slew at TT
   * - CK-27
     - Moves across ECO rounds. A later round can strengthen the new
       leaf's driver or give a moved register a far buffer, and no round
       keeps a record of earlier moves. In ``build-3`` round 2 added a far
       buffer on a leaf that round 1 had upsized (55.9 ps estimated,
       63.5 ps extracted). Round 4 moved nothing.
     - holds in ``build-3``, at risk
     - list moved registers in each round's report and keep them out of
       later moves
     - each round's estimate, sign-off
   * - CK-28
     - SRAM clock pins. Neither move touches them, and each hangs alone on
       its stream's SRAM net. Sign-off's 60 ps clock slew check counts the
       register pins and not the 16 macro clock pins. Six of the eight
       SRAM clock pins are 64.5 to 109.3 ps at TT (stream 6 at 109.3 ps,
       wire-made), within the SRAM view's own 227 ps limit.
     - the moves hold, SRAM clock slew is outside the 60 ps check
     - state which limit applies at macro clock pins, and if it is 60 ps,
       place each SRAM's clock buffer beside its pin
     - none for a 60 ps limit
