FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff

TOP_BUILD := build/top
TOP_THREADS := 6
TOP_VT := LVT RVT SLVT

TILE_VIEWS ?= build/tile/views
TILE_LEF ?= $(TILE_VIEWS)/trg_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/trg_tile_slow.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/trg_tile_fast.lib
TOP_NETLIST ?= $(TOP_BUILD)/synth.v

TOP_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_VT="$(TOP_VT)" TOP_THREADS=$(TOP_THREADS) \
	TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) \
	TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST)
TOP_OPENROAD = $(TOP_ENV) openroad -exit -no_init -threads $(TOP_THREADS)
# The layout stages, synthesis to detailed route, run on the tile's early
# views (tile.mk, tile-early-views: the globally routed tile), so that they
# go on while the tile is routed in detail. Their abstract is the final one
# byte for byte (tile views.tcl: obstructions over the whole die); their clock insertion was 6 ps later at SS and 4 ps at FF
# than the final views' in top-10. The ECO, abstract, final, views and
# sign-off read the final views (TILE_VIEWS), so the ECO's clock delay and
# hold cells are judged on the routed tile. TOP_LAYOUT_VIEWS=build/tile/views
# lays the top out on the final views instead.
TOP_LAYOUT_VIEWS ?= build/tile/early/views
TOP_LAYOUT_LEF := $(TOP_LAYOUT_VIEWS)/trg_tile.lef
TOP_LAYOUT_LIB_SLOW := $(TOP_LAYOUT_VIEWS)/trg_tile_slow.lib
TOP_LAYOUT_LIB_FAST := $(TOP_LAYOUT_VIEWS)/trg_tile_fast.lib
TOP_LAYOUT_ENV := $(TOP_ENV) TILE_LEF=$(TOP_LAYOUT_LEF) TILE_LIB_SLOW=$(TOP_LAYOUT_LIB_SLOW) TILE_LIB_FAST=$(TOP_LAYOUT_LIB_FAST)
TOP_LAYOUT_OPENROAD = $(TOP_LAYOUT_ENV) openroad -exit -no_init -threads $(TOP_THREADS)
# The top's layout is remade when the tile's abstract changes. A new timing
# view of the tile alone remakes the hand-off views, and sign-off judges the
# top against it; the layout stages use whichever view is there.
TOP_COMMON := flow/top/setup.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/pins.tcl constraints/trg_top.sdc $(TILE_LEF)
TOP_LAYOUT_COMMON := flow/top/setup.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/pins.tcl constraints/trg_top.sdc \
	$(TOP_LAYOUT_LEF) $(TOP_LAYOUT_LIB_SLOW) $(TOP_LAYOUT_LIB_FAST)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-views top-early top-ci top-image top-inputs

# As in the tile: a stage runs again when the content of its inputs changes,
# not their dates. Each stage hashes its inputs into a stamp that is replaced
# only when the hashes differ, and the stage's output depends on that stamp.
define top_stamp
$(TOP_BUILD)/$(1).inputs: $(2) top-inputs
	@mkdir -p $$(@D)/logs
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

top-inputs:

# SYNTHESIS
# ORFS runs Yosys alone. Its platform file sets DONT_USE_CELLS, so the list is
# given on the command line: DFFHQx4 has no scan twin.
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_RTL := $(shell jq -r '.files[]' design.json)
TOP_ORFS_RESULTS := $(CURDIR)/$(TOP_ORFS)/results/asap7/trg_top/base

# The tile is a black box here, known by its ports; those come from its RTL,
# which is among the design's files, so its timing views are no input.
$(eval $(call top_stamp,synth,flow/top/config.mk design.json $(TOP_RTL)))

top-synth: $(TOP_BUILD)/synth.v

