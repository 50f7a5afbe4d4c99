bench-3: top bench bookkeeping and one more mutant caught
=========================================================

Two faults of the top bench, both outside the RTL, were found with seeds that
are not committed runs.

``+test=sequencers +seed=7`` (and seeds 2, 12, 16 and 17) failed::

    got a00242000186a0bf, expected a00202000186a077

* The host sent a second arm to a ring that the model still showed idle,
  since the model sees an arm about 8 cycles after it is sent. The RTL
  refused it, as specified, and its refusal was a response that the host had
  not counted as outstanding. The host then let a stream's response FIFO
  overrun, the RTL dropped two reads, as specified, and a later read with the
  same value matched one of the stale records.
* ``wind_down`` sent a clear to a triggered ring one entry short of its
  post-trigger count. The clear word is itself that entry, so it met a
  stopped ring, which the specification leaves open.

The host now sends no second arm within 16 cycles of the last, winds such a
ring down with a stop, and the model counts records issued with eight or more
outstanding; ``test_sequencers`` fails on any. A bench with only that count
added failed seeds 1 to 8, so the count catches the first fault. All 12
committed runs and sequencers seeds 1 to 20 pass.

The mutants check then caught 26 of 30. Survivor 5, a comparator's
byte-valid flag stuck at 1, was observable but never exercised: eight window
epochs were added to ``+test=sequencers`` in which every comparator's masked
byte is invalid and zero. The other three survivors do not reach the top's
ports:

* a ring address bit flipped alike for the ring's writes and the drain's
  reads (flipping the drain reads alone fails 10 of 12 runs);
* a tile word released one cycle early after a core reset, while the top's
  input stage is still in reset and clears its control bits;
* the readout FIFO's read side released one ``ro_clk`` cycle earlier after a
  readout reset, within what the specification allows.

=================  =============  =============
Mutants            before         after
=================  =============  =============
all                26 of 30       27 of 30
control            20 of 20       20 of 20
=================  =============  =============

Run: ``signoff run signoff/trg_top.toml --only lock,design,bench,coverage,mutants``.
