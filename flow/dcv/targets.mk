# ==============================================================================
# TOP (dcv)
# ==============================================================================
FLOW_HOME ?= /opt/orfs/flow
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

DCV_VARIANT ?= base
DCV_WORK = $(CURDIR)/build/flow/dcv
DCV_RESULTS = $(DCV_WORK)/results/asap7/dcv/$(DCV_VARIANT)
DCV_LOGS = $(DCV_WORK)/logs/asap7/dcv/$(DCV_VARIANT)
DCV_FLOW = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/dcv/config.mk WORK_HOME=$(DCV_WORK) FLOW_VARIANT=$(DCV_VARIANT) \
  NUM_CORES=8 DONT_USE_CELLS='$(DONT_USE_CELLS)'
# Every stage runs on the same eight threads, since the results depend on the
# count, except detailed route: it takes most of the build's time and runs once
# the tile's sign-off beside it has ended, on thirteen.
DCV_ROUTE_CORES = 13

# TILE VIEWS
# The top reads the routed tile's views (tile-views). Early views, for the
# top's synthesis and early sign-off before the tile is routed, come from the
# tile flow's newest placed or floorplan database.
export DCV_TILE_VIEWS ?= $(CURDIR)/build/flow/views/dcv_tile
DCV_EARLY_VIEWS = $(DCV_WORK)/tile_early
DCV_TILE_RESULTS = $(CURDIR)/build/flow/results/asap7/dcv_tile/base
DCV_TILE_ODB ?= $(firstword $(wildcard $(DCV_TILE_RESULTS)/3_place.odb $(DCV_TILE_RESULTS)/2_floorplan.odb))
DCV_TILE_SDC ?= $(CURDIR)/flow/sdc/dcv_tile.func.sdc

