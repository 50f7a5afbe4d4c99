SHELL := /bin/bash
.DEFAULT_GOAL := help

export THREADS ?= 6
SIGNOFF ?= signoff

-include flow/tile.mk
-include flow/top.mk
-include scripts/checks.mk

.PHONY: help ci signoff signoff-tile signoff-top views

# HAND-OFF VIEWS
# The tile's GDS, LEF, Liberty per corner, netlist, SPEF and SDC, and the
# top's GDS, LEF, Liberty per corner, netlist, SPEF and SDC.
views: tile-views top-views

help:
	@echo "make ci          checks run on every landing (functions, flow to global placement, early sign-off)"
	@echo "make signoff     every level from a clean checkout to GDS, then signoff and the project's own checks"
	@echo "make views       hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC)"

ci:
	bash .ci/steps

# SIGN-OFF
# A miss ends a level's run with FAIL, so the next level and the own checks
# still run; the verdicts are in each run's report.json. Each run records its
# figures in runs/signoff.csv; SIGNOFF_ARGS= runs without that.
SIGNOFF_ARGS ?= --record
SIGNOFF_JOBS ?= 4

signoff-tile: tile-final tile-views
	-$(SIGNOFF) run signoff/trg_tile.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out build/signoff/trg_tile

signoff-top: top-final top-views signoff-tile
	-$(SIGNOFF) run signoff/trg_top.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out build/signoff/trg_top

# The own checks read each level's sign-off folder, which a sign-off run
# empties first, so under 'make -jN signoff' each waits for its level's run.
# Named alone, a check reads the folder as it is and runs no sign-off.
TILE_OWN_CHECKS := fourstate-tile scan-tile vt-tile util-tile power-report-tile ir-maps-tile
TOP_OWN_CHECKS := fourstate-top scan-top vt-top power-report-top flat-timing bist-netlist views-check ir-maps-top
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(TILE_OWN_CHECKS): signoff-tile
$(TOP_OWN_CHECKS): signoff-top
endif

signoff: signoff-tile signoff-top own-checks ir-maps-tile ir-maps-top
	@jq -r '"\(.name): SIGNOFF \(.verdict)"' build/signoff/trg_tile/report.json build/signoff/trg_top/report.json
	@jq -e -s 'all(.verdict == "PASS")' build/signoff/trg_tile/report.json build/signoff/trg_top/report.json > /dev/null
