# ==============================================================================
# PROJECT CHECKS
# ==============================================================================
# Targets of the specification that sign-off does not measure. Each check exits
# with 1 when it fails and with 2 when it cannot run.
CHECKS_TILE_ODB ?= $(CURDIR)/build/flow/results/asap7/dcv_tile/base/3_place.odb
CHECKS_DCV_ODB ?= $(DCV_RESULTS)/3_place.odb
CHECKS_PYTHON = openroad -no_splash -exit -python
CHECKS_WORK = $(CURDIR)/build/checks

.PHONY: check-gating check-vt sim-reset sim-scan checks-fail

# Top and tile databases, the tile counted once for each of its instances
check-gating:
	$(CHECKS_PYTHON) scripts/check_gating.py $(CHECKS_DCV_ODB) $(CHECKS_TILE_ODB)

check-vt:
	$(CHECKS_PYTHON) scripts/check_vt.py $(CHECKS_DCV_ODB) $(CHECKS_TILE_ODB)

sim-reset:
	scripts/sim_reset.sh

sim-scan:
	scripts/sim_scan.sh $(CHECKS_TILE_ODB)

# BAD INPUTS
# Every check must fail on its bad input with status 1, since status 2 would
# mean that it did not run. The reset test gets the output packer without the
# reset of its beat flop, and the scan test a tile netlist with the first scan
# input of the file tied low.
checks-fail:
	mkdir -p $(CHECKS_WORK)/bad
	$(CHECKS_PYTHON) scripts/check_gating.py tests/cases/check_gating/ungated.v; test $$? -eq 1
	$(CHECKS_PYTHON) scripts/check_vt.py tests/cases/check_vt/slvt_heavy.v; test $$? -eq 1
	$(CHECKS_PYTHON) scripts/check_gating.py $(CHECKS_WORK)/bad/missing.odb; test $$? -eq 2
	sed "/^      beat <= 1'b0;$$/d" rtl/dcv_output_packer.sv > $(CHECKS_WORK)/bad/dcv_output_packer.sv
	! cmp -s rtl/dcv_output_packer.sv $(CHECKS_WORK)/bad/dcv_output_packer.sv
	scripts/sim_reset.sh $(CHECKS_WORK)/bad/dcv_output_packer.sv; test $$? -eq 1
	echo 'read_db $(CHECKS_TILE_ODB); write_verilog $(CHECKS_WORK)/bad/dcv_tile.v' | \
	  openroad -no_splash -no_init -exit
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(CHECKS_WORK)/bad/dcv_tile.v > $(CHECKS_WORK)/bad/dcv_tile_cut.v
	! cmp -s $(CHECKS_WORK)/bad/dcv_tile.v $(CHECKS_WORK)/bad/dcv_tile_cut.v
	scripts/sim_scan.sh $(CHECKS_TILE_ODB) $(CHECKS_WORK)/bad/dcv_tile_cut.v; test $$? -eq 1
	$(MAKE) --no-print-directory view-check-cases
	@echo "every project check failed on its bad input"

# ==============================================================================
# TIMING VIEWS AGAINST THE NETLIST
# ==============================================================================
# The top timed by the tile's views against flat timing at every tile pin,
# setup at SS and hold at FF in both modes: a pin's slack by the views must not
# exceed its flat slack by more than 1 ps. Eight sessions on two threads, one
# after another, about 42 minutes in all: the top by the views (about a minute
# each) and the flat design (6 to 14 minutes and 6 GB each). The flat sessions
# in func also measure the block's ports, against which view-check-models
# compares the hand-off models once make handoff-views has written them.
VIEW_CHECK_WORK = $(CHECKS_WORK)/view_check
VIEW_CHECK_DCV_ODB ?= $(DCV_RESULTS)/6_final.odb
VIEW_CHECK_DCV_SPEF ?= $(DCV_RESULTS)/6_final.spef
VIEW_CHECK_TILE_VIEWS ?= $(TILE_VIEWS)
VIEW_CHECK_MODELS ?= $(HANDOFF_WORK)
VIEW_CHECK_INPUTS = VIEW_CHECK_DCV_ODB=$(VIEW_CHECK_DCV_ODB) VIEW_CHECK_DCV_SPEF=$(VIEW_CHECK_DCV_SPEF) \
  VIEW_CHECK_TILE_VIEWS=$(VIEW_CHECK_TILE_VIEWS) $(FLAT_INPUTS)

.PHONY: view-check view-check-models view-check-cases

view-check:
	$(VIEW_CHECK_INPUTS) python3 scripts/view_check.py $(VIEW_CHECK_WORK) --sessions

view-check-models:
	python3 scripts/view_check.py $(VIEW_CHECK_WORK) --models $(VIEW_CHECK_MODELS)

