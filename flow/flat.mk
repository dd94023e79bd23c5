# ==============================================================================
# FLAT TIMING (dcv with the tile netlists linked in)
# ==============================================================================
FLOW_HOME ?= /opt/orfs/flow
FLAT_DCV_RESULTS = $(DCV_RESULTS)
FLAT_TILE_RESULTS = $(CURDIR)/build/flow/results/asap7/dcv_tile/base
FLAT_DCV_V ?= $(FLAT_DCV_RESULTS)/6_final.v
FLAT_DCV_SPEF ?= $(FLAT_DCV_RESULTS)/6_final.spef
FLAT_TILE_V ?= $(FLAT_TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF ?= $(FLAT_TILE_RESULTS)/6_final.spef
FLAT_WORK = $(CURDIR)/build/flat
FLAT_STA = sta -no_splash -threads 2 -exit
FLAT_INPUTS = FLOW_HOME=$(FLOW_HOME) FLAT_DCV_V=$(FLAT_DCV_V) FLAT_DCV_SPEF=$(FLAT_DCV_SPEF) \
  FLAT_TILE_V=$(FLAT_TILE_V) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF)

# Both netlists and both parasitics files must exist. The scripts also run
# without top parasitics (FLAT_DCV_SPEF=none), which these targets refuse.
define flat-require-inputs
	@for input in $(FLAT_DCV_V) $(FLAT_DCV_SPEF) $(FLAT_TILE_V) $(FLAT_TILE_SPEF); do \
	  test -f $$input || { echo "missing $$input"; exit 2; }; \
	done
	mkdir -p $(FLAT_WORK)
endef

.PHONY: flat-timing flat-clock flat-fail

# SLACK
# One session for each mode and corner, each taking about 8 minutes and 6 GB.
# All four run, and the recipe then exits with the worst status: 1 for a
# negative slack or a tile input below the tile's budget, 2 for a session that
# could not run.
flat-timing:
	$(flat-require-inputs)
	@worst=0; for mode in func shift; do for corner in slow fast; do \
	  report=$(FLAT_WORK)/timing_$${mode}_$${corner}.rpt; \
	  $(FLAT_INPUTS) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    $(FLAT_STA) scripts/flat_sta.tcl > $$report 2>&1; \
	  status=$$?; \
	  grep -h '^FLAT' $$report; \
	  echo "  exit $$status, $$report"; \
	  if [ $$status -gt $$worst ]; then worst=$$status; fi; \
	done; done; \
	exit $$worst

# CLOCK INSERTION AND SKEW, at SS in the functional mode
flat-clock:
	$(flat-require-inputs)
	@$(FLAT_INPUTS) $(FLAT_STA) scripts/flat_clock.tcl > $(FLAT_WORK)/clock.rpt 2>&1; \
	status=$$?; \
	grep -h '^FLAT' $(FLAT_WORK)/clock.rpt; \
	echo "  exit $$status, $(FLAT_WORK)/clock.rpt"; \
	exit $$status

# BAD INPUTS
# A top with two tiles, an SRAM and a cfg_clk flop, with constraints of its own
# for both levels. The good tile must pass both checks, so that each failure
# below comes from its defect: a clock delay chain in one tile flop's clock
# (skew), a long resistive net between the tile flops (setup), a tile input
# budget above what the top's launch flop gives (status 1 as well), a net left
# out of the tile parasitics, a missing parasitics file and a tile budget on a
# port that the tile does not have (all three status 2).
FLAT_CASES = tests/cases/flat
FLAT_CASE_WORK = $(FLAT_WORK)/cases
FLAT_CASE = FLOW_HOME=$(FLOW_HOME) FLAT_DCV_V=$(FLAT_CASES)/dcv.v FLAT_DCV_SPEF=$(FLAT_CASE_WORK)/dcv.spef \
  FLAT_SDC=$(FLAT_CASES)/dcv.sdc FLAT_TILES='g_tile[0].u_tile g_tile[1].u_tile' \
  FLAT_TILE_SDC=$(FLAT_CASES)/dcv_tile.sdc FLAT_MODE=func FLAT_CORNER=slow

