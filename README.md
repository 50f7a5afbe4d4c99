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

![Top placement](runs/top_place.png)

The top after placement (225.1 x 550.8 um): eight tiles in one column on the
west, stream registers in the west strip, SRAM columns A and B facing west,
shared logic in the channels, from run `top-5` in [runs](runs/README.rst).
The routed tile is in `runs/tile_route.png`.

## Status

The tile is **signed off**: a whole `signoff run` of the rebuilt tile ends
`SIGNOFF PASS trg_tile` (run `tile-8`, `runs/reports/tile_signoff.txt`, figures
in `runs/signoff.csv`). The top is **not signed off**. It is placed, its clock
tree is built and balanced against the tiles' insertion, its hold is repaired
after the tree, and it is globally routed and repaired with no overflow (runs
`top-5`, `top-6`); its detailed route had not finished at this commit, so it
has no GDS and no sign-off run. RTL freeze is declared in `doc/plan.rst`.
Figures come from the runs named in the table, recorded at the commit that
adds this version of the file.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 0.889 ns at SS 0.63 V 100 C, hold at FF, 27/8 ps uncertainty, 5% OCV | tile at sign-off: setup +8.4 ps, hold +3.7 ps; top at global route, repaired: setup -50.2 ps (clock gate enables and SRAM inputs), hold -63.3 ps (stream inputs) | `tile-8`, `top-6` |
| Readout clock 1.6 ns, asynchronous; scan shift 100 MHz | constrained in both modes, met in the tile's sign-off | `tile-8` |
| Tile I/O budgets 400 ps in, 355 ps out | in the tile's sign-off configuration, met; port skew within 30 ps | `tile-8` |
| Tile latency at most 7 cycles | 6 | `tile-8` bench |
| Throughput 8 words per cycle (576 Gb/s) | 8.000 | top bench `+test=workload` |
| Comparators 12 to 16, tile about 26,000 cells | 14; 26,080 cells at synthesis, 28,384 routed | `tile-8` |
| Top about 13,000 cells | 37,246 at synthesis (2.9 times), 38,622 placed, 50,411 at global route with 8,905 hold buffers | `top-6` |
| Tile outline 2.5:1, 52% utilization, M1 to M6 | 152.5 x 61.0 um (9,305 um2), 51.3% routed, no wire above M6 | `tile-8`, `checks-2` |
| Top: tiles west, channels at most 10 um, M1 to M7, M8 and M9 power | die 225.1 x 550.8 um (123,970 um2), channels 8.1 to 9.9 um | `top-5` |
| SLVT at most 28% of cells | tile 5.8%, top 5.2% at global route | `checks-2`, `top-6` |
| Static IR at most 3% at 1.25 x virus power: tile 0.5%, top 1.9% at virus power | tile passes at sign-off (0.369% VDD, 0.335% VSS in the maps); top not measured (grid estimate 1.07%) | `tile-8`, `top-1` |
| Virus power above the workload's | tile, final netlist with extracted wires at TT: virus 14.879 mW, workload 9.416 mW; top not run | `checks-2` |
| DRC and LVS | tile clean | `tile-8` |
| Scan, four-state reset | tile's final netlist: chains of 1,429 to 1,430 flops shift through, no control output unknown after reset | `checks-2` |
| Benches: coverage 90%, mutants 26/30 and 14/20 | tile 100% lines and branches, mutants pass; top coverage passes, mutants 27/30 and 20/20 | `tile-8`, `bench-3` |

![Tile IR drop on VDD](runs/tile_ir_vdd.png)

Closed:

* Interface specification, plan and review table (`doc/`), DR-1 to DR-17.
* Full RTL of both levels, one module per file; reference models; both
  benches pass every run. RTL freeze declared (`doc/plan.rst`).
* The tile: routed, DRC and LVS clean, IR within its share, and signed off in
  a whole run (`runs/tile-8.rst`). The rtl check's register pairing was
  mended by keeping the delay line as registers in synthesis
  (`runs/tile-7.rst`).
* The tile's own checks on its final netlist: four-state reset, scan shift,
  SLVT share, utilization, IR maps (`runs/checks-2.rst`).
* Constraints by mode (`func`, `shift`) for both levels; early sign-off of the
  placed tile and of the synthesized top passes in CI.
* Both levels' stages are remade by the content of their inputs.

Open (each in `signoff/pending` where sign-off or an own check reports it):

* The top's detailed route, GDS, whole sign-off run, IR maps, flat timing,
  scan shift and four-state check on final netlists. The detailed route runs
  as its own stage (`make top-route`) from the global-route database, on 14
  threads, capped at four iterations (`runs/top-6.rst`).
* The top's stream input registers clock about 100 ps after the mean arrival
  that the port budgets count from. That cost 8,905 hold buffers after the
  tree, and hold is 63.3 ps short again at global route. A clock branch that
  reaches the west strip at the mean arrival is the fix.
* The top's clock gates sit on a tree of their own, and a gate can be 200 ps
  ahead of the register that launches its enable (`runs/top-5.rst`); repair
  at global route recovered all but about 50 ps by Vt swaps and sizing.
* The SRAMs of streams 6 and 7 found no tree net far enough ahead of their
  ring registers, so their inputs rely on hold buffers.
* The top's power report simulates eight tiles at gate level (about 220,000
  cells) for hours, and has not run on final netlists.
* The top's layout stages ran on the abstract and timing views of `tile-4`.
  The rebuilt tile of `tile-8` has the same pins, an obstruction 0.07 um
  shorter at its south edge, and clock tree paths 2 ps longer; the top's
  final stage and sign-off take the new tile's GDS and views.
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
