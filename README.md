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

The signed-off top of `build-3` (225.1 x 550.8 um, M3 to M7 shown): eight
tiles in one column on the west, SRAM columns A and B on the east with the
shared logic in the channels. The placed top with a legend of units is in
`runs/top_place.png` (run `top-12`), the routed tile in `runs/tile_route.png`.
The pictures are drawn by `make layout-image-top`, `make layout-image-tile`,
`make top-image` and `make tile-image`; the IR maps by `make ir-maps-tile`
and `make ir-maps-top` (`scripts/ir_map.py`).

## Status

Release 1.0 is commit 8ada880. One `make -k -j3 signoff` from a clean
checkout built both levels from RTL to GDS and views, signed both off and
ran the own checks in 3 h 23 min on this 15-core, 48 GB machine (`runs/release-1.0.rst`).

The tile is **signed off**: `SIGNOFF PASS trg_tile`, rebuilt on the
current machine in `build-3` (setup +8.8 ps, hold +3.8 ps; `tile-9` had
+8.4 and +3.7 ps).

The top is **signed off** on `build-3`'s database after four ECO rounds:
`SIGNOFF PASS trg_top: 30 passed; not applicable: frozen, antenna,
rebuilt, record` (`runs/build-3.rst`, sign-off run of 20:51 to 21:26 UTC
at commit 66c8ca4's flow). Setup +16.5 ps at SS, hold +14.9 ps at FF, port
skew 36.5 ps against 44.45, clock slew 55.4 ps at TT against 60, data slew
met at SS, DRC, LVS, routing, IR (0.915% against 1.9%), equivalence,
benches, coverage and mutants pass. The fourth round strengthened the
driver of 26 data pins that had missed the slew limit after round 3. The
project's own checks ran on round 3's database (flat timing +16 / +4 ps,
four-state, scan shift, SLVT 6.6%, BIST on the routed netlist, power,
views); round 4 changed three drivers and added two hold cells; on its
database SLVT share and four-state pass, and the rest were not run (record).
This database was not made by one `make signoff` of one commit (see below).

What closed the top's timing in `build-3`:

* the BIST interlock's asks (march start, arm, clear) decoded into
  free-clock registers, so the broadcast no longer launches behind the
  decode gate (RTL, cycle behaviour unchanged);
* far clock sinks moved to the nearest leaf of their own tree at the tree
  stage instead of a buffer that made them 100 ps late (it had launched the
  worst 368 setup paths);
* later ECO rounds that keep the unchanged wires, whose estimates held
  within 0.2 ps, and a step that moves a short register to a later leaf of
  its tree.

`make signoff` now lays the top out on the tile's early views while the tile
is routed in detail. In `build-3` the tile was signed off 1 h 49 min after
the start and the top's first ECO round had ended after 4 h 17 min; rounds
2 and 3 and the top's sign-off were run with make's command line by hand
(`runs/build-3.rst`). No single `make signoff` of the final commit has been
timed from a clean checkout yet.

The earlier history: release 1.0 (commit 8ada880, `runs/release-1.0.rst`)
signed off the tile and not the top (setup -61.8 ps, hold -19.2 ps, port
skew, clock and data slew); `top-15` and `top-16` added margins and the
first ECO round (-32.9 and -29.5 ps); `build-2` (`runs/build-2.rst`) did
not finish within 6 hours on this machine.

The table gives release 1.0's figures where no later run is named.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 0.889 ns at SS 0.63 V 100 C, hold at FF, 27/8 ps uncertainty, 5% OCV | tile: setup +8.8 ps, hold +3.8 ps; top: setup +16.5 ps, hold +14.9 ps at FF | `build-3` (top after ECO round 4) |
| Readout clock 1.6 ns, asynchronous; scan shift 100 MHz | constrained in both modes; met at the top | release 1.0 |
| Port skew at port registers at most 44.45 ps (top) | 36.5 ps | `build-3` (top after ECO round 4) |
| Tile I/O budgets 400 ps in, 355 ps out | met in the tile's sign-off; port skew 17.1 ps | release 1.0 |
| Tile latency at most 7 cycles | 6 | release 1.0 |
| Throughput 8 words per cycle (576 Gb/s) | 8.000 | release 1.0, top bench |
| Comparators 12 to 16, tile about 26,000 cells | 14; 26,080 cells at synthesis, 28,384 routed | release 1.0 |
| Top about 37,000 cells at first synthesis | 37,257 at synthesis, 46,226 routed | release 1.0 |
| Tile outline 2.5:1, 52% utilization, M1 to M6, die at most 9,310 um2 | 152.5 x 61.0 um (9,305 um2), 51.3% routed, no wire above M6 | release 1.0 |
| Top: tiles west, channels at most 10 um, M1 to M7, M8 and M9 power, die at most 124,000 um2 | 225.1 x 550.8 um (123,970 um2), 75.7% utilization, signal wires on M2 to M7 | release 1.0 |
| SLVT at most 28% of cells | tile 5.8%, top with its tiles 5.6% | release 1.0 |
| Static IR at most 3% at 1.25 x virus power: tile 0.5%, top 1.9% at virus power | tile 0.369%; top 0.914%; (tile + top) x 1.25 is 1.55% VDD and 1.56% VSS on `tile-9` and `top-12` | release 1.0, `hotspots-1` |
| Virus power above the workload's | tile, final netlist at TT: virus 14.879 mW, workload 9.416 mW; top with its tiles, final netlist at TT: virus 179.4 mW, workload 104.1 mW (SRAMs from their typical view, an estimate) | release 1.0 |
| DRC and LVS | both levels clean at sign-off (the top's whole GDS with the tiles' GDS merged) | release 1.0 |
| Scan, four-state reset, BIST | final netlists: every chain shifts through (tile 1,429 to 1,430 flops; top 13,890 to 13,899 and one readout chain of 161), no control output unknown after reset; the march passes on all eight SRAMs of the routed netlist and fails naming SRAM 3, address 0x5a, bit 37 with a planted stuck-at cell (zero delay) | release 1.0 |
| Benches: coverage 90%, mutants | tile 100% lines and branches; top coverage and mutants pass at sign-off | release 1.0 |

![Top IR drop on VSS](runs/top_ir_vss.png)

Closed:

* Interface specification, plan and review tables (`doc/`), DR-1 to DR-17,
  and the top clock structure worked by cases, CK-1 to CK-16.
* Full RTL of both levels, one module per file; reference models; both
  benches pass every run. RTL freeze declared (`doc/plan.rst`).
* The tile: routed, DRC and LVS clean, IR within its share, signed off, and
  rebuilt with the same figures from a clean checkout.
* One `make signoff` from a clean checkout at one commit, timed by stage
  (`runs/release-1.0.rst`).
* The top through detailed routing, GDS, views and a whole sign-off run from
  that command: DRC and LVS clean, IR within its share.
* Own checks on the final netlists: four-state reset, scan shift, SLVT
  share, utilization, BIST on the routed netlist with a planted fault, the
  power report (virus above workload), the hand-off views read together
  against sign-off, IR maps with their limits.
* The hot spots of both levels' virus IR maps found and described, with the
  margin of their sum (`runs/hotspots-1.rst`, `make ir-hotspots-tile`,
  `make ir-hotspots-top`).
* CI in three lanes, 9 to 10 minutes in a fresh clone with an empty HOME.
* The top signed off (`build-3`, after four ECO rounds): setup, hold, port
  skew, clock and data slew, DRC, LVS, routing and IR; flat timing across both levels (+16 ps setup,
  +4 ps hold), four-state, SLVT share, BIST on the routed netlist and the
  views check on round 3's database.

Open (each in `signoff/pending` where sign-off or an own check reports it):

* `make signoff` of one commit from a clean checkout, timed by stage
  within 6 hours: `build-3` was restarted once and changed between stages,
  and its rounds 2 to 4 and the top's last sign-off were run with make's
  command line and the signoff command. The committed flow runs the four
  rounds itself; that flow has not been run whole.
* Hold repair at the top's global route takes 45 minutes and puts in 9,286
  scan-shift hold cells (3,064 functional) for a 25 ps margin; the margin
  is not split by mode.
* Hot spots found but not cleared at either level (`runs/hotspots-1.rst`).
* The review's at-risk cases CK-2 (FF balance after routing) and CK-14 (EM
  on the trunk, unchecked).
