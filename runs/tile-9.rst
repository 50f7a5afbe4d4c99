tile-9: the tile rebuilt on a new machine, signed off again
===========================================================

The machine was replaced and every build result with it, so the tile was
built again from the repository (``make tile-route``, ``make tile-final
tile-views``, eight threads as pinned in ``flow/tile.mk``) and signed off::

    signoff run signoff/trg_tile.toml --record -j 4 --out build/signoff/trg_tile

Each stage gave the figures of ``tile-8``: 26,080 cells at synthesis;
+9.0 and +2.5 ps at the tree; -55.6 and -14.9 ps at global route, +15.9 and
+10.0 ps after repair; 4,659 um2 routed. Detailed routing ended with no
violation::

    [INFO DRT-0199]   Number of violations = 11699.
    [INFO DRT-0199]   Number of violations = 1862.
    [INFO DRT-0199]   Number of violations = 1405.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The route stage ran twice: a second ``make`` started while the first was
still routing, and stopping it removed the database that the first had
just written (make deletes an interrupted target), so the stage was run
once more on its own. The database written then has the size of the first.

The whole sign-off run took 14 minutes on four jobs and passed
(``runs/reports/tile_signoff.txt``)::

    figures: bench_latency_cycles=6 bench_words_per_cycle=1 bench_cycles=4218 bench_virus_start_ns=131 bench_virus_end_ns=2801 synth_cells=26080 die_area_um2=9305.3 core_area_um2=9088.8 cell_area_um2=4626.8 wire_length_um=2.5786e+05 power_mw=14.481 period_ns=0.889 setup_slack_ns=0.008353 hold_slack_ns=0.003743 timed_endpoints=23356 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS trg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every figure equals ``tile-8``'s, so ``--record`` left ``runs/signoff.csv``
as it was.
