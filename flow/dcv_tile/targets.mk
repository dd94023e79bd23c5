# ==============================================================================
# TILE (dcv_tile)
# ==============================================================================
# The tile's stages. This file, with the tile's sources, flow scripts and
# constraints, is what the tile's stage keys digest (scripts/stage_key.py), so
# it names everything that changes the tile's result: the flow, its cell list
# and its thread count.
FLOW_HOME ?= /opt/orfs/flow
# Yosys would map every flop to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS, so the whole list goes on make's command line.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_CONFIG = $(CURDIR)/flow/dcv_tile/config.mk
# The router's result depends on its thread count, so every tile stage runs on
# the same eight, and detailed route, which runs alone in the build and takes
# most of its time, on fourteen.
TILE_CORES = 8
TILE_ROUTE_CORES = 14
TILE_FLOW = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile WORK_HOME=$(BUILD_DIR) \
  DESIGN_CONFIG=$(TILE_CONFIG) NUM_CORES=$(TILE_CORES) DONT_USE_CELLS='$(TILE_DONT_USE)'
TILE_RESULTS = $(BUILD_DIR)/results/asap7/dcv_tile/base
TILE_LOGS = $(BUILD_DIR)/logs/asap7/dcv_tile/base
TILE_MODES = func shift flow

# SYNTHESIS
.PHONY: tile-synth
tile-synth:
	$(STAGE_KEY) drop tile tile-synth
	$(TILE_FLOW) clean_synth
	$(TILE_FLOW) synth
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_cells.tcl \
	  REPORT_ODB=$(TILE_RESULTS)/1_synth.odb RUN_LOG_NAME_STEM=1_3_cells

# FLOORPLAN, from 1_synth.odb
.PHONY: tile-floorplan
tile-floorplan: $(TILE_RESULTS)/1_synth.odb
	$(STAGE_KEY) drop tile tile-floorplan
	$(TILE_FLOW) clean_floorplan
	$(TILE_FLOW) do-floorplan

# PLACEMENT, from 2_floorplan.odb
.PHONY: tile-place
tile-place: $(TILE_RESULTS)/2_floorplan.odb
	$(STAGE_KEY) drop tile tile-place
	$(TILE_FLOW) clean_place
	$(TILE_FLOW) do-place

# PLACED REPORTS
.PHONY: tile-report
tile-report: $(TILE_RESULTS)/3_place.odb
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_cells.tcl \
	  REPORT_ODB=$(TILE_RESULTS)/3_place.odb RUN_LOG_NAME_STEM=3_7_cells
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl \
	  REPORT_ODB=$(TILE_RESULTS)/3_place.odb REPORT_SDC=$(CURDIR)/flow/sdc/dcv_tile.func.sdc \
	  RUN_LOG_NAME_STEM=3_8_timing

# STAGE REPORTS
# Slack and clock insertion at each corner, in a session with only that
# corner's views, in the functional mode and with scan enable free. The second
# argument names the parasitics: placement estimates by default.
define tile-corner-reports
	set -e; for corner in slow fast; do for mode in func flow; do \
	  $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_corner.tcl \
	    REPORT_ODB=$(TILE_RESULTS)/$(1).odb $(2) REPORT_CORNER=$$corner \
	    REPORT_SDC=$(CURDIR)/flow/sdc/dcv_tile.$$mode.sdc RUN_LOG_NAME_STEM=$(1)_$${mode}_$$corner; \
	done; done
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_cells.tcl \
	  REPORT_ODB=$(TILE_RESULTS)/$(1).odb RUN_LOG_NAME_STEM=$(1)_cells
endef

# CLOCK TREE, from 3_place.odb
.PHONY: tile-cts
tile-cts: $(TILE_RESULTS)/3_place.odb
	$(STAGE_KEY) drop tile tile-cts
	$(TILE_FLOW) clean_cts
	$(TILE_FLOW) do-cts
	$(call tile-corner-reports,4_cts,)

# ROUTING, from 4_cts.odb
# Global routing stops on any overflow that remains, and every row is filled
# ahead of detailed routing.
.PHONY: tile-route
tile-route: $(TILE_RESULTS)/4_cts.odb
	$(STAGE_KEY) drop tile tile-route
	$(TILE_FLOW) clean_route
	$(TILE_FLOW) do-5_1_grt
	$(call tile-corner-reports,5_1_grt,REPORT_GLOBAL_ROUTE=1)
	$(TILE_FLOW) NUM_CORES=$(TILE_ROUTE_CORES) do-5_2_route
	$(TILE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

# LEAKAGE RECOVERY, from the routed and filled 5_3_fillcell.odb
# Logic cells with setup to spare move to slower threshold flavours, which
# leaves every wire in place (flow/dcv_tile/power_recovery.tcl), and the result
# stands as 5_route.odb. It reads the database before the recovery, so it can
# run again.
.PHONY: tile-power
tile-power: $(TILE_RESULTS)/5_route.odb
	$(STAGE_KEY) drop tile tile-power
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dcv_tile/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dcv_tile/power_recovery.tcl RUN_LOG_NAME_STEM=5_4_power
	cp $(TILE_RESULTS)/5_4_power.odb $(TILE_RESULTS)/5_route.odb

# FINAL DATABASE AND GDS, from 5_route.odb
.PHONY: tile-final
tile-final: $(TILE_RESULTS)/5_route.odb
	$(STAGE_KEY) drop tile tile-final
	$(TILE_FLOW) clean_finish
	$(TILE_FLOW) do-finish
	$(TILE_FLOW) do-gds
	$(call tile-corner-reports,6_final,REPORT_SPEF=$(TILE_RESULTS)/6_final.spef)
	$(PYTHON_EXE) scripts/layout_image.py $(TILE_RESULTS)/6_final.gds $(BUILD_DIR)/dcv_tile_final.png

# VIEWS FOR THE TOP, from 6_final.odb
# Each corner's view is written in a session of its own, and the three
# sessions run side by side (about 3 minutes against 8 one after another).
TILE_VIEWS = $(BUILD_DIR)/views/dcv_tile

.PHONY: tile-views
tile-views: $(TILE_RESULTS)/6_final.odb
	$(STAGE_KEY) drop tile tile-views
	mkdir -p $(TILE_VIEWS)
	status=0; pids=""; for corner in slow typical fast; do \
	  $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dcv_tile/views.tcl VIEW_CORNER=$$corner \
	    VIEW_ODB=$< VIEW_SPEF=$(TILE_RESULTS)/6_final.spef VIEW_DIR=$(TILE_VIEWS) \
	    VIEW_SDC=$(CURDIR)/flow/sdc/dcv_tile.views.sdc RUN_LOG_NAME_STEM=7_views_$$corner \
	    > $(TILE_VIEWS).7_views_$$corner.out 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(TILE_VIEWS).7_views_slow.out $(TILE_VIEWS).7_views_typical.out $(TILE_VIEWS).7_views_fast.out; \
	rm -f $(TILE_VIEWS).7_views_*.out; \
	exit $$status

.PHONY: tile-check-floorplan
tile-check-floorplan: $(TILE_RESULTS)/3_place.odb
	$(ODB_PYTHON) scripts/check_floorplan.py $< $(TILE_CONFIG)

$(TILE_RESULTS)/%.odb:
	@echo "$@ is missing: run the stage before it" && false