.PHONY: dcv-tile-views
dcv-tile-views:
	@test -n "$(DCV_TILE_ODB)" || (echo "No tile database in $(DCV_TILE_RESULTS)" && false)
	mkdir -p $(DCV_EARLY_VIEWS) $(DCV_LOGS)
	set -e; for corner in slow fast; do \
	  $(DCV_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dcv/tile_views.tcl RUN_LOG_NAME_STEM=0_tile_views_$$corner \
	    DCV_TILE_VIEWS=$(DCV_EARLY_VIEWS) DCV_TILE_CORNER=$$corner DCV_TILE_ODB=$(DCV_TILE_ODB) \
	    DCV_TILE_SDC=$(DCV_TILE_SDC); \
	done

# SYNTHESIS
.PHONY: dcv-synth
dcv-synth:
	$(STAGE_KEY) drop dcv-$(DCV_VARIANT) dcv-synth
	@test -f $(DCV_TILE_VIEWS)/dcv_tile_fast.lib || (echo "No tile views in $(DCV_TILE_VIEWS)" && false)
	$(DCV_FLOW) clean_synth
	$(DCV_FLOW) synth

# FLOORPLAN, from 1_synth.odb. The first step's hook swaps every flop for its
# scan twin after the constraints were read, so the step's SDC is written again
# from the project's constraints on the swapped database (flow/dcv/stage_sdc.tcl)
# before the later steps read it.
.PHONY: dcv-floorplan
dcv-floorplan:
	$(STAGE_KEY) drop dcv-$(DCV_VARIANT) dcv-floorplan
	$(DCV_FLOW) clean_floorplan
	$(DCV_FLOW) do-2_1_floorplan
	$(DCV_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dcv/stage_sdc.tcl RUN_LOG_NAME_STEM=2_1_floorplan_sdc \
	  STAGE_ODB=2_1_floorplan.odb STAGE_SDC=2_1_floorplan.sdc
	$(DCV_FLOW) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(POWER_SOURCES_WRITE)
	$(call power-sources-compare,flow/dcv/dcv.power.toml)

# PLACEMENT, from 2_floorplan.odb
.PHONY: dcv-place
dcv-place:
	$(STAGE_KEY) drop dcv-$(DCV_VARIANT) dcv-place
	$(DCV_FLOW) clean_place
	$(DCV_FLOW) do-place
	tclsh flow/dcv/sdc_check.tcl $(DCV_RESULTS)/3_place.sdc

# CLOCK TREE, from 3_place.odb
.PHONY: dcv-cts
dcv-cts:
	$(STAGE_KEY) drop dcv-$(DCV_VARIANT) dcv-cts
	$(DCV_FLOW) clean_cts
	$(DCV_FLOW) do-cts
	tclsh flow/dcv/sdc_check.tcl $(DCV_RESULTS)/4_cts.sdc

# ROUTING, from 4_cts.odb
.PHONY: dcv-grt dcv-route
dcv-grt:
	$(STAGE_KEY) drop dcv-$(DCV_VARIANT) dcv-grt
	$(DCV_FLOW) clean_route
	$(DCV_FLOW) do-5_1_grt

dcv-route:
	$(STAGE_KEY) drop dcv-$(DCV_VARIANT) dcv-route
	$(DCV_FLOW) NUM_CORES=$(DCV_ROUTE_CORES) do-5_2_route
	$(DCV_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	tclsh flow/dcv/sdc_check.tcl $(DCV_RESULTS)/5_route.sdc

# ECO, from the routed and filled 5_3_fillcell.odb: repairs the scan inputs'
# paths into the tiles (flow/dcv/eco.tcl) and writes 5_4_eco.odb, which then
# stands as 5_route.odb. It reads the database before the ECO, so it can run again.
.PHONY: dcv-eco
dcv-eco:
	$(STAGE_KEY) drop dcv-$(DCV_VARIANT) dcv-route
	$(DCV_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dcv/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(DCV_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dcv/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(DCV_RESULTS)/5_4_eco.odb $(DCV_RESULTS)/5_route.odb

# THRESHOLD-FLAVOUR ECO, from the routed and filled 5_3_fillcell.odb: mends the
# last setup and hold misses by swapping cells between the kit's threshold
# flavours, which leaves every wire in place (flow/dcv/vt_eco.tcl), and writes
# 5_4_vt.odb, which then stands as 5_route.odb. It can run again.
.PHONY: dcv-vt-eco
dcv-vt-eco:
	$(STAGE_KEY) drop dcv-$(DCV_VARIANT) dcv-vt-eco
	$(DCV_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dcv/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(DCV_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dcv/vt_eco.tcl RUN_LOG_NAME_STEM=5_4_vt
	cp $(DCV_RESULTS)/5_4_vt.odb $(DCV_RESULTS)/5_route.odb

# FINAL DATABASE AND GDS, from 5_route.odb
.PHONY: dcv-final
dcv-final:
	$(STAGE_KEY) drop dcv-$(DCV_VARIANT) dcv-final
	$(DCV_FLOW) clean_finish
	$(DCV_FLOW) do-finish
	$(DCV_FLOW) do-gds
	$(PYTHON_EXE) scripts/layout_image.py $(DCV_RESULTS)/6_final.gds $(DCV_WORK)/dcv_final.png --width 1200

# PLACED REPORTS
.PHONY: dcv-report
dcv-report:
	$(DCV_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl \
	  REPORT_ODB=$(DCV_RESULTS)/3_place.odb REPORT_SDC=$(CURDIR)/flow/sdc/dcv.func.sdc \
	  RUN_LOG_NAME_STEM=3_8_timing
	$(DCV_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dcv/congestion.tcl \
	  REPORT_ODB=$(DCV_RESULTS)/3_place.odb RUN_LOG_NAME_STEM=3_9_congestion
	echo 'read_db $(DCV_RESULTS)/3_place.odb; write_def $(DCV_RESULTS)/3_place.def' | \
	  openroad -no_splash -no_init -exit
	$(PYTHON_EXE) flow/dcv/image.py $(DCV_RESULTS)/3_place.def $(DCV_WORK)/dcv_$(DCV_VARIANT)_place.png \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  $(DCV_TILE_VIEWS)/dcv_tile.lef

# STATIC DROP ESTIMATE
# Tile power in mW, vectorless at 20% input activity until the tile has a workload figure
DCV_TILE_MW ?= 60

.PHONY: dcv-ir
dcv-ir:
	$(DCV_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dcv/ir.tcl REPORT_ODB=$(DCV_RESULTS)/3_place.odb \
	  DCV_TILE_MW=$(DCV_TILE_MW) RUN_LOG_NAME_STEM=3_11_ir

# CHECKS
# Macros legal, supply pins and grid connected, taps within reach and no
# unreviewed message in the flow logs. The grid is judged once the cells are
# legal, since the tie cells of the floorplan stand at the core's corner, under
# a tile.
.PHONY: dcv-check
dcv-check:
	$(DCV_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_layout.tcl \
	  CHECK_ODB=$(DCV_RESULTS)/2_floorplan.odb CHECK_GRID=0 RUN_LOG_NAME_STEM=check_layout_floorplan
	$(DCV_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_layout.tcl \
	  CHECK_ODB=$(DCV_RESULTS)/3_place.odb CHECK_GRID=1 RUN_LOG_NAME_STEM=check_layout_place
	$(DCV_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dcv/check_taps.tcl \
	  CHECK_ODB=$(DCV_RESULTS)/3_place.odb RUN_LOG_NAME_STEM=check_taps
	$(MAKE) --no-print-directory check-logs LOGS=$(DCV_LOGS)

# The tap check must fail on a database without its taps
.PHONY: dcv-check-tests
dcv-check-tests:
	$(DCV_FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/check_taps/sparse_taps.tcl \
	  CHECK_ODB=$(DCV_RESULTS)/3_place.odb BAD_ODB=$(DCV_WORK)/sparse_taps.odb RUN_LOG_NAME_STEM=test_sparse_taps
	! $(DCV_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dcv/check_taps.tcl \
	  CHECK_ODB=$(DCV_WORK)/sparse_taps.odb RUN_LOG_NAME_STEM=test_check_taps
	@echo "the tap check failed on its bad input"

# The threshold-flavour ECO's wire check must stop on a database whose wires
# changed (here extracted in place), with its own error and no other.
.PHONY: vt-eco-fail
vt-eco-fail:
	! $(DCV_FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/vt_eco/extract_in_place.tcl \
	  RUN_LOG_NAME_STEM=test_extract_in_place > $(DCV_WORK)/test_extract_in_place.log 2>&1
	grep -q 'ERROR FLW-0952' $(DCV_WORK)/test_extract_in_place.log
	@echo "the ECO's wire check failed on a database extracted in place"

# SUPPLY SOURCES FOR SIGN-OFF
# Sign-off's IR check feeds the grid at the points in flow/dcv/dcv.power.toml,
# which follow the die and the M9 straps. The floorplan stage writes them again
# from its database and stops if the committed file differs: a die that grew
# by 2.6 x 3.5 um with the tile left the committed points one bump row short.
.PHONY: dcv-power-sources power-sources-fail
dcv-power-sources:
	openroad -no_splash -exit -python flow/dcv/power_sources.py $(DCV_RESULTS)/2_floorplan.odb \
	  flow/dcv/dcv.power.toml

POWER_SOURCES_WRITE = openroad -no_splash -exit -python flow/dcv/power_sources.py \
  $(DCV_RESULTS)/2_floorplan.odb $(DCV_WORK)/dcv.power.toml
power-sources-compare = cmp -s $(DCV_WORK)/dcv.power.toml $(1) || \
  (echo "$(1) does not hold this floorplan's supply points: make dcv-power-sources" && false)

# The points of the die before the tile's outline moved to 54% must not match
power-sources-fail:
	$(POWER_SOURCES_WRITE)
	! ( $(call power-sources-compare,tests/cases/power_sources/stale_die.toml) ) > $(DCV_WORK)/power_sources_fail.log
	grep -q 'stale_die.toml does not hold' $(DCV_WORK)/power_sources_fail.log
	@echo "the supply points' comparison failed on a stale file"
