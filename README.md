# Ariege-TRG

Ariege-TRG is the line-rate capture trigger of a 40G POS protocol analyzer, in
ASAP7 at 1.125 GHz. Eight identical trigger tiles (`trg_tile`, 14 comparators
and four 4-level sequencers each, hardened once and placed eight times) take
one byte-destuffed stream each, a 64-bit word per cycle with no backpressure.
The top (`trg_top`) registers and timestamps the streams, keeps a pre- and
post-trigger capture ring per stream in eight 256x128 SRAMs, routes
cross-triggers between the tiles and drains stopped rings on a 128-bit
AXI4-Stream port in its own 625 MHz clock domain. Configuration travels
in-band on the streams.

![Routed top](runs/top_route.png)

The routed top (225.1 x 550.8 um, M3 to M7 shown): eight tiles in one
column on the west, SRAM columns A and B on the east with the shared logic
in the channels, from run `top-8` in [runs](runs/README.rst). The placed top
is in `runs/top_place.png`, the routed tile in `runs/tile_route.png`.

## Status

The tile is **signed off**: a whole `signoff run` of the rebuilt tile ends
`SIGNOFF PASS trg_tile` (run `tile-8`, `runs/reports/tile_signoff.txt`).
The top is **routed and through a whole sign-off run, not signed off**: it
is routed with no router violation, streamed to GDS with the tiles' GDS, and
its whole `signoff run` (run `top-8`, `runs/reports/top_signoff.txt`) passes
LVS, DRC, IR, power, equivalence, gate-level simulation, benches, coverage
and mutants, and fails on setup (-45.3 ps, 178 endpoints), hold (-23.5 ps at
FF, 151 endpoints, the stream inputs), port skew of those inputs (99 ps
against 44 ps), slew (142 pins, worst 0.375 ns against 0.32) and the tile
abstract that the top's layout was made with;
each miss is a row of `signoff/pending`. The figures of both levels are in
`runs/signoff.csv`. RTL freeze is declared in `doc/plan.rst`. Figures come
from the runs named in the table, recorded at the commit that adds this
version of the file.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 0.889 ns at SS 0.63 V 100 C, hold at FF, 27/8 ps uncertainty, 5% OCV | tile: setup +8.4 ps, hold +3.7 ps; top: setup -45.3 ps (cross-triggers, clock gate enables, stream inputs), hold -23.5 ps at FF (stream inputs) and -0.3 ps at TT (one scan path), -33.4 ps at FF on the corrected tile views; flat across both levels: setup -117 ps, hold -63 ps | `tile-8`, `top-8`, `checks-3` |
| Readout clock 1.6 ns, asynchronous; scan shift 100 MHz | constrained in both modes; readout paths met at the top (+64 ps worst, `ro_tready`) | `tile-8`, `top-8` |
| Tile I/O budgets 400 ps in, 355 ps out | in the tile's sign-off configuration, met; port skew within 30 ps | `tile-8` |
| Tile latency at most 7 cycles | 6 | `tile-8` bench |
| Throughput 8 words per cycle (576 Gb/s) | 8.000 | top bench `+test=workload` |
| Comparators 12 to 16, tile about 26,000 cells | 14; 26,080 cells at synthesis, 28,384 routed | `tile-8` |
| Top about 13,000 cells | 37,246 at synthesis (2.9 times), 50,411 routed with 8,905 hold buffers; 277,475 flat with the tiles | `top-6`, `checks-3` |
| Tile outline 2.5:1, 52% utilization, M1 to M6 | 152.5 x 61.0 um (9,305 um2), 51.3% routed, no wire above M6 | `tile-8`, `checks-2` |
| Top: tiles west, channels at most 10 um, M1 to M7, M8 and M9 power | die 225.1 x 550.8 um (123,970 um2), channels 8.1 to 9.9 um, signal wires on M2 to M7 | `top-5`, `top-7` |
| SLVT at most 28% of cells | tile 5.8%, top with its tiles 5.7% | `checks-2`, `checks-3` |
| Static IR at most 3% at 1.25 x virus power: tile 0.5%, top 1.9% at virus power | tile 0.369% VDD, 0.335% VSS; top 0.695% VDD, 0.914% VSS; both pass at sign-off | `tile-8`, `top-8` |
| Virus power above the workload's | tile, final netlist with extracted wires at TT: virus 14.879 mW, workload 9.416 mW; top at sign-off, virus run: 182.8 mW (165.8 mW in tiles and SRAMs); the top's own virus-against-workload report not run (its gate-level build did not finish in 40 minutes) | `checks-2`, `top-8`, `top-7` |
| DRC and LVS | both levels clean at sign-off (the top's whole GDS with the tiles' GDS merged) | `tile-8`, `top-8` |
| Scan, four-state reset | final netlists of both levels: every chain shifts through (tile 1,429 to 1,430 flops, top 13,890 to 13,899 flops and one readout chain of 161), no control output unknown after reset | `checks-2`, `checks-3` |
| Benches: coverage 90%, mutants 26/30 and 14/20 | tile 100% lines and branches, mutants pass; top coverage and mutants pass at sign-off | `tile-8`, `top-8` |

