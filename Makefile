FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD_DIR := $(CURDIR)/build/flow

# Yosys would map every flop to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS, so the whole list goes on make's command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
       WORK_HOME=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'
ODB_PYTHON = openroad -no_splash -exit -python

# A stage is rebuilt when the content of its inputs changes, not their dates
# (scripts/stage_key.py). Every stage target removes its own key and those of
# the stages after it; build-tile and build-dcv run a stage only when its key
# does not match, and write the key when it succeeds.
STAGE_KEY = python3 $(CURDIR)/scripts/stage_key.py

# Flow log lines that were reviewed and are accepted: timing groups that differ
# between the kit's SS and FF views, wire-load parasitics before placement,
# Yosys passing over library cells, the SRAMs' single typical view read at both
# corners, and the supply nets reported as floating by the resizer.
REVIEWED_WARNINGS = STA-1111 STA-1212 EST-0027 Ignoring.blackbox.module Skipping.module STA-1140 RSZ-0020
LOG_PROBLEMS = '\[ERROR\|\[WARNING\|^Warning:\|^Error'

# The Python that has the klayout module, for the layout pictures and the
# hand-off's GDS check
export PYTHON_EXE ?= /opt/eda/bin/python3

# The default goal builds both levels to GDS, signs them off and writes the
# hand-off views and power reports from the signed-off databases.
.PHONY: all help
all: signoff

help:
	@echo "tile stages:  tile-synth tile-floorplan tile-place tile-report tile-cts tile-route tile-power tile-final tile-views"
	@echo "tile checks:  ci-tile-place tile-check-floorplan check-logs check-tests"
	@echo "top stages:   dcv-synth dcv-floorplan dcv-place dcv-cts dcv-grt dcv-route dcv-vt-eco dcv-final"
	@echo "sign-off:     signoff (both levels from the RTL, the command, the own checks and the hand-off), handoff (handoff-views, handoff-publish), power-measure, power-reports"
	@echo "own checks:   own-checks (own-checks-flat, view-check, own-checks-rest), or check-gating check-vt flat-clock flat-timing view-check view-check-models power-ratios check-channels sim-scan sim-scan-top"
	@echo "cleaning:     clean-tile"

# ==============================================================================
# TILE (dcv_tile)
# ==============================================================================
include flow/dcv_tile/targets.mk

# CONTINUOUS INTEGRATION
# Synthesis through global placement, then: no error or unreviewed warning in the
# flow logs, macros legal and every supply pin connected (the grid itself at the
# floorplan, where every placed cell is legal), and for each constraint mode every
# name matched and no unconstrained endpoint.
.PHONY: ci-tile-place
ci-tile-place:
	$(STAGE_KEY) drop tile tile-synth
	$(TILE_FLOW) clean_synth clean_floorplan clean_place
	$(TILE_FLOW) synth
	$(TILE_FLOW) do-floorplan
	$(TILE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) --no-print-directory check-logs LOGS=$(TILE_LOGS)
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_layout.tcl \
	  CHECK_ODB=$(TILE_RESULTS)/2_floorplan.odb CHECK_GRID=1 RUN_LOG_NAME_STEM=ci_layout_floorplan
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_layout.tcl \
	  CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_GRID=0 RUN_LOG_NAME_STEM=ci_layout_place
	set -e; for mode in $(TILE_MODES); do \
	  $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_constraints.tcl \
	    CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/flow/sdc/dcv_tile.$$mode.sdc \
	    RUN_LOG_NAME_STEM=ci_constraints_$$mode; \
	done

.PHONY: clean-tile
clean-tile:
	$(STAGE_KEY) drop tile tile-synth
	$(TILE_FLOW) clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish
	rm -rf $(TILE_VIEWS)

# ==============================================================================
# FLOW LOGS
# ==============================================================================
.PHONY: check-logs
check-logs:
	@test -n "$(wildcard $(LOGS)/[123]_*.log)" || (echo "No flow logs in $(LOGS)" && false)
	! grep -H $(LOG_PROBLEMS) $(LOGS)/[123]_*.log | grep -v $(addprefix -e ,$(REVIEWED_WARNINGS))

