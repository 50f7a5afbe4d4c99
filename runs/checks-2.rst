checks-2: own checks on the final tile
======================================

The project's own checks ran on the final netlist, database and sign-off
outputs of the rebuilt tile (``tile-8``): ``make fourstate-tile scan-tile
vt-tile util-tile ir-maps-tile power-report-tile``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset
     - ``CHECK fourstate_tile PASS 0 unknown control samples`` (28,384 cells,
       25 control bits sampled in 64 cycles after reset)
   * - scan shift
     - ``CHECK scan_tile PASS chain lengths 1429 1430 1430 1430``, 5,719 flops,
       none off a chain
   * - SLVT share
     - ``CHECK vt_tile PASS 5.8% SLVT of 28384 cells (limit 28%)``
   * - utilization
     - ``CHECK util_tile PASS 51.3% (-0.7 points against 52%, tolerance 2)``
   * - IR maps
     - worst 2.58 mV on VDD (0.369%) and 2.34 mV on VSS (0.335%), red at 0.5%
   * - power report, TT, extracted wires
     - ``CHECK power_report PASS virus 14.879 mW workload 9.416 mW``

The same checks of the top wait for its final netlist, except the SLVT share
after its clock tree (4.7%, ``top-5``). The top's power report simulates
eight tiles at gate level, about 220,000 cells, and takes hours a run; it has
not run.
