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

The routed top of `build-7` (225.1 x 550.8 um, M3 to M7 shown): eight
tiles in one column on the west, SRAM columns A and B on the east with the
shared logic in the channels. The placed top with a legend of units is in
`runs/top_place.png` (run `top-12`), the routed tile in `runs/tile_route.png`.
The pictures are drawn by `make layout-image-top`, `make layout-image-tile`,
`make top-image` and `make tile-image`; the IR maps by `make ir-maps-tile`
and `make ir-maps-top` (`scripts/ir_map.py`).

## Status

Main's layout was last built in `build-7` (`runs/build-7.rst`):
`make -k -j4 signoff SIGNOFF_JOBS=8` at commit 214b120 in a clean clone,
with `build` holding a copy of `build-5`'s folder. The make's content
stamps redid none of the stages before the top's ECO, which 214b120 does
not change (`build-4` and `build-5` routed the top to the same DEF byte for
byte from empty folders, and `build-6` rebuilt the netlists, floorplan,
placement and tree to the same bytes before it was stopped); it ran the
tile's sign-off and own checks, the top's three ECO rounds, its final and
view stages, its sign-off and own checks. This is one make of one commit,
but not from an empty build folder.

    SIGNOFF PASS trg_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trg_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The tile is **signed off**, with the figures of release 1.4 (its netlist
and flow are unchanged): setup +50.7 ps at SS, hold +5.9 ps at FF, port
skew 13.8 ps, IR 0.219% (`runs/tile-12.rst`, `runs/build-7.rst`).

The top is **signed off**: setup +17.4 ps at SS, hold +10.2 ps at FF and
+25.3 ps at SS, no pin over the 320 ps data slew limit (worst 306.3 ps),
clock slew 57.6 ps at TT against 60, port skew 38.6 ps, IR 0.669%, DRC and
LVS clean, 53,708 cells (37,342 at synthesis). Every own check of the
top passes in the same make: four-state reset, scan shift, SLVT share
(6.6% with its tiles), power report (virus 180.1 mW, workload 104.8 mW),
flat timing (setup +17 ps, hold +6 ps), BIST on the routed netlist with its
planted fault, the hand-off views against sign-off and the IR maps. The
make ended with exit status 0 after 4 h 46 min.

Release 1.4 (commit 144fb0e, `runs/release-1.4.rst`) is the last release.
Its top, before the arming-word mend, missed setup at SS by 1.6 ps at one
endpoint.

The hot spots, against release 1.1 (before the hot-spot work):

* Tile: the worst drop fell from 2.58 to 1.53 mV on VDD and from 2.34 to
  1.25 mV on VSS, and the 99th percentiles halved (built in release 1.3,
  unchanged in 1.4). Clock buffers still lead every region, 0.75 to 1.07 um
  from a via.
* Top: the worst VSS drop is 4.68 mV (`build-7`) against 6.40 in release 1.1; the
  tiles' feed nodes are still the worst points and row-end clock buffers
  lead VDD regions beside the SRAMs.
* (tile + top) x 1.25 is 1.04% VDD and 1.06% VSS against 3% (release 1.1:
  1.33% and 1.56%).
* "No loss of timing" against release 1.1: at the tile, setup at SS rose
  from +8.8 to +50.7 ps and hold at FF from +3.8 to +5.9 ps, while hold at
  SS fell from +18.2 to +16.5 ps and setup at FF from +165.6 to +162.3 ps.
  At the top (`build-7`), setup at SS is +17.4 ps against +17.3 ps and hold
  at FF +10.2 ps against +14.0 ps.

What closed the top's timing (`build-3`, `release-1.1`, `build-5`, `build-7`):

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
  strengthens drivers of nets over the data slew limit;
