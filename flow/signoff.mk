# ==============================================================================
# SIGN-OFF AND HAND-OFF
# ==============================================================================
# make signoff builds both levels from the RTL to GDS (each stage whose
# inputs changed since it was last built), runs the sign-off command on each
# level and the project's own checks of the targets that the command does not
# measure, and then writes the hand-off views. Every step runs even when an
# earlier check fails, and the target then fails.
SIGNOFF_CORES = 8
HANDOFF = $(CURDIR)/build/handoff
DCV_FINAL = $(DCV_RESULTS)/6_final
TILE_FINAL = $(TILE_RESULTS)/6_final
STAMP = date -u '+%Y-%m-%d %H:%M:%S'

.PHONY: signoff build-tile build-dcv handoff signoff-tile signoff-dcv own-checks

# The tile's sign-off runs beside the top's build, on six cores while the top's
# stages run on eight, and ends before the top's detailed route takes thirteen.
# The own checks run beside the top's sign-off on 13 cores: they read only the
# final databases and each runs on one or two threads. The hand-off views are
# written last, from the databases that sign-off judged. Each step prints its
# start and end time.
signoff:
	@echo "signoff: started $$($(STAMP))"
	$(MAKE) --no-print-directory build-tile
	status=0; \
	( echo "signoff-tile: started $$($(STAMP))"; $(MAKE) --no-print-directory signoff-tile SIGNOFF_CORES=6; \
	  s=$$?; echo "signoff-tile: ended $$($(STAMP)), status $$s"; exit $$s ) & tile=$$!; \
	$(MAKE) --no-print-directory build-dcv || status=1; \
	wait $$tile || status=1; \
	( echo "signoff-dcv: started $$($(STAMP))"; $(MAKE) --no-print-directory signoff-dcv SIGNOFF_CORES=13; \
	  s=$$?; echo "signoff-dcv: ended $$($(STAMP)), status $$s"; exit $$s ) & dcv=$$!; \
	echo "own-checks: started $$($(STAMP))"; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	echo "own-checks: ended $$($(STAMP))"; \
	wait $$dcv || status=1; \
	echo "handoff: started $$($(STAMP))"; \
	$(MAKE) --no-print-directory handoff || status=1; \
	echo "signoff: ended $$($(STAMP)), status $$status"; \
	exit $$status

# Each stage of a level runs unless its key shows that its results were built
# from the same inputs; its key is written once it has succeeded, so a build
# that stopped goes on from the stage after the last one that finished.
define run-stages
set -e; for stage in $(2); do \
  if $(STAGE_KEY) check $(1) $$stage; then echo "$$stage: kept, its inputs are unchanged"; \
  else echo "$$stage: started $$($(STAMP))"; $(MAKE) --no-print-directory $$stage; $(STAGE_KEY) write $(1) $$stage; \
  echo "$$stage: ended $$($(STAMP))"; fi; \
done
endef

build-tile:
	$(call run-stages,tile,tile-synth tile-floorplan tile-place tile-report tile-cts tile-route tile-final tile-views)

build-dcv:
	$(call run-stages,dcv-$(DCV_VARIANT),dcv-synth dcv-floorplan dcv-place dcv-cts dcv-grt dcv-route dcv-vt-eco dcv-final)

# Netlist, SDC, parasitics, GDS, abstract and one Liberty model a corner, each
# written in a session of its own
handoff:
	mkdir -p $(HANDOFF)
	cp $(DCV_FINAL).v $(DCV_FINAL).spef $(DCV_FINAL).gds $(HANDOFF)/
	cp flow/sdc/dcv.func.sdc flow/sdc/dcv.shift.sdc $(HANDOFF)/
	set -e; for corner in slow typical fast; do \
	  $(DCV_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dcv/handoff.tcl VIEW_CORNER=$$corner \
	    VIEW_ODB=$(DCV_FINAL).odb VIEW_SPEF=$(DCV_FINAL).spef VIEW_DIR=$(HANDOFF) \
	    VIEW_SDC=$(CURDIR)/flow/sdc/dcv.func.sdc RUN_LOG_NAME_STEM=7_handoff_$$corner; \
	done

signoff-tile:
	signoff run signoff/dcv_tile.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/dcv_tile

signoff-dcv:
	signoff run signoff/dcv.toml -D variant=$(DCV_VARIANT) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/dcv$(if $(filter base,$(DCV_VARIANT)),,-$(DCV_VARIANT))

# The own checks on the final databases of both levels
own-checks:
	status=0; \
	for check in check-gating check-vt flat-clock flat-timing power-ratios check-channels sim-scan sim-scan-top; do \
	  $(MAKE) --no-print-directory $$check CHECKS_TILE_ODB=$(TILE_FINAL).odb \
	    CHECKS_DCV_ODB=$(DCV_FINAL).odb SCAN_TOP_ODB=$(DCV_FINAL).odb || status=1; \
	done; \
	exit $$status
