tile-7: the delay line kept as registers
========================================

The sign-off ``rtl`` check of ``tile-4`` failed with 369 registers unpaired
on each side (RTL ``u_delay.stage_data[4][*]`` against netlist
``g_cmp[0].u_cmp.offset[*]``) and 3,604 of 5,370 next states different, while
``equiv`` and ``gatesim`` passed.

The cause is in synthesis, not in the RTL. The slang front end turned the
delay line's unpacked stage arrays (``stage_data``, ``stage_valid``,
``stage_flags`` and ``live``, each ``[2:5]``) into Yosys memories, the tile's
only ones. Yosys widened ``stage_data`` into two 128-bit words named
``stage_data[1]`` and ``stage_data[2]``. Read from the D pins of the
synthesized netlist, netlist ``stage_data[1][b]`` is RTL stage 2 and
``[1][64+b]`` stage 3, netlist ``stage_data[2][b]`` stage 4 and ``[2][64+b]``
stage 5. The check pairs by name, so stages 4 and 5 found no partner, and the
command fields that they carry spread the difference to every configuration
register of the comparators and sequencers. Both netlists hold 5,719 flops;
nothing was merged.

With ``SYNTH_SLANG_ARGS = --no-implicit-memories`` the arrays stay registers.
The ``rtl`` check alone on a database of that synthesized netlist passed every
register, output, clock and reset item; 9 of 17,240 points rest on random
cycles (the CRC remainder ``u_config.remainder2`` and ``u_delay.eg_data[1]``),
which the check reports as a note. The netlist has 26,080 cells and
3,777.4 um2 against 26,140 and 3,774.8 um2 before.

The tile was rebuilt from synthesis with the flag and with the margins of
``tile-6`` at global route (``tile-8``).