# ==============================================================================
# TESTS OF THE CHECKS
# ==============================================================================
# Each check must fail on its bad input.
TEST_DIR = $(BUILD_DIR)/tests

.PHONY: check-tests
check-tests: $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_RESULTS)/3_place.odb
	mkdir -p $(TEST_DIR)
	printf '[WARNING STA-0366] port result_dta not found.\n' > $(TEST_DIR)/2_1_floorplan.log
	! $(MAKE) --no-print-directory check-logs LOGS=$(TEST_DIR)
	! $(ODB_PYTHON) scripts/check_floorplan.py $(TILE_RESULTS)/3_place.odb \
	  tests/cases/check_floorplan/wrong_layer.mk
	! $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_constraints.tcl \
	  CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb \
	  CHECK_SDC=$(CURDIR)/tests/cases/check_constraints/misspelled_port.sdc \
	  RUN_LOG_NAME_STEM=test_constraints
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/check_layout/open_supply.tcl \
	  CHECK_ODB=$(TILE_RESULTS)/3_place.odb BAD_ODB=$(TEST_DIR)/open_supply.odb \
	  RUN_LOG_NAME_STEM=test_open_supply
	! $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_layout.tcl \
	  CHECK_ODB=$(TEST_DIR)/open_supply.odb CHECK_GRID=0 RUN_LOG_NAME_STEM=test_layout
	@echo "every check failed on its bad input"

# ==============================================================================
# TOP (dcv)
# ==============================================================================
include flow/dcv/targets.mk

# ==============================================================================
# OWN CHECKS
# ==============================================================================
include flow/checks.mk
include flow/flat.mk
include flow/power.mk
include flow/scan.mk
include flow/signoff.mk

# CELL CENSUS
# Placed cells of both final databases by the step that inserted them
.PHONY: cell-census
cell-census:
	$(ODB_PYTHON) scripts/cell_census.py --level dcv_tile $(TILE_RESULTS)/6_final.odb 16 \
	  --level dcv $(DCV_RESULTS)/6_final.odb 1

# ==============================================================================
# TESTS
# ==============================================================================
# The README's test command. Function: the testbench on the RTL, its mutants and
# coverage. Early sign-off: the tile on its globally placed database, the top on
# its synthesized netlist. The tile's flow is held to the floorplan and scan
# targets on the same database.
SIGNOFF_OUT = build/signoff
TILE_CI_ODB = $(TILE_RESULTS)/3_3_place_gp.odb

.PHONY: test test-model test-function test-power-checks test-sdc-guards test-handoff-check test-early-tile test-early-dcv
test: test-model test-sdc-guards test-handoff-check test-function test-power-checks ci-tile-place test-early-tile test-early-dcv

test-model:
	cd model && python3 -m pytest -q

# The top constraints' guard against crossing exceptions that match no pin, and
# the check of the SDC that the top's flow writes between its steps, each on its
# bad input. The build scripts themselves (the stage keys) have no test here.
test-sdc-guards:
	openroad -no_init -no_splash -exit tests/cases/sdc_guard/run.tcl
	openroad -no_init -no_splash -exit tests/cases/stage_sdc/run.tcl

# The hand-off's database and GDS checks on their bad inputs
test-handoff-check:
	tests/cases/handoff/run.sh

test-function:
	signoff run signoff/dcv.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/ci-function

# The clock-gate and reset checks of the power intent, which look inside the
# design and so run in a testbench of their own around the sign-off one
test-power-checks:
	tb/run_power.sh

test-early-tile: $(TILE_CI_ODB)
	$(ODB_PYTHON) scripts/check_floorplan.py $(TILE_CI_ODB) $(TILE_CONFIG)
	signoff run signoff/dcv_tile.toml --early $(TILE_CI_ODB) --out $(SIGNOFF_OUT)/ci-tile-early

test-early-dcv: dcv-tile-views
	$(DCV_FLOW) DCV_TILE_VIEWS=$(DCV_EARLY_VIEWS) clean_synth
	$(DCV_FLOW) DCV_TILE_VIEWS=$(DCV_EARLY_VIEWS) synth
	signoff run signoff/dcv.toml --early $(DCV_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/ci-dcv-early
