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

The signed-off top of release 1.2 (225.1 x 550.8 um, M3 to M7 shown): eight
tiles in one column on the west, SRAM columns A and B on the east with the
shared logic in the channels. The placed top with a legend of units is in
`runs/top_place.png` (run `top-12`), the routed tile in `runs/tile_route.png`.
The pictures are drawn by `make layout-image-top`, `make layout-image-tile`,
`make top-image` and `make tile-image`; the IR maps by `make ir-maps-tile`
and `make ir-maps-top` (`scripts/ir_map.py`).

## Status

Release 1.2 is commit 05f0170. Its build added the hot-spot work to the grid and
tree stages of both levels: a strap at each row end that the grid leaves without
one of a net, the top's own M7 over the tiles at 2.7 um per net, clock buffers
and gates spread by 4 sites, and a 20 ps setup margin at the tile's global
route. Both levels were built in one folder from an empty build by three runs of
`make -k -j3 signoff SIGNOFF_JOBS=8`. The second and third runs each followed a
fix to the top's ECO: a hold endpoint with no net, and an incremental route that
failed and is now routed whole. The build is not a single clean-checkout
`make signoff` of 05f0170, and `runs/release-1.2.rst` says what that leaves.

    SIGNOFF PASS trg_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trg_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

(`lock` is not applicable in a bare clone; `signoff lock` passes in the
repository and in CI.)

The tile is **signed off**: setup +26.6 ps at SS, hold +5.1 ps at FF, port skew
15.1 ps, IR 0.353% (`runs/tile-10.rst`).

The top is **signed off**: setup +17.8 ps at SS, hold +15.1 ps at FF, port skew
40.3 ps against 44.45, clock slew 54.2 ps at TT against 60, IR 0.671% against
1.9% (`runs/top-17.rst`). DRC, LVS, routing, equivalence, benches, coverage and
mutants all pass.