# BAD VIEWS
# A top with two small tiles, each with two hold buffers behind its input
# (tests/cases/view_check), timed by views that views.tcl writes (status 0) and
# by views written as the release's were (the writer's values alone, without
# the derates) and with hold and the early clock-to-output at a 270 ps edge
# (status 1 each).
VIEW_CHECK_CASES = tests/cases/view_check
VIEW_CHECK_CASE_WORK = $(VIEW_CHECK_WORK)/cases
VIEW_CHECK_CASE_LIBS = SLOW_LIB_FILES='$(shell $(TILE_FLOW) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')' \
  FAST_LIB_FILES='$(shell $(TILE_FLOW) print-FAST_LIB_FILES | sed 's/^FAST_LIB_FILES: //')'
VIEW_CHECK_CASE_TILE = VIEW_ODB=$(VIEW_CHECK_CASE_WORK)/dcv_tile.odb VIEW_SPEF=$(VIEW_CHECK_CASE_WORK)/dcv_tile.spef \
  VIEW_SDC=$(CURDIR)/flow/sdc/dcv_tile.views.sdc
VIEW_CHECK_CASE_TOP = FLOW_HOME=$(FLOW_HOME) VIEW_CHECK_DCV_ODB=$(VIEW_CHECK_CASE_WORK)/dcv.odb \
  VIEW_CHECK_DCV_SPEF=$(VIEW_CHECK_CASE_WORK)/top/dcv.spef VIEW_CHECK_SDC=$(CURDIR)/tests/cases/flat/dcv.sdc \
  FLAT_DCV_V=tests/cases/flat/dcv.v FLAT_DCV_SPEF=$(VIEW_CHECK_CASE_WORK)/top/dcv.spef \
  FLAT_TILE_V=$(VIEW_CHECK_CASES)/dcv_tile.v FLAT_TILE_SPEF=$(VIEW_CHECK_CASE_WORK)/dcv_tile.spef \
  FLAT_TILES='g_tile[0].u_tile g_tile[1].u_tile'

view-check-cases:
	rm -rf $(VIEW_CHECK_CASE_WORK)
	mkdir -p $(VIEW_CHECK_CASE_WORK)/top
	python3 tests/cases/flat/write_spef.py $(VIEW_CHECK_CASE_WORK)/top
	python3 $(VIEW_CHECK_CASES)/write_spef.py $(VIEW_CHECK_CASE_WORK)
	for design in dcv_tile dcv; do \
	  FLOW_HOME=$(FLOW_HOME) CASE_DESIGN=$$design CASE_WORK=$(VIEW_CHECK_CASE_WORK) \
	    openroad -no_splash -no_init -exit $(VIEW_CHECK_CASES)/databases.tcl > $(VIEW_CHECK_CASE_WORK)/$$design.log 2>&1 || exit 2; \
	done
	for way in good old edge; do \
	  mkdir -p $(VIEW_CHECK_CASE_WORK)/$$way/views; \
	  for corner in slow fast; do \
	    if [ $$way = good ]; then script=flow/dcv_tile/views.tcl; else script=$(VIEW_CHECK_CASES)/bad_view.tcl; fi; \
	    $(VIEW_CHECK_CASE_LIBS) $(VIEW_CHECK_CASE_TILE) VIEW_CORNER=$$corner BAD_WAY=$$way \
	      VIEW_DIR=$(VIEW_CHECK_CASE_WORK)/$$way/views openroad -no_splash -no_init -exit $$script \
	      > $(VIEW_CHECK_CASE_WORK)/$$way/views_$$corner.log 2>&1 || exit 2; \
	  done; \
	done
	$(VIEW_CHECK_CASE_TOP) VIEW_CHECK_TILE_VIEWS=$(VIEW_CHECK_CASE_WORK)/good/views \
	  python3 scripts/view_check.py $(VIEW_CHECK_CASE_WORK)/good --sessions > $(VIEW_CHECK_CASE_WORK)/good.rpt; \
	  test $$? -eq 0 || { tail -n 5 $(VIEW_CHECK_CASE_WORK)/good.rpt; false; }
	for way in old edge; do \
	  $(VIEW_CHECK_CASE_TOP) VIEW_CHECK_TILE_VIEWS=$(VIEW_CHECK_CASE_WORK)/$$way/views \
	    python3 scripts/view_check.py $(VIEW_CHECK_CASE_WORK)/$$way --sessions \
	    --flat-from $(VIEW_CHECK_CASE_WORK)/good > $(VIEW_CHECK_CASE_WORK)/$$way.rpt; \
	  test $$? -eq 1 || { tail -n 5 $(VIEW_CHECK_CASE_WORK)/$$way.rpt; exit 1; }; \
	done
	cd $(VIEW_CHECK_CASE_WORK) && grep -H '^VIEW CHECK' *.rpt
	@echo "the view check passed the written views and failed each bad one"
