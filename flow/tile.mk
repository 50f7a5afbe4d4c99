FLOW_HOME ?= /opt/orfs/flow

TILE_BUILD := build/tile
TILE_THREADS := 8
TILE_VT := LVT RVT SLVT
TILE_RTL := $(shell jq -r '.files[]' designs/trg_tile.json)
TILE_SDC := constraints/trg_tile.sdc

TILE_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TILE_BUILD=$(TILE_BUILD) \
	TILE_VT="$(TILE_VT)" TILE_THREADS=$(TILE_THREADS)
TILE_OPENROAD = $(TILE_ENV) openroad -exit -no_init -threads $(TILE_THREADS)
TILE_COMMON := flow/tile/setup.tcl flow/common/checks.tcl flow/common/pins.tcl flow/common/scan.tcl $(TILE_SDC)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-final tile-views tile-early-views tile-ci tile-ci-views tile-check-bad tile-image tile-inputs

# A stage runs again when the content of its inputs changes, not their dates.
# Each stage hashes its inputs into a stamp that is replaced only when the
# hashes differ, and the stage's database depends on that stamp.
define tile_stamp
$(TILE_BUILD)/$(1).inputs: $(2) tile-inputs
	@mkdir -p $$(@D)/logs
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

tile-inputs:

# SYNTHESIS
# The platform file sets DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 is barred because it has no scan twin.
TILE_ORFS := $(CURDIR)/$(TILE_BUILD)/orfs
TILE_ORFS_RESULTS := $(TILE_ORFS)/results/asap7/trg_tile/base
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

$(eval $(call tile_stamp,synth,$(TILE_RTL) designs/trg_tile.json flow/tile/config.mk))

tile-synth: $(TILE_BUILD)/1_synth.v

