checks-4: the top's power report
================================

The top's own power report (``make power-report-top``) had never finished:
its Verilator build of the gate-level top and eight tiles (277,475 cells,
55,747 flops) had not ended after 40 minutes and 10.7 GB (``checks-3``). The
kit's flop model is two primitives and a delayed output, which Verilator
turns into several processes per flop.

``scripts/power_report.py`` now writes each flop model for Verilator without
its timing section and with the flop as one clocked process (Icarus, used by
the scan and four-state checks, keeps the kit's model). On the tile the
report gave the same figures as before (14.879 mW virus, 9.416 mW workload)
and its build took half the time and memory. The selftest cases still give
their expected results.

Run on the final top of ``top-8`` (sign-off's ``layout/final.v`` of both
levels and their TT SPEF), three threads::

    make -f scripts/checks.mk power-report-top POWER_BUILD=build/power_helper POWER_THREADS=3

=============================  ============  ============
Step                           Time          Peak memory
=============================  ============  ============
Verilator, conversion          9 min         6.2 GB
Verilator, C++ build           19 min        8.9 GB
bench runs and dumps           2.4 min       0.2 GB
OpenROAD, power at TT          15 min        4.4 GB
whole report                   46 min        8.9 GB
=============================  ============  ============

::

    mW                 virus    workload   ratio
    total           179.1892    102.7432    1.74
    internal        123.1196     74.1667    1.66
    switching        54.5468     27.0308    2.02
    leakage           1.5228      1.5456    0.99
    clock            46.7820     27.6446    1.69

    virus: 158.9 to 1938.9 ns (bench window), 1043367 of 1043367 pins annotated (100.0%)
    workload: 23.9 to 6607.6 ns (reset end to run end), 1043367 of 1043367 pins annotated (100.0%)
    CHECK power_report PASS virus 179.189 mW workload 102.743 mW

The SRAMs draw the same 24.2 mW in both runs, from the typical-only model of
``fakeram_256x128``, so these figures are estimates. The workload window runs
to the end of the bench, wind-down included, since the bench marks no window
for that run. A hierarchical Verilator build (the tile as its own library)
was tried and refused: it does not take delays.