# Only the tile's ports matter here, so its views order the run and are no input.
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs | $(TOP_LAYOUT_LIB_SLOW) $(TOP_LAYOUT_LEF)
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP_BUILD)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(CURDIR)/$(TOP_ORFS) \
		NUM_CORES=$(TOP_THREADS) TILE_LIB_SLOW=$(CURDIR)/$(TOP_LAYOUT_LIB_SLOW) TILE_LEF=$(CURDIR)/$(TOP_LAYOUT_LEF) \
		DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_ORFS_RESULTS)/1_2_yosys.v
	cp $(CURDIR)/$(TOP_ORFS)/reports/asap7/trg_top/base/synth_stat.txt $(TOP_BUILD)/logs/1_synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# FLOORPLAN, PINS, TAPS, GRID AND SCAN FLOPS
top-floorplan: $(TOP_BUILD)/2_floorplan.odb

$(eval $(call top_stamp,floorplan,$(TOP_NETLIST) $(TOP_LAYOUT_COMMON) flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl flow/common/pdn_edges.tcl signoff/trg_top.toml))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_LAYOUT_OPENROAD) -log $(TOP_BUILD)/logs/2_floorplan.log flow/top/floorplan.tcl

# PLACEMENT
top-place: $(TOP_BUILD)/3_place.odb

$(eval $(call top_stamp,place,$(TOP_BUILD)/2_floorplan.odb $(TOP_LAYOUT_COMMON) flow/top/place.tcl))

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.inputs
	$(TOP_LAYOUT_OPENROAD) -log $(TOP_BUILD)/logs/3_place.log flow/top/place.tcl

# CLOCK TREES
top-cts: $(TOP_BUILD)/4_cts.odb

$(eval $(call top_stamp,cts_tree,$(TOP_BUILD)/3_place.odb $(TOP_LAYOUT_COMMON) flow/top/cts.tcl))
$(eval $(call top_stamp,cts,$(TOP_BUILD)/4_1_cts_tree.odb $(TOP_LAYOUT_COMMON) flow/top/cts_repair.tcl flow/common/spread.tcl))

$(TOP_BUILD)/4_1_cts_tree.odb: $(TOP_BUILD)/cts_tree.inputs
	$(TOP_LAYOUT_OPENROAD) -log $(TOP_BUILD)/logs/4_1_cts_tree.log flow/top/cts.tcl

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.inputs
	$(TOP_LAYOUT_OPENROAD) -log $(TOP_BUILD)/logs/4_cts.log flow/top/cts_repair.tcl

# ROUTING
top-route: $(TOP_BUILD)/5_route.odb

$(eval $(call top_stamp,global_route,$(TOP_BUILD)/4_cts.odb $(TOP_LAYOUT_COMMON) flow/top/route.tcl))
$(eval $(call top_stamp,route,$(TOP_BUILD)/5_1_global_route.odb $(TOP_LAYOUT_COMMON) flow/top/detail_route.tcl))

$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/global_route.inputs
	$(TOP_LAYOUT_OPENROAD) -log $(TOP_BUILD)/logs/5_1_global_route.log flow/top/route.tcl

# Detailed routing takes most cores: TOP_ROUTE_THREADS, pinned so that runs
# repeat; three are left for analysis beside it.
TOP_ROUTE_THREADS := 12

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/route.inputs
	$(TOP_LAYOUT_ENV) TOP_THREADS=$(TOP_ROUTE_THREADS) openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) -log $(TOP_BUILD)/logs/5_route.log flow/top/detail_route.tcl