flat-fail:
	mkdir -p $(FLAT_CASE_WORK)
	python3 $(FLAT_CASES)/write_spef.py $(FLAT_CASE_WORK)
	$(FLAT_CASE) FLAT_TILE_V=$(FLAT_CASES)/dcv_tile.v FLAT_TILE_SPEF=$(FLAT_CASE_WORK)/dcv_tile.spef \
	  $(FLAT_STA) scripts/flat_sta.tcl > $(FLAT_CASE_WORK)/good_timing.rpt 2>&1; \
	  test $$? -eq 0 || { tail -n 5 $(FLAT_CASE_WORK)/good_timing.rpt; false; }
	$(FLAT_CASE) FLAT_TILE_V=$(FLAT_CASES)/dcv_tile.v FLAT_TILE_SPEF=$(FLAT_CASE_WORK)/dcv_tile.spef \
	  $(FLAT_STA) scripts/flat_clock.tcl > $(FLAT_CASE_WORK)/good_clock.rpt 2>&1; \
	  test $$? -eq 0 || { tail -n 5 $(FLAT_CASE_WORK)/good_clock.rpt; false; }
	$(FLAT_CASE) FLAT_TILE_V=$(FLAT_CASES)/dcv_tile_skewed.v FLAT_TILE_SPEF=$(FLAT_CASE_WORK)/dcv_tile_skewed.spef \
	  $(FLAT_STA) scripts/flat_clock.tcl > $(FLAT_CASE_WORK)/skewed_clock.rpt 2>&1; \
	  test $$? -eq 1 || { tail -n 5 $(FLAT_CASE_WORK)/skewed_clock.rpt; false; }
	$(FLAT_CASE) FLAT_TILE_V=$(FLAT_CASES)/dcv_tile.v FLAT_TILE_SPEF=$(FLAT_CASE_WORK)/dcv_tile_slow.spef \
	  $(FLAT_STA) scripts/flat_sta.tcl > $(FLAT_CASE_WORK)/slow_timing.rpt 2>&1; \
	  test $$? -eq 1 || { tail -n 5 $(FLAT_CASE_WORK)/slow_timing.rpt; false; }
	$(FLAT_CASE) FLAT_TILE_V=$(FLAT_CASES)/dcv_tile.v FLAT_TILE_SPEF=$(FLAT_CASE_WORK)/dcv_tile.spef \
	  FLAT_TILE_SDC=$(FLAT_CASES)/dcv_tile_optimistic.sdc \
	  $(FLAT_STA) scripts/flat_sta.tcl > $(FLAT_CASE_WORK)/optimistic_timing.rpt 2>&1; \
	  test $$? -eq 1 || { tail -n 5 $(FLAT_CASE_WORK)/optimistic_timing.rpt; false; }
	$(FLAT_CASE) FLAT_TILE_V=$(FLAT_CASES)/dcv_tile.v FLAT_TILE_SPEF=$(FLAT_CASE_WORK)/dcv_tile_unannotated.spef \
	  $(FLAT_STA) scripts/flat_sta.tcl > $(FLAT_CASE_WORK)/unannotated_timing.rpt 2>&1; \
	  test $$? -eq 2 || { tail -n 5 $(FLAT_CASE_WORK)/unannotated_timing.rpt; false; }
	$(FLAT_CASE) FLAT_TILE_V=$(FLAT_CASES)/dcv_tile.v FLAT_TILE_SPEF=$(FLAT_CASE_WORK)/missing.spef \
	  $(FLAT_STA) scripts/flat_sta.tcl > $(FLAT_CASE_WORK)/missing_timing.rpt 2>&1; \
	  test $$? -eq 2 || { tail -n 5 $(FLAT_CASE_WORK)/missing_timing.rpt; false; }
	$(FLAT_CASE) FLAT_TILE_V=$(FLAT_CASES)/dcv_tile.v FLAT_TILE_SPEF=$(FLAT_CASE_WORK)/dcv_tile.spef \
	  FLAT_TILE_SDC=$(FLAT_CASES)/dcv_tile_renamed.sdc \
	  $(FLAT_STA) scripts/flat_sta.tcl > $(FLAT_CASE_WORK)/renamed_timing.rpt 2>&1; \
	  test $$? -eq 2 || { tail -n 5 $(FLAT_CASE_WORK)/renamed_timing.rpt; false; }
	cd $(FLAT_CASE_WORK) && grep '^FLAT' *.rpt
	@echo "every flat check failed on its bad input"
