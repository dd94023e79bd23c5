# ==============================================================================
# TOP SCAN SHIFT
# ==============================================================================
# The top's own chains 16 to 19 shifted in the top netlist, with every tile and
# SRAM as a stub. The final database is 6_final.odb in the same folder.
SCAN_TOP_ODB ?= $(DCV_RESULTS)/3_place.odb
SCAN_TOP_BAD = $(CURDIR)/build/scan_top/bad

.PHONY: sim-scan-top sim-scan-top-fail

sim-scan-top:
	scripts/sim_scan_top.sh $(SCAN_TOP_ODB)

# BAD INPUT
# The netlist with the scan input of the middle flop of chain 17 tied low must
# fail with status 1. The database is copied once, so that the netlist and the
# traced chains come from the same placement. The flop names in the database
# escape their brackets, the netlist does not.
sim-scan-top-fail:
	mkdir -p $(SCAN_TOP_BAD)
	cp $(SCAN_TOP_ODB) $(SCAN_TOP_BAD)/dcv.odb
	openroad -no_splash -exit -python tests/scan/scan_chains.py $(SCAN_TOP_BAD)/dcv.odb $(SCAN_TOP_BAD)/dcv.v \
	  --chains 17-17 --order $(SCAN_TOP_BAD)/order.txt
	awk 'FNR == NR { if ($$1 == 17) flops[count++] = $$3; next } \
	  FNR == 1 { target = flops[int(count / 2)]; gsub(/\\/, "", target) } \
	  $$2 == target || $$2 == "\\" target { inside = 1 } \
	  inside && sub(/\.SI\([^)]*\)/, ".SI(1\047b0)") { inside = 0 } \
	  { print }' $(SCAN_TOP_BAD)/order.txt $(SCAN_TOP_BAD)/dcv.v > $(SCAN_TOP_BAD)/dcv_cut.v
	test $$(diff $(SCAN_TOP_BAD)/dcv.v $(SCAN_TOP_BAD)/dcv_cut.v | grep -c "^> .*\.SI(1'b0)") -eq 1
	scripts/sim_scan_top.sh $(SCAN_TOP_BAD)/dcv.odb $(SCAN_TOP_BAD)/dcv_cut.v; test $$? -eq 1
	@echo "the top scan simulation failed on its bad input"