# ECO
# Part of the flow: make signoff takes the routed top through three ECO
# rounds before the abstract and final stages (a fourth, 5_8_eco, runs with
# TOP_ABSTRACT_FROM=5_8_eco; build-5's top met every sign-off limit on the
# third round's database, while a fourth would add about 45 minutes to a
# make of about six hours). In each, a pass at TT
# (eco_clock.tcl) picks stronger drivers for clock nets with a pin near
# sign-off's clock slew limit, or a buffer halfway to the far pins where no
# driver serves. The edits (eco.tcl) then extract the routed database and
# make the clock, fanout, slew, port skew, setup and hold changes: nets over
# the data slew limit get a stronger driver or a buffer, cells on paths
# near a setup miss go to SLVT, whose layouts match, registers that launch
# paths still short move to an earlier leaf, clocks get delay where their
# registers can spare it, registers still short move to a later leaf of
# their tree, a slow wire on a path still short gets a buffer ahead of its
# far loads, a weak driver on the slowest stage of such a path a buffer
# beside it that drives its net, and endpoints near a hold miss get delay
# cells. Nets that a round's route freed after DRT-1231 are
# routed again from the start in the next round (<round>_freed.txt).
# Round 1 (5_route to 5_2_eco) routes the whole top again on the kept guides;
# rounds 2 to 4 (to 5_4_eco, 5_6_eco and 5_8_eco) keep the wires of the nets that
# they leave and route the touched ones among them, so that their estimates
# hold (build-3: round 1's whole reroute moved setup by 10 ps and hold by
# 36 ps from its estimate; round 2's incremental route by 0.2 and 0).
# make top-final TOP_ABSTRACT_FROM=5_route leaves the ECO out, and
# TOP_ABSTRACT_FROM=5_2_eco or 5_4_eco stops after an earlier round.
TOP_ECO_THREADS := 12
# TOP_ECO_SPEF gives sign-off's extraction of round 1's database, and
# TOP_ECO_FREED nets whose wires must be routed again with the touched ones.
TOP_ECO_SPEF ?=
TOP_ECO_FREED ?=

# A round: $(1) the database it starts from, $(2) its name, $(3) the prefix
# of its cells, $(4) its route: all (the whole top again on the kept guides),
# incremental (the touched nets among the kept wires, the same script), or
# touched (the touched nets alone among held nets, eco_route.py and
# eco_splice.py). The clock pass extracts the routed wires when no SPEF is
# given and writes them as $(1).spef, which the edits then read.
define top_eco_round
$(eval $(call top_stamp,$(2)_edit,$(TOP_BUILD)/$(1).odb $(TOP_COMMON) $(TILE_VIEWS)/trg_tile_typical.lib flow/top/eco_clock.tcl flow/top/eco.tcl flow/common/spef_patch.py $(if $(filter 5_route,$(1)),$(TOP_ECO_SPEF))))
$(eval $(call top_stamp,$(2)_route,$(TOP_BUILD)/$(2)_edits.def $(TOP_COMMON) flow/top/eco_route.py flow/top/eco_splice.py))
$(eval $(call top_stamp,$(2)_reroute,$(TOP_BUILD)/$(2)_edits.def $(TOP_COMMON) flow/top/eco_reroute.tcl))

$(TOP_BUILD)/$(2)_edits.def: $(TOP_BUILD)/$(2)_edit.inputs
	$$(TOP_ENV) ECO_FROM=$(1) ECO_NAME=$(2) ECO_PREFIX=$(3) ECO_FREED="$(if $(filter 5_route,$(1)),$(TOP_ECO_FREED))" \
		$(if $(and $(filter 5_route,$(1)),$(TOP_ECO_SPEF)),ECO_SPEF=$(TOP_ECO_SPEF)) TILE_LIB_TYPICAL=$(TILE_VIEWS)/trg_tile_typical.lib \
		TOP_THREADS=$(TOP_ECO_THREADS) openroad -exit -no_init -threads $(TOP_ECO_THREADS) \
		-log $(TOP_BUILD)/logs/$(2)_clock.log flow/top/eco_clock.tcl
	$$(TOP_ENV) ECO_FROM=$(1) ECO_NAME=$(2) ECO_PREFIX=$(3) ECO_FREED="$(if $(filter 5_route,$(1)),$(TOP_ECO_FREED))" \
		ECO_SPEF=$(if $(and $(filter 5_route,$(1)),$(TOP_ECO_SPEF)),$(TOP_ECO_SPEF),$(TOP_BUILD)/$(1).spef) \
		TOP_THREADS=$(TOP_ECO_THREADS) openroad -exit -no_init -threads $(TOP_ECO_THREADS) \
		-log $(TOP_BUILD)/logs/$(2).log flow/top/eco.tcl

