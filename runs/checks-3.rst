checks-3: own checks on the final top
=====================================

The project's own checks on the final top of ``top-8`` (netlist
``build/top_fix/6_final.v`` written by ``flow/top/final.tcl``, and sign-off's
``layout/final.v`` and extracted SPEF of both levels), with the final tile of
``tile-8``:

* ``make scan-top fourstate-top vt-top`` with the top's netlist from the
  final stage,
* ``make flat-timing ir-maps-top`` on the outputs of the top's sign-off run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (Icarus, about 35 minutes)
     - ``CHECK scan_top PASS chain lengths 13890 13899 13898 13899 161``;
       277,475 cells, 55,747 flops, none off a chain; each core chain's
       length is eight tile chains of 1,429 to 1,430 flops and a run of
       about 2,450 of the top's flops
   * - four-state reset
     - ``CHECK fourstate_top PASS 0 unknown control samples`` (277,475 cells,
       7 control bits sampled in 64 cycles after reset)
   * - SLVT share, top with its eight tiles
     - ``CHECK vt_top PASS 5.7% SLVT of 277467 cells (limit 28%)``
   * - IR maps
     - worst 4.86 mV on VDD (0.695%) and 6.40 mV on VSS (0.914%), red at
       1.9% (``runs/top_ir_vdd.png``, ``runs/top_ir_vss.png``)
   * - flat timing, both netlists, each level's extracted SPEF, every tile
       instance
     - ``CHECK flat_timing FAIL setup -0.117 ns hold -0.063 ns``

Flat timing, by mode and corner::

    func   SS  setup   -0.117 ns  hold   -0.058 ns  unannotated drivers 4696
    func   FF  setup    0.167 ns  hold   -0.063 ns  unannotated drivers 4696
    shift  SS  setup    0.121 ns  hold   -0.058 ns  unannotated drivers 4696
    shift  FF  setup    0.455 ns  hold   -0.063 ns  unannotated drivers 4696

What it shows:

* Hold from the top's stream registers into the tiles' ingress registers
  misses by up to 63 ps at FF (``u_ingress.in_data[236]`` to
  ``g_tile[3].u_tile/u_ingress.word_data[44]``), and by 58 ps at SS. The
  top's sign-off, which times each tile by its Liberty view, passes these
  paths. The tile's view therefore read hold at its stream pins about
  60 ps easier than the tile's own tree and wires give. The cause: the views
  stage (``flow/tile/views.tcl``) extracted the routed tile and wrote the
  SPEF, but never read it back, so the timing model saw no wire delay. Its
  clock tree paths were 149.5 to 205.7 ps at SS; with the SPEF read back they
  are 194.5 to 275.2 ps (87.1 to 118.8 against 118.3 to 167.0 ps at FF).
  The stage now reads it, and the views were written again (``top-8``
  gives the top's timing on them). The top's tree was balanced against the
  old views, so its tiles' registers clock later than planned.
* Setup misses only on the stream inputs (``st_data[490]``, ``st_valid[41]``
  ...), by 117 ps at SS. The port budgets count from the mean clock arrival,
  which flat timing takes over the tiles' registers too; the top's sign-off
  reads 38 ps for ``st_data[490]``.
* The 4,696 unannotated drivers are all outputs of clock-load cells
  (``clkload*``), which drive no net. The check counts any unannotated
  driver as a failure, so these alone would fail it; the slack above fails
  it in any case.

Not run: the top's power report (``make power-report-top``). Its Verilator
build of the gate-level top had not finished after 40 minutes and 10.7 GB,
and was stopped while the top was routing (``top-7``); sign-off's power check
of the top passes on the virus run (``top-8``).
