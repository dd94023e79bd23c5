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
	@echo "every project check failed on its bad input"