$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/synth.inputs
	rm -rf $(TILE_ORFS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk WORK_HOME=$(TILE_ORFS) \
		NUM_CORES=$(TILE_THREADS) DONT_USE_CELLS="$(TILE_DONT_USE)" $(TILE_ORFS_RESULTS)/1_2_yosys.v
	cp $(TILE_ORFS)/reports/asap7/trg_tile/base/synth_stat.txt $(TILE_BUILD)/logs/1_synth_stat.txt
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $@

# FLOORPLAN, PINS, GRID, TAPS AND SCAN FLOPS
$(eval $(call tile_stamp,floorplan,$(TILE_BUILD)/1_synth.v $(TILE_COMMON) flow/tile/floorplan.tcl flow/tile/pdn.tcl flow/common/pdn_edges.tcl))

tile-floorplan: $(TILE_BUILD)/2_floorplan.odb

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/floorplan.inputs
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/2_floorplan.log flow/tile/floorplan.tcl

# PLACEMENT AND SCAN CHAINS
$(eval $(call tile_stamp,global_place,$(TILE_BUILD)/2_floorplan.odb $(TILE_COMMON) flow/tile/global_place.tcl))
$(eval $(call tile_stamp,place,$(TILE_BUILD)/3_1_global_place.odb $(TILE_COMMON) flow/tile/place.tcl))

tile-place: $(TILE_BUILD)/3_place.odb

$(TILE_BUILD)/3_1_global_place.odb: $(TILE_BUILD)/global_place.inputs
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/3_1_global_place.log flow/tile/global_place.tcl

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/place.inputs
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/3_place.log flow/tile/place.tcl

# CLOCK TREE
$(eval $(call tile_stamp,cts,$(TILE_BUILD)/3_place.odb $(TILE_COMMON) flow/tile/cts.tcl flow/common/spread.tcl))

tile-cts: $(TILE_BUILD)/4_cts.odb

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/cts.inputs
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/4_cts.log flow/tile/cts.tcl

# ROUTING
# Global route and its repair, then detailed route in a session of its own,
# so that the early views and the top's layout run beside the detailed route.
$(eval $(call tile_stamp,global_route,$(TILE_BUILD)/4_cts.odb $(TILE_COMMON) flow/tile/route.tcl))
$(eval $(call tile_stamp,route,$(TILE_BUILD)/5_1_global_route.odb $(TILE_COMMON) flow/tile/detail_route.tcl))

tile-route: $(TILE_BUILD)/5_route.odb

$(TILE_BUILD)/5_1_global_route.odb: $(TILE_BUILD)/global_route.inputs
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/5_1_global_route.log flow/tile/route.tcl

$(TILE_BUILD)/5_route.odb: $(TILE_BUILD)/route.inputs
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/5_route.log flow/tile/detail_route.tcl

# ECO
# Extracts the routed wires, repairs the last slew and hold misses, and routes
# only the nets of the cells that changed.
$(eval $(call tile_stamp,eco,$(TILE_BUILD)/5_route.odb $(TILE_COMMON) flow/tile/eco.tcl))

tile-eco: $(TILE_BUILD)/5_2_eco.odb

$(TILE_BUILD)/5_2_eco.odb: $(TILE_BUILD)/eco.inputs
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/5_2_eco.log flow/tile/eco.tcl

# FILL, GDS, NETLIST AND DEF
$(eval $(call tile_stamp,final,$(TILE_BUILD)/5_route.odb $(TILE_COMMON) flow/tile/final.tcl flow/tile/gds.py))

tile-final: $(TILE_BUILD)/6_final.gds

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/final.inputs
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/6_final.log flow/tile/final.tcl
	klayout -zz -r flow/tile/gds.py -rd platform=$(FLOW_HOME)/platforms/asap7 -rd vt="$(TILE_VT)" \
		-rd def_path=$(TILE_BUILD)/6_final.def -rd out=$@ > $(TILE_BUILD)/logs/6_gds.log 2>&1

$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v: $(TILE_BUILD)/6_final.gds ;

# VIEWS FOR THE TOP
# Each corner's Liberty is written in a session of its own, because with
# several corners loaded the fast view gets the slow clock to output.
TILE_VIEWS := $(TILE_BUILD)/views
$(eval $(call tile_stamp,views,$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds $(TILE_COMMON) flow/tile/views.tcl))

tile-views: $(TILE_VIEWS)/trg_tile.lef

$(TILE_VIEWS)/trg_tile.lef: $(TILE_BUILD)/views.inputs
	mkdir -p $(TILE_VIEWS)
	for corner in slow typical fast; do \
		$(TILE_ENV) TILE_VIEW_CORNER=$$corner TILE_VIEW_DB=$(TILE_BUILD)/6_final.odb TILE_VIEW_DIR=$(TILE_VIEWS) \
			openroad -exit -no_init -threads $(TILE_THREADS) \
			-log $(TILE_BUILD)/logs/7_views_$$corner.log flow/tile/views.tcl || exit 1; \
	done

$(addprefix $(TILE_VIEWS)/trg_tile,_slow.lib _typical.lib _fast.lib .v .sdc): $(TILE_VIEWS)/trg_tile.lef ;

# Early views of the globally routed tile, with estimated wires, on which
# the top's layout stages run while the tile is routed in detail (top.mk,
# TOP_LAYOUT_VIEWS). Their abstract is the final one byte for byte, since
# every obstruction covers the die (views.tcl; in release 1.3 the bloated
# ones differed and the top failed on it, top-18);
# their clock insertion differs by a few picoseconds. The top's ECO, abstract,
# views and sign-off read the final views.
TILE_EARLY_VIEWS := $(TILE_BUILD)/early/views
$(eval $(call tile_stamp,early_views,$(TILE_BUILD)/5_1_global_route.odb $(TILE_COMMON) flow/tile/views.tcl))

tile-early-views: $(TILE_EARLY_VIEWS)/trg_tile.lef

$(addprefix $(TILE_EARLY_VIEWS)/trg_tile,_slow.lib _typical.lib _fast.lib .v .sdc): $(TILE_EARLY_VIEWS)/trg_tile.lef ;

$(TILE_EARLY_VIEWS)/trg_tile.lef: $(TILE_BUILD)/early_views.inputs
	mkdir -p $(TILE_EARLY_VIEWS)
	for corner in slow typical fast; do \
		$(TILE_ENV) TILE_VIEW_EARLY=1 TILE_VIEW_CORNER=$$corner TILE_VIEW_DB=$(TILE_BUILD)/5_1_global_route.odb TILE_VIEW_DIR=$(TILE_EARLY_VIEWS) \
			openroad -exit -no_init -threads $(TILE_THREADS) \
			-log $(TILE_BUILD)/logs/early_views_$$corner.log flow/tile/views.tcl || exit 1; \
	done

# Views of the placed tile, with estimated wires, so that CI can synthesize
# the top and run its early sign-off without a routed tile. The placed tile
# has no clock tree, and its bare clock net puts about 1.6 ns of insertion
# into these views, so they serve only where clocks are ideal.
TILE_CI_VIEWS := $(TILE_BUILD)/ci/views

tile-ci-views: $(TILE_CI_VIEWS)/trg_tile.lef

$(TILE_CI_VIEWS)/trg_tile.lef: $(TILE_BUILD)/3_place.odb flow/tile/views.tcl
	mkdir -p $(TILE_CI_VIEWS)
	for corner in slow typical fast; do \
		$(TILE_ENV) TILE_VIEW_CORNER=$$corner TILE_VIEW_DB=$(TILE_BUILD)/3_place.odb TILE_VIEW_DIR=$(TILE_CI_VIEWS) \
			openroad -exit -no_init -threads $(TILE_THREADS) \
			-log $(TILE_BUILD)/logs/ci_views_$$corner.log flow/tile/views.tcl || exit 1; \
	done

# CI
# The flow through placement, the floorplan and scan check, and the early
# sign-off run on the placed database.
tile-ci: $(TILE_BUILD)/3_place.odb
	$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl
	$(SIGNOFF) run signoff/trg_tile.toml --early $(TILE_BUILD)/3_place.odb -j $(TILE_THREADS) --out $(TILE_BUILD)/early

# The floorplan check must fail on a database that a case has damaged.
tile-check-bad: $(TILE_BUILD)/3_place.odb
	! CHECK_CASE=tests/cases/check_floorplan_bad.tcl $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/check_floorplan_bad.log scripts/check_floorplan.tcl
	grep -q "FAULT pin in_data\[5\] is on the east edge" $(TILE_BUILD)/logs/check_floorplan_bad.log
	grep -q "FAULT chain .* stops after" $(TILE_BUILD)/logs/check_floorplan_bad.log

# PLACEMENT PICTURE
tile-image: $(TILE_BUILD)/3_place.odb flow/tile/image.tcl flow/tile/image.py
	mkdir -p $(TILE_BUILD)/reports
	IMAGE_DB=$(TILE_BUILD)/3_place.odb IMAGE_CELLS=$(TILE_BUILD)/reports/3_place_cells.txt \
		$(TILE_OPENROAD) -log $(TILE_BUILD)/logs/image.log flow/tile/image.tcl
	klayout -zz -r flow/tile/image.py -rd cells=$(TILE_BUILD)/reports/3_place_cells.txt -rd out=runs/tile_place.png