The hot spots, against release 1.1 (virus power, sign-off's maps):

* The top's worst VSS drop fell from 6.40 to 4.70 mV and VDD's from 4.86 to
  4.29 mV. The worst points are still the tiles' feed nodes, and the row-end
  clock buffers beside the SRAMs are lower but still lead four VDD regions.
* The tile's east strip is cleared, and VDD's worst drop fell from 2.58 to 2.23 mV.
  The clock buffer regions are not cleared: VSS's worst rose from 2.34 to
  2.47 mV, though its hot area halved. On this tile's placement, M5 at
  2.7 um per net gives 1.12 and 1.19 mV (estimated, not built).
* (tile + top) x 1.25 is 1.16% VDD and 1.28% VSS against 3% (was 1.33% and
  1.56%).
* Timing: setup and FF hold rose at both levels. Hold at SS fell by 2.4 ps
  at the tile and 0.8 ps at the top, so "no loss of timing" is not met at that
  corner. The top's port skew rose from 37.5 to 40.3 ps.

What closed the top's timing (`build-3`, `release-1.1`):

* the BIST interlock's asks (march start, arm, clear) decoded into
  free-clock registers, so the broadcast no longer launches behind the
  decode gate (RTL, cycle behaviour unchanged, and proved equal to the
  earlier top_config at every output by `make equiv-top-config`);
* far clock sinks moved to the nearest leaf of their own tree at the tree
  stage instead of a buffer that made them 100 ps late (it had launched the
  worst 368 setup paths);
* ECO rounds on the routed top, the first rerouting the whole top and the
  later ones only the touched nets among the kept wires, with a step that
  moves a short register to a later leaf of its tree and one that
  strengthens drivers of nets over the data slew limit.

`make signoff` lays the top out on the tile's early views while the tile is
routed in detail. In release 1.1 the tile was signed off 1 h 14 min after
the start, the top's detailed route ended at 2 h 01 min, its fourth ECO
round at 3 h 55 min and its sign-off at 4 h 30 min.

The earlier history: release 1.0 (commit 8ada880, `runs/release-1.0.rst`)
signed off the tile and not the top (setup -61.8 ps, hold -19.2 ps, port
skew, clock and data slew); `top-15` and `top-16` added margins and the
first ECO round (-32.9 and -29.5 ps); `build-2` (`runs/build-2.rst`) did
not finish within 6 hours on this machine; `build-3` (`runs/build-3.rst`)
signed the top off first, on a database whose rounds were started by hand.

The table gives release 1.2's figures (`runs/release-1.2.rst`, commit
05f0170) where no other run is named.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 0.889 ns at SS 0.63 V 100 C, hold at FF, 27/8 ps uncertainty, 5% OCV | tile: setup +26.6 ps, hold +5.1 ps; top: setup +17.8 ps, hold +15.1 ps at FF | release 1.2 |
| Readout clock 1.6 ns, asynchronous; scan shift 100 MHz | constrained in both modes; met at both levels | release 1.2 |
| Port skew at port registers at most 44.45 ps (top) | 40.3 ps | release 1.2 |
| Tile I/O budgets 400 ps in, 355 ps out | met in the tile's sign-off; port skew 15.1 ps | release 1.2 |
| Tile latency at most 7 cycles | 6 | release 1.2 |
| Throughput 8 words per cycle (576 Gb/s) | 8.000 | release 1.2, top bench |
| Comparators 12 to 16, tile about 26,000 cells | 14; 26,080 cells at synthesis, 28,392 routed | release 1.2 |
| Top about 37,000 cells at first synthesis | 37,239 at synthesis, 53,194 routed (hold and ECO cells included) | release 1.2 |
| Tile outline 2.5:1, 52% utilization, M1 to M6, die at most 9,310 um2 | 152.5 x 61.0 um (9,305 um2), 51.3% routed, no wire above M6 | release 1.2 |
| Top: tiles west, channels at most 10 um, M1 to M7, M8 and M9 power, die at most 124,000 um2 | 225.1 x 550.8 um (123,970 um2), 76.3% utilization, signal wires on M2 to M7 | release 1.2 |
| SLVT at most 28% of cells | tile 5.8%, top with its tiles 6.4% | release 1.2 |
| Static IR at most 3% at 1.25 x virus power: tile 0.5%, top 1.9% at virus power | tile 0.353% (VSS); top 0.671% (VSS); (tile + top) x 1.25 is 1.16% VDD and 1.28% VSS | release 1.2, `tile-10`, `top-17` |
| Virus power above the workload's | tile, final netlist at TT: virus 14.878 mW, workload 9.416 mW; top with its tiles, final netlist at TT: virus 180.8 mW, workload 105.2 mW (SRAMs from their typical view, an estimate) | release 1.1 |
| DRC and LVS | both levels clean at sign-off (the top's whole GDS with the tiles' GDS merged) | release 1.2 |
| Scan, four-state reset, BIST | final netlists: every chain shifts through (tile 1,429 to 1,430 flops; top 13,894 to 13,903 and one readout chain of 161), no control output unknown after reset; the march passes on all eight SRAMs of the routed netlist and fails naming SRAM 3, address 0x5a, bit 37 with a planted stuck-at cell (zero delay) | release 1.1 |
| Benches: coverage 90%, mutants | tile 100% lines and branches; top 98.6% lines and 96.3% branches, mutants pass with two argued survivors | release 1.1 |

![Top IR drop on VSS](runs/top_ir_vss.png)

Closed:

* Interface specification, plan and review tables (`doc/`), DR-1 to DR-17,
  and the top clock structure worked by cases, CK-1 to CK-28.
* Full RTL of both levels, one module per file; reference models; both
  benches pass every run. RTL freeze declared (`doc/plan.rst`).
* Both levels signed off from one `make signoff` of one commit from a clean
  checkout, timed by stage within 6 hours, with every own check passing on
  the final databases (release 1.1, `runs/release-1.1.rst`).
* Own checks on the final netlists: four-state reset, scan shift, SLVT
  share, utilization, flat timing across the hierarchy, BIST on the routed
  netlist with a planted fault, the power report (virus above workload),
  the hand-off views read together against sign-off, IR maps with their
  limits.
* The top_config change behind the interlock's asks proved equal to its
  earlier version at every output after reset (`make equiv-top-config`,
  k-induction; a bad version fails).