* in `build-5`, three more ECO steps: a register that launches short paths
  moves to an earlier leaf (stream 3's `bist_request`, 21 ps earlier on a
  free leaf of the shared logic), a buffer takes the far loads of a slow
  wire (the interlock's broadcast net into stream 6, 72.5 ps of wire), and
  the slew step takes any net over its target, tile pins among its loads
  or not;
* in `build-7`, the ECO's estimate of a buffer put ahead of a load: the
  buffer's input takes over the load's pin in the kept wire, where the
  timer had given it no wire (round 1's reroute moved hold 12.6 ps from the
  estimate, against 55.6 ps in `build-5`).

`make signoff` lays the top out on the tile's early views while the tile is
routed in detail. In `build-5`, from an empty folder, the tile's views were
written 1 h 29 min after the start and the top's detailed route ended at
2 h 12 min. In `build-7` the top's three ECO rounds took 56 min, 1 h 8 min
and 1 h 24 min, of which 1 h 9 min went to route tries that stopped on
DRT-1231 (both later rounds were then routed whole); the top's sign-off
took 39 min and its own checks 36 min. A make of every level from an empty
folder would so take about 7 h here.

The history of the runs, from release 1.0 on, is in `runs/README.rst` and
the run records it lists.

The table gives `build-7`'s figures (`runs/build-7.rst`: RTL of commit
9d45690, flow of 214b120) where no other run is named; the tile's are
release 1.4's, equal in `build-7`.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 0.889 ns at SS 0.63 V 100 C, hold at FF, 27/8 ps uncertainty, 5% OCV | tile: setup +50.7 ps, hold +5.9 ps (release 1.4, the same in `build-7`); top: setup +17.4 ps at SS, hold +10.2 ps at FF and +25.3 ps at SS | `build-7` |
| Readout clock 1.6 ns, asynchronous; scan shift 100 MHz | constrained in both modes; met at both levels | `build-7` |
| Port skew at port registers at most 44.45 ps (top) | 38.6 ps at SS, 37.7 ps at FF | `build-7` |
| Tile I/O budgets 400 ps in, 355 ps out | met in the tile's sign-off; port skew 13.8 ps | release 1.4 |
| Tile latency at most 7 cycles | 6 | release 1.3 |
| Throughput 8 words per cycle (576 Gb/s) | 8.000 | release 1.3, top bench |
| Comparators 12 to 16, tile about 26,000 cells | 14; 26,080 cells at synthesis, 28,439 routed | release 1.4 |
| Top about 37,000 cells at first synthesis | 37,342 at synthesis, 53,708 routed (hold and ECO cells included, macros not counted) | `build-7` |
| Tile outline 2.5:1, 52% utilization, M1 to M6, die at most 9,310 um2 | 152.5 x 61.0 um (9,305 um2), 51.3% routed, no wire above M6 | release 1.4 |
| Top: tiles west, channels at most 10 um, M1 to M7, M8 and M9 power, die at most 124,000 um2 | 225.1 x 550.8 um (123,970 um2), 76% utilization, signal wires on M2 to M7 | `build-7` |
| SLVT at most 28% of cells | tile 5.8%, top with its tiles 6.6% | `build-7` |
| Static IR at most 3% at 1.25 x virus power: tile 0.5%, top 1.9% at virus power | tile 0.219% (VDD); top 0.669% (VSS, 4.68 mV); (tile + top) x 1.25 is 1.04% VDD and 1.06% VSS | `build-7`, `tile-12` |
| Virus power above the workload's | tile, final netlist at TT: virus 14.841 mW, workload 9.386 mW (release 1.4, the same in `build-7`); top with its tiles, final netlist at TT: virus 180.1 mW, workload 104.8 mW (SRAMs from their typical view, an estimate) | `build-7` |
| DRC and LVS | both levels clean at sign-off (the top's whole GDS with the tiles' GDS merged); no routing fault at either level | `build-7` |
| Scan, four-state reset, BIST | final netlists: every chain shifts through (tile 1,429 to 1,430 flops; top 13,894 to 13,903 and one readout chain of 161), no control output unknown after reset; the march passes on all eight SRAMs of the routed netlist and fails naming SRAM 3, address 0x5a, bit 37 with a planted stuck-at cell (zero delay) | `build-7` |
| Benches: coverage 90%, mutants | tile 100% lines and branches; top 98.6% lines and 96.3% branches, mutants pass with two argued survivors | `build-7` |

![Top IR drop on VSS](runs/top_ir_vss.png)

Closed:

* Interface specification, plan and review tables (`doc/`), DR-1 to DR-17,
  and the top clock structure worked by cases, CK-1 to CK-28.
* Full RTL of both levels, one module per file; reference models; both
  benches pass every run. RTL freeze declared (`doc/plan.rst`).
* Both levels signed off from one `make signoff` of one commit from a clean
  checkout, timed by stage within 6 hours, with every own check passing on
  the final databases (release 1.1, `runs/release-1.1.rst`).
* The top with the arming-word mend signed off by one make of one commit,
  with every own check of the top run on its database (`build-7`,
  `runs/build-7.rst`), after the ECO gained an earlier leaf for a register
  that launches short paths, a buffer ahead of the far loads of a slow wire,
  a slew step for any net over its target (`build-5`) and a true estimate
  of a buffer put ahead of a load (`build-7`).
* The cause of round 1's hold loss in `build-4` and `build-5` (+15.3 ps
  estimated, -40.3 ps routed): a delay chain's input had no wire in the
  estimate; mended in commit 214b120 (`runs/build-7.rst`).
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
  `scripts/hotspot_table.py`). The tile's M5 at 2.7 um per net was built and
  signed off in release 1.3 (`runs/tile-11.rst`): worst drop 1.53 mV VDD
  and 1.26 mV VSS, from 2.23 and 2.47.
* An ECO round whose incremental route stops on DRT-1231 is tried once more
  with the named nets freed, and then routed whole.
* The tile's abstract is the same at global route and after routing (its
  obstructions are the die's outline, commit 25d5f00); the top of release
  1.4, laid out on the early one, has no routing fault against the final
  one.