ifeq ($(4),touched)
$(TOP_BUILD)/$(2).def: $(TOP_BUILD)/$(2)_route.inputs
	$$(TOP_ENV) ECO_FROM=$(1) ECO_NAME=$(2) ECO_PREFIX=$(3) TOP_THREADS=$(TOP_ECO_THREADS) openroad -python -exit -threads $(TOP_ECO_THREADS) \
		flow/top/eco_route.py > $(TOP_BUILD)/logs/$(2)_route.log 2>&1
	python3 flow/top/eco_splice.py $(TOP_BUILD)/$(2)_edits.def $(TOP_BUILD)/$(2)_routed.def \
		$(TOP_BUILD)/$(2)_routed_nets.txt $$@
else
# An incremental round whose route stops on DRT-1231 (a pin without access
# point among the kept wires, on a net that the edits had not touched: in
# release 1.2 a register's scan enable pin) is tried again once in a new
# session, with the wires of the nets that the failed try names removed too.
# If that fails, the round is routed again whole.
$(TOP_BUILD)/$(2).def: $(TOP_BUILD)/$(2)_reroute.inputs
	$$(TOP_ENV) ECO_NAME=$(2) $(if $(filter incremental,$(4)),ECO_KEEP_WIRES=1) TOP_THREADS=$(TOP_ROUTE_THREADS) \
		openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) \
		-log $(TOP_BUILD)/logs/$(2)_reroute.log flow/top/eco_reroute.tcl \
		$(if $(filter incremental,$(4)),\
		|| $$(TOP_ENV) ECO_NAME=$(2) ECO_KEEP_WIRES=1 TOP_THREADS=$(TOP_ROUTE_THREADS) \
		ECO_FAILED_LOGS="$(TOP_BUILD)/logs/$(2)_reroute.log" \
		openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) \
		-log $(TOP_BUILD)/logs/$(2)_reroute_freed.log flow/top/eco_reroute.tcl \
		|| $$(TOP_ENV) ECO_NAME=$(2) TOP_THREADS=$(TOP_ROUTE_THREADS) \
		openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) \
		-log $(TOP_BUILD)/logs/$(2)_reroute_whole.log flow/top/eco_reroute.tcl)
endif

$(TOP_BUILD)/$(2).odb: $(TOP_BUILD)/$(2).def ;
endef

TOP_ECO_ROUTE ?= all
$(eval $(call top_eco_round,5_route,5_2_eco,eco,$(TOP_ECO_ROUTE)))
$(eval $(call top_eco_round,5_2_eco,5_4_eco,eco_r2,incremental))
$(eval $(call top_eco_round,5_4_eco,5_6_eco,eco_r3,incremental))
$(eval $(call top_eco_round,5_6_eco,5_8_eco,eco_r4,incremental))

top-eco: $(TOP_BUILD)/5_6_eco.def

# The routed DEF, from the ECO's third round (5_6_eco, the default), another
# round or the router (5_route), read on the tile's current abstract.
TOP_ABSTRACT_FROM ?= 5_6_eco
$(TOP_BUILD)/5_route.def: $(TOP_BUILD)/5_route.odb ;
$(eval $(call top_stamp,abstract,$(TOP_BUILD)/$(TOP_ABSTRACT_FROM).def $(TOP_COMMON) flow/top/abstract.tcl))

$(TOP_BUILD)/5_3_abstract.odb: $(TOP_BUILD)/abstract.inputs
	$(TOP_ENV) TOP_ABSTRACT_FROM=$(TOP_ABSTRACT_FROM) openroad -exit -no_init -threads $(TOP_THREADS) -log $(TOP_BUILD)/logs/5_3_abstract.log flow/top/abstract.tcl

# FILL, GDS, NETLIST AND DEF
# From the routed database read on the current abstract. TOP_FINAL_FROM=5_route
# takes the routed database as it came from the router, which top-8 judged.
TILE_GDS ?= build/tile/6_final.gds
TOP_FINAL_FROM ?= 5_3_abstract

