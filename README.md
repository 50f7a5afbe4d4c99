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
`SIGNOFF PASS trg_tile` (run `tile-8`), and the tile built again from this
repository on a new machine gave the same figures at every stage and passed
a whole run again (run `tile-9`, `runs/reports/tile_signoff.txt`).

The top is **not signed off**. Its last whole sign-off run (`top-8`,
`runs/reports/top_signoff.txt`, figures in `runs/signoff.csv`) was on a
routed database of the machine that was replaced: it passed LVS, DRC, IR,
power, equivalence, gate-level simulation, benches, coverage and mutants and
failed on setup, hold, port skew, slew and the tile abstract. An ECO on that
database (`top-9`) brought it to setup -45.2 ps on 21 clock gate enables,
hold met at every corner and one slew pin over, as far as its sign-off run
had reported when the machine shut down; that database can't be made again
from the repository (its ECO names nets of the old database). The top was
then built afresh with the ECO's fixes in its own stages (`top-10`): it
reached global route with no overflow at -26.0 ps setup and -21.1 ps hold
(flow estimates), and its detailed route was killed for lack of memory in
its second iteration, beside the tile's route and a CI run. The tree stage
now gives the registers on stream-port paths a branch of their own
(`top-11`): at global route no port register is over the 44.45 ps port
skew limit (268 before) and hold is -1.5 ps, but setup is -76.7 ps on a
region of the main tree that clocks early, which is the next thing to read.
So at this commit no routed top has been built from the repository; each
known miss is a row of `signoff/pending`. RTL freeze is declared in
`doc/plan.rst`. Figures come from the runs named in the table; the records
in `runs/` say which commit each run used.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 0.889 ns at SS 0.63 V 100 C, hold at FF, 27/8 ps uncertainty, 5% OCV | tile: setup +8.4 ps, hold +3.7 ps; top: setup -45.3 ps (cross-triggers, clock gate enables, stream inputs), hold -23.5 ps at FF (stream inputs) and -0.3 ps at TT (one scan path), -33.4 ps at FF on the corrected tile views; after the ECO, in a sign-off run stopped by the machine's shutdown: setup -45.2 ps (21 clock gate enables), hold met at every corner; flat across both levels (before the ECO): setup -117 ps, hold -63 ps; top built afresh, flow estimate at global route: setup -26.0 ps, hold -21.1 ps | `tile-8`, `tile-9`, `top-8`, `top-9`, `checks-3`, `top-10` |
| Readout clock 1.6 ns, asynchronous; scan shift 100 MHz | constrained in both modes; readout paths met at the top (+64 ps worst, `ro_tready`) | `tile-8`, `top-8` |
| Tile I/O budgets 400 ps in, 355 ps out | in the tile's sign-off configuration, met; port skew within 30 ps | `tile-8` |
| Tile latency at most 7 cycles | 6 | `tile-8` bench |
| Throughput 8 words per cycle (576 Gb/s) | 8.000 | top bench `+test=workload` |
| Comparators 12 to 16, tile about 26,000 cells | 14; 26,080 cells at synthesis, 28,384 routed | `tile-8` |
| Top about 13,000 cells | 37,246 at synthesis (2.9 times), 50,411 routed with 8,905 hold buffers; 277,475 flat with the tiles; built afresh: 37,273 at synthesis, 50,423 at global route | `top-6`, `checks-3`, `top-10` |
| Tile outline 2.5:1, 52% utilization, M1 to M6 | 152.5 x 61.0 um (9,305 um2), 51.3% routed, no wire above M6 | `tile-8`, `checks-2` |
| Top: tiles west, channels at most 10 um, M1 to M7, M8 and M9 power | die 225.1 x 550.8 um (123,970 um2), channels 8.1 to 9.9 um, signal wires on M2 to M7 | `top-5`, `top-7` |
| SLVT at most 28% of cells | tile 5.8%, top with its tiles 5.7% | `checks-2`, `checks-3` |
| Static IR at most 3% at 1.25 x virus power: tile 0.5%, top 1.9% at virus power | tile 0.369% VDD, 0.335% VSS; top 0.695% VDD, 0.914% VSS; both pass at sign-off | `tile-8`, `top-8` |
| Virus power above the workload's | tile, final netlist with extracted wires at TT: virus 14.879 mW, workload 9.416 mW; top, final netlist of `top-8` at TT: virus 179.2 mW, workload 102.7 mW; top at sign-off, virus run: 182.8 mW (165.8 mW in tiles and SRAMs) | `checks-2`, `checks-4`, `top-8` |
| DRC and LVS | both levels clean at sign-off (the top's whole GDS with the tiles' GDS merged) | `tile-8`, `tile-9`, `top-8` |
| Scan, four-state reset | final netlists of both levels: every chain shifts through (tile 1,429 to 1,430 flops, top 13,890 to 13,899 flops and one readout chain of 161), no control output unknown after reset | `checks-2`, `checks-3` |
| Benches: coverage 90%, mutants 26/30 and 14/20 | tile 100% lines and branches, mutants pass; top coverage and mutants pass at sign-off | `tile-8`, `top-8` |