* The tile ECO stage (`flow/tile/eco.tcl`) is not needed by the tile; its
  routing of touched nets alone failed twice (`runs/tile-5.rst`,
  `runs/tile-6.rst`).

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
| `make -k -j3 signoff` | every level from a clean checkout to GDS, then `signoff run --record` on the tile and the top, the own checks and the IR maps; fails unless both levels pass. Each own check waits for its level's sign-off |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make own-checks` | the project's own checks on the final netlists and sign-off outputs: four-state reset, scan shift, SLVT share, utilization, power report, flat timing, BIST on the routed netlist with a planted fault (`bist-netlist`) and the hand-off views against sign-off (`views-check`) |
| `make tile-place`, `tile-route`, `top-place`, `top-route` ... | one stage; a stage is redone when the content of its inputs changes |
| `make tile-early-views` | views of the tile's global-route database (its abstract is the final one byte for byte). The top's layout stages, synthesis to detailed route, run on them (`TOP_LAYOUT_VIEWS`), so that under `make signoff` the top is laid out while the tile is routed in detail; the top's ECO, abstract, views and sign-off read the final views. `TOP_LAYOUT_VIEWS=build/tile/views` lays the top out on the final views |
| `make top-eco` | the top's ECO round on its routed database, part of `make signoff`: clock drivers strengthened for the clock slew at TT (a buffer halfway to the far pins of a net whose wire no driver serves), fanout splits where a load sees over 300 ps, delay ahead of early port-register and capture clocks, SLVT, sizing and hold cells, then the whole top routed again on the kept guides (`TOP_ECO_ROUTE=touched` routes the touched nets alone); `TOP_ECO_SPEF` takes sign-off's extraction; `make top-final TOP_ABSTRACT_FROM=5_route` leaves the ECO out |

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