* The ECO's slew step takes any net with a pin over its target, whatever
  its loads, and puts a buffer behind a hold cell, or halfway along the
  net clear of the blocks, where no stronger driver serves.
* The tile's setup after detailed routing: +50.7 ps at SS in release 1.4,
  repaired to 35 ps at global route and again after the hold buffers
  (`runs/tile-12.rst`).
* Flat timing's port budgets count from the mean arrival of all of the
  top's registers, as sign-off's do; on release 1.3's databases it then
  picks sign-off's reference registers at SS and FF and reads hold +4 ps
  at FF where it had read -7 ps (`runs/release-1.4.rst`).
* CI in three lanes, 10 to 11 minutes in a fresh clone with an empty HOME.

Open (each in `signoff/pending` where sign-off or an own check reports it):

* No `make signoff` from an empty build folder has laid out this top at
  one commit: `build-7` ran at 214b120 in a folder that held `build-5`'s
  stages before the ECO (equal, stage by stage, to what the runs from
  empty folders wrote). Such a make takes about 7 h here, over an hour of
  it in ECO route tries that stop on DRT-1231.
* "No loss of timing" against release 1.1 is not met in full: at the tile,
  hold at SS (+16.5 against +18.2 ps) and setup at FF (+162.3 against
  +165.6 ps); at the top (`build-7`), hold at FF (+10.2 against +14.0 ps);
  the top's setup at SS is now +17.4 against +17.3 ps.
* Routes among the kept wires stop on DRT-1231 at a scan pin of a net the
  round did not touch: `u_readout.g_slot[1].stored[12]` SE (`build-4`
  round 2, `build-5` rounds 2 and 3, `build-7` round 3),
  `g_stream[5].u_config.miss_count[8]` SE (`build-5` round 2, `build-7`
  round 3), `u_readout.g_slot[2].stored[38]` SE and `u_drain.remaining[4]`
  SI (`build-7` round 2). The first two, read in `build-5`'s databases,
  have one access point each in the router's pin access before and after
  the edits, and no cell within 3 um of them changed in the round. In
  `build-7` both later rounds were routed whole after two stopped tries.
  No step frees such nets ahead of the first try, and the cause is not
  known.
* Round 1's reroute still moves hold by 12.6 ps from its estimate
  (`build-7`: +15.0 to +2.4 ps); round 2 repairs it.
* Hot spots not cleared in full: clock tree buffers still lead every tile
  region, though each region now lies below release 1.2's lowest; at the
  top the tiles' feed nodes are still the worst points and row-end clock
  buffers lead VDD regions beside the SRAMs.
* Hold repair at the top's global route works to a 25 ps margin that is
  not split by mode (670 hold cells in release 1.3; in release 1.4 it
  stopped after 30 at +5.6 ps, RSZ-0064).
* Clock review: CK-2 fails as a balance after routing (worst tile-to-group
  pair 54.2 ps at FF on release 1.1, hold and port skew met; not measured
  since); CK-14 has figures (0.46 mA rms on the spine) and no kit limit; the
  SRAM clock pins are outside sign-off's 60 ps clock slew check and six of
  eight exceed 60 ps at TT (CK-28); CK-19, CK-20, CK-23, CK-24 and CK-27
  are at risk in the tree stage's and ECO's moves (`doc/design_review.rst`).
* An ECO round whose edits leave every wire in place skips its route; no
  round of releases 1.2 to 1.4 was such a round, so the skip has not run.
* The tile ECO stage (`flow/tile/eco.tcl`) is not part of the tile's flow;
  its routing of touched nets alone failed twice (`runs/tile-5.rst`,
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
| `make top-eco` | the top's ECO round on its routed database, part of `make signoff`: clock drivers strengthened for the clock slew at TT (a buffer halfway to the far pins of a net whose wire no driver serves), fanout splits where a load sees over 300 ps, a stronger driver or a buffer for any net over the data slew target, delay ahead of early port-register clocks, SLVT, sizing, an earlier leaf for a register that launches short paths, delay ahead of capture clocks, a later leaf for a short capture register, a buffer ahead of the far loads of a slow wire and one beside a weak driver on a path still short, and hold cells, then the whole top routed again on the kept guides (`TOP_ECO_ROUTE=touched` routes the touched nets alone); `TOP_ECO_SPEF` takes sign-off's extraction; `make top-final TOP_ABSTRACT_FROM=5_route` leaves the ECO out |

`build/` holds every result and is not committed.

ECO scripts that no stage of `make signoff` or CI runs stay in the tree:
`flow/tile/eco.tcl` (`make tile-eco`, last run in `tile-6`, commit
47304dd) and `flow/top/eco_route.py` with `flow/top/eco_splice.py` (the
top ECO's `TOP_ECO_ROUTE=touched`, last run in `top-12`, commit dcb0610).
Neither was run on `build-7`.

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