top-final: $(TOP_BUILD)/6_final.gds

$(eval $(call top_stamp,final,$(TOP_BUILD)/$(TOP_FINAL_FROM).odb $(TOP_COMMON) flow/top/final.tcl flow/top/gds.py $(TILE_GDS)))

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/final.inputs
	$(TOP_ENV) TOP_FINAL_FROM=$(TOP_FINAL_FROM) openroad -exit -no_init -threads $(TOP_THREADS) -log $(TOP_BUILD)/logs/6_final.log flow/top/final.tcl
	klayout -zz -r flow/top/gds.py -rd platform=$(FLOW_HOME)/platforms/asap7 -rd vt="$(TOP_VT)" \
		-rd def_path=$(TOP_BUILD)/6_final.def -rd tile_lef=$(TILE_LEF) -rd tile_gds=$(TILE_GDS) \
		-rd out=$@ > $(TOP_BUILD)/logs/6_gds.log 2>&1

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.gds ;

# HAND-OFF VIEWS
# As for the tile: one session a corner.
TOP_VIEWS := $(TOP_BUILD)/views
$(eval $(call top_stamp,views,$(TOP_BUILD)/6_final.odb $(TOP_COMMON) $(TILE_LIB_SLOW) $(TILE_VIEWS)/trg_tile_typical.lib $(TILE_LIB_FAST) flow/top/views.tcl))

top-views: $(TOP_VIEWS)/trg_top.lef

$(TOP_VIEWS)/trg_top.lef: $(TOP_BUILD)/views.inputs
	mkdir -p $(TOP_VIEWS)
	for corner in slow typical fast; do \
		$(TOP_ENV) TOP_VIEW_CORNER=$$corner TOP_VIEW_DIR=$(TOP_VIEWS) TILE_VIEW_DIR=$(TILE_VIEWS) \
			openroad -exit -no_init -threads $(TOP_THREADS) \
			-log $(TOP_BUILD)/logs/7_views_$$corner.log flow/top/views.tcl || exit 1; \
	done

$(addprefix $(TOP_VIEWS)/trg_top,_slow.lib _typical.lib _fast.lib .v): $(TOP_VIEWS)/trg_top.lef ;

# EARLY SIGN-OFF
# Constraints and taps on the placed database.
top-early: $(TOP_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/trg_top.toml --early $(TOP_BUILD)/3_place.odb --out $(TOP_BUILD)/early

# PLACEMENT PICTURE
top-image: $(TOP_BUILD)/3_place.odb flow/top/image.tcl flow/top/image.py
	mkdir -p $(TOP_BUILD)/reports
	IMAGE_DB=$(TOP_BUILD)/3_place.odb IMAGE_CELLS=$(TOP_BUILD)/reports/3_place_cells.txt \
		$(TOP_LAYOUT_OPENROAD) -log $(TOP_BUILD)/logs/image.log flow/top/image.tcl
	klayout -zz -r flow/top/image.py -rd cells=$(TOP_BUILD)/reports/3_place_cells.txt -rd out=runs/top_place.png

# CI
# CI has no routed tile, so the top is synthesized against views of the
# placed tile, in a folder of its own, and the early sign-off run holds the
# synthesized netlist to the constraints.
top-ci: build/tile/ci/views/trg_tile.lef
	$(MAKE) TOP_BUILD=build/top_ci TOP_LAYOUT_VIEWS=build/tile/ci/views TILE_LEF=build/tile/ci/views/trg_tile.lef \
		TILE_LIB_SLOW=build/tile/ci/views/trg_tile_slow.lib TILE_LIB_FAST=build/tile/ci/views/trg_tile_fast.lib build/top_ci/synth.v
	$(SIGNOFF) run signoff/trg_top.toml --early build/top_ci/synth.v -j $(TOP_THREADS) --out build/top_ci/early -D tile=build/tile/ci