![Top IR drop on VSS](runs/top_ir_vss.png)

Closed:

* Interface specification, plan and review table (`doc/`), DR-1 to DR-17.
* Full RTL of both levels, one module per file; reference models; both
  benches pass every run. RTL freeze declared (`doc/plan.rst`).
* The tile: routed, DRC and LVS clean, IR within its share, and signed off in
  a whole run (`runs/tile-8.rst`).
* The top: routed with no router violation and no antenna violation,
  streamed to GDS, LVS clean, IR within its share, through a whole sign-off
  run (`runs/top-7.rst`, `runs/top-8.rst`).
* Own checks on the final netlists of both levels: four-state reset, scan
  shift, SLVT share, the tile's utilization and IR maps pass; flat timing
  ran and fails (below) (`runs/checks-2.rst`, `runs/checks-3.rst`).
* Hand-off views of both levels written from their final databases (GDS,
  LEF, Liberty per corner, netlist, SPEF, SDC; `make views`).
* Constraints by mode (`func`, `shift`) for both levels; early sign-off of the
  placed tile and of the synthesized top passes in CI.
* Both levels' stages are remade by the content of their inputs.

Open (each in `signoff/pending` where sign-off or an own check reports it):

* Top timing: setup misses on the cross-trigger paths, the clock gates'
  enables and a few stream inputs (-45.3 ps, 178 endpoints), and hold on
  the stream inputs (-23.5 ps at FF, 151 endpoints). The stream-input
  registers at the north end of the west strip are clocked late through
  long tree wires, 181 ps at FF but 64 ps at SS at global route, so delay
  cells cannot close their hold without breaking setup (`runs/top-7.rst`).
  The fix is a tree branch of their own, on M6 and M7, balanced to the mean
  arrival at both corners; it means building the top's tree again.
* Flat timing across the hierarchy (`runs/checks-3.rst`) fails: hold from
  the top's stream registers into the tiles' ingress registers is 63 ps
  short at FF and 58 ps at SS, and the stream inputs miss setup by 117 ps at
  SS against the flat mean arrival. The tile's views had been written
  without its extracted wires (the SPEF was written but not read back), so
  their clock tree paths were 45 to 70 ps short at SS. The views stage now
  reads the SPEF; on the new views the top's sign-off sees hold -33.4 ps at
  FF on 409 of those paths (`runs/top-8.rst`). The top's tree was balanced
  against the old views, so it needs building again on the new ones.
* Top slew: 142 pins over 0.32 ns at SS, worst 0.375 ns, the loads of three
  select nets of about 90 to 110 pins in the trees that pick the streams' SRAM
  read data.
* The top's ECO stage (`flow/top/eco.tcl`) ran its edits (101 delay cells)
  but its routing was stopped: the router took guides for every net and held
  27.9 GB beside the sign-off run (`runs/top-7.rst`). Nothing of it is in
  the signed database.
* The top's layout was made with the abstract of `tile-4`; the rebuilt tile
  of `tile-8` has the same pins and an obstruction 0.07 um shorter at its
  south edge, which sign-off's macro check reports. A new floorplan of the
  top on the current abstract clears it.
* The top's own power report (virus against workload) simulates eight tiles
  at gate level, about 277,000 cells; its Verilator build had not finished
  after 40 minutes and 10.7 GB and was stopped. Sign-off's power check of
  the top passes on the virus run.
* The tile ECO stage (`flow/tile/eco.tcl`) is not needed by the rebuilt tile;
  its routing of touched nets alone failed twice (`runs/tile-5.rst`,
  `runs/tile-6.rst`).
* The tile's single reset register drives every flop and gate enable.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` for
synthesis, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, `jq` and GNU make. The ASAP7 kit comes from the platform of
OpenROAD-flow-scripts.

## Use

| Command | Does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): lock, design, bench, coverage and mutants of both levels, the own checks on their bad inputs, the tile through global placement with its floorplan check and early sign-off, and the top's synthesis with its early sign-off |
| `make -k signoff` | every level from a clean checkout to GDS, then `signoff run` on the tile and the top, the own checks and the IR maps; fails unless both levels pass |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make tile-place`, `tile-route`, `top-place`, `top-route` ... | one stage; a stage is redone when the content of its inputs changes |
| `make top-eco`, then `make top-final TOP_FINAL_FROM=5_2_eco` | the top's ECO stage on the routed database (delay cells for hold, incremental routing; its router held 27.9 GB still in set-up in `top-7`) and a final database from it |

`build/` holds every result and is not committed.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers and package, `tile/`, `top/` |
| `model/`, `tb/` | reference models and the two benches |
| `designs/`, `design.json` | design descriptions of the tile and the top |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the Tcl stages of each level |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `scripts/` | the project's own checks |
| `tests/` | inputs that the checks are shown failing on, and planted faults |
| `doc/` | plan, interface specification, review table, integration notes |
| `runs/` | table of runs, run records, pictures |