![Top IR drop on VSS](runs/top_ir_vss.png)

Closed:

* Interface specification, plan and review table (`doc/`), DR-1 to DR-17.
* Full RTL of both levels, one module per file; reference models; both
  benches pass every run. RTL freeze declared (`doc/plan.rst`).
* The tile: routed, DRC and LVS clean, IR within its share, and signed off in
  a whole run (`runs/tile-8.rst`), rebuilt from the repository with the same
  figures and signed off again (`runs/tile-9.rst`).
* The top, on the replaced machine: routed with no router violation and no
  antenna violation, streamed to GDS, LVS and DRC clean, IR within its
  share, through a whole sign-off run (`runs/top-7.rst`, `runs/top-8.rst`).
* Own checks on the final netlists of both levels (`top-8`'s for the top):
  four-state reset, scan shift, SLVT share, the tile's utilization, IR maps
  and the power report of both levels pass; flat timing ran and fails
  (below) (`runs/checks-2.rst`, `runs/checks-3.rst`, `runs/checks-4.rst`).
* Hand-off views of both levels written from their final databases (GDS,
  LEF, Liberty per corner, netlist, SPEF, SDC; `make views`).
* Constraints by mode (`func`, `shift`) for both levels; early sign-off of the
  placed tile and of the synthesized top passes in CI.
* Both levels' stages are remade by the content of their inputs.

Open (each in `signoff/pending` where sign-off or an own check reports it):

* No routed top built from this repository yet. The flow from synthesis to
  global route ran (`top-10`; the stream-input branch of `top-11` at the
  tree and at global route), and the chain from a routed DEF through the
  abstract stage, fill and GDS ran once on an unrouted DEF as a smoke test
  of the scripts (`runs/top-11.rst`); the top's detailed route takes about
  2.5 hours and 27 GB, and needs the machine to itself.
* Top setup: the enables of clock gates (`u_wd_gate`, `u_miss_gate`,
  `u_drop_gate`, `u_port_gate`) miss by up to 45.2 ps after the ECO
  (`top-9`), launched by registers that clock late, across the die, into
  gates whose clock comes ahead of their registers'. Their paths are SLVT
  already; the rework is in the tree (gates' clock later) or the RTL.
* Top hold and port skew: the stream-input registers clocked 99 ps late at
  SS on `top-8`'s tree; `top-9` mended that one database by ECO, and the
  tree stage now builds them a branch of their own (`top-11`: within 12.2 ps
  of the mean at global route, hold -1.5 ps), not yet routed or signed off.
  With it the main tree leaves stream 2's capture registers about 80 ps
  early, and setup at global route is -76.7 ps (`runs/top-11.rst`).
* Top slew: one pin over (0.342 ns against 0.32) after the ECO (`top-9`);
  the rebuilt top carries the ECO's fanout limit and a slew margin in its
  own stages.
* Flat timing across the hierarchy (`runs/checks-3.rst`) fails on `top-8`:
  hold from the top's stream registers into the tiles' ingress registers
  63 ps short at FF, setup of the stream inputs 117 ps against the flat mean
  arrival. The rebuilt top balances its tree against the corrected tile
  views; flat timing has not been run on it.
* The top's ECO stage (`flow/top/eco.tcl`, `eco_route.py`, `eco_splice.py`)
  serves only the database of `top-7`, whose nets it names.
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
| `make tile-early-views` | views of the tile's global-route database, so that the top's layout stages can run (with `TILE_LEF`, `TILE_LIB_SLOW`, `TILE_LIB_FAST` on the command line) while the tile is routed in detail; the top's abstract stage then reads its routed DEF on the final tile abstract |
| `make top-eco`, then `make top-final TOP_ABSTRACT_FROM=5_2_eco` | the top's ECO stage (clock, fanout, SLVT and hold edits; touched nets routed with every other net held) on the routed database of `top-7` only, whose nets it names (`top-9`) |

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