* The hot spots of both levels' virus IR maps found and described, with the
  margin of their sum (`runs/hotspots-1.rst`, `make ir-hotspots-tile`,
  `make ir-hotspots-top`). Row-end straps, M7 over the tiles and clock cell
  spreading were built and signed off at both levels in release 1.2, with
  before-and-after tables (`runs/tile-10.rst`, `runs/top-17.rst`,
  `scripts/hotspot_table.py`).
* CI in three lanes, 10 to 11 minutes in a fresh clone with an empty HOME.

Open (each in `signoff/pending` where sign-off or an own check reports it;
`signoff/pending` is empty):

* Hot spots not cleared in full. At the tile, the clock buffer regions
  remain, and the worst VSS drop rose by 0.13 mV. At the top, the tiles'
  feed nodes are still the worst points, and row-end clock buffers lead four
  VDD regions. The next step at the tile, M5 at 2.7 um per net, is
  estimated but not built (`runs/tile-10.rst`).
* Flat timing across the hierarchy misses hold by 1 ps at FF on release 1.2,
  on stream inputs timed from the mean arrival of the port registers
  (`signoff/pending`). Each level's own sign-off meets hold.
* "No loss of timing" is not met at SS hold: the tile lost 2.4 ps and the
  top 0.8 ps against release 1.1. Every other slack rose.
* Release 1.2 was built in three makes in one folder, with two ECO fixes
  between them; the first round's edit stamp was carried over by hand. No
  single clean-checkout `make signoff` of 05f0170 was run
  (`runs/release-1.2.rst`).
* In the ECO's rounds 2 to 4 the incremental route stopped on DRT-1231 (no
  access point on a scan enable pin among the kept wires), and each round
  was routed whole, about 30 minutes a round. The cause was not found.
* Hold repair at the top's global route puts in 9,342 scan-shift hold cells
  (2,504 functional) for a 25 ps margin in release 1.2; the margin is not
  split by mode.
* Clock review: CK-2 fails as a balance after routing (worst tile-to-group
  pair 54.2 ps at FF on release 1.1, hold and port skew met; not measured on release 1.2); CK-14 has
  figures (0.46 mA rms on the spine) and no kit limit; the SRAM clock pins
  are outside sign-off's 60 ps clock slew check and six of eight exceed
  60 ps at TT (CK-28); CK-19, CK-20, CK-23, CK-24 and CK-27 are at risk in
  the tree stage's and ECO's moves (`doc/design_review.rst`).
* An ECO round whose edits leave every wire in place now skips its route.
  Release 1.2's fourth round had two nets to route, so the skip has not run.
* The tile ECO stage (`flow/tile/eco.tcl`) is not needed by the tile; its
  routing of touched nets alone failed twice (`runs/tile-5.rst`,
  `runs/tile-6.rst`).

## Tools

The project needs the machine's `signoff` command (the sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` for
synthesis, OpenROAD, Yosys with `read_slang`, SymbiYosys with Yices,
Verilator, Icarus Verilog, KLayout, `jq` and GNU make. The ASAP7 kit comes from the platform of
OpenROAD-flow-scripts.

## Use

| Command | Does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): lock, design, bench, coverage and mutants of both levels, the own checks on their bad inputs, the tile through global placement with its floorplan check and early sign-off, and the top's synthesis with its early sign-off |
| `make -k -j3 signoff` | every level from a clean checkout to GDS, then `signoff run --record` on the tile and the top, the own checks and the IR maps; fails unless both levels pass. Each own check waits for its level's sign-off |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make own-checks` | the project's own checks on the final netlists and sign-off outputs: four-state reset, scan shift, SLVT share, utilization, power report, flat timing, BIST on the routed netlist with a planted fault (`bist-netlist`) and the hand-off views against sign-off (`views-check`) |
| `make equiv-top-config` | formal proof that top_config equals its version before the free-clock asks at every output after reset (also run by `make checks-selftest`, with a bad version that must fail) |
| `make clock-balance-top`, `make trunk-current-top` | clock arrival by group at SS and FF on the routed top, and the current in the clock nets above the leaves at TT; figures only, no limit judged |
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
