# ==============================================================================
# SIGN-OFF AND HAND-OFF
# ==============================================================================
# make signoff builds both levels from the RTL to GDS (each stage whose
# inputs changed since it was last built), runs the sign-off command on each
# level and the project's own checks of the targets that the command does not
# measure, and then writes the hand-off views. Every step runs even when an
# earlier check fails, and the target then fails.
SIGNOFF_CORES = 8
# make signoff judges both levels against the release bars, so that the clean
# build that it makes is the release's own verdict; nothing may then be open.
# SIGNOFF_FLAGS= gives the judged run alone.
SIGNOFF_FLAGS ?= --release
HANDOFF = $(CURDIR)/build/handoff
DCV_FINAL = $(DCV_RESULTS)/6_final
TILE_FINAL = $(TILE_RESULTS)/6_final
STAMP = date -u '+%Y-%m-%d %H:%M:%S'

.PHONY: signoff build-tile build-dcv handoff signoff-tile signoff-dcv own-checks

# The tile's sign-off runs beside the top's build, on six cores while the top's
# stages run on eight, and ends before the top's detailed route takes thirteen.
# The top's sign-off then runs on 13 cores. Beside it, at a lower priority so
# that sign-off keeps its cores, run four streams that read only the final
# databases: the flat timing checks, the check of the tile views against flat
# timing, the other own checks, and the hand-off views with the power
# measurement. One after the other, the last two took 59 minutes in the release
# 1.1 recording build, four more than the top's sign-off. The hand-off models
# are checked against the flat sessions once the streams have ended. Once
# sign-off has ended, the hand-off is published from those views, only if the
# databases they came from are those that each level's sign-off judged. Each
# step prints its start and end time.
BESIDE = nice -n 10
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
	( echo "own-checks-flat: started $$($(STAMP))"; $(BESIDE) $(MAKE) --no-print-directory own-checks-flat; \
	  s=$$?; echo "own-checks-flat: ended $$($(STAMP)), status $$s"; exit $$s ) & flat=$$!; \
	( echo "own-checks-views: started $$($(STAMP))"; $(BESIDE) $(MAKE) --no-print-directory view-check; \
	  s=$$?; echo "own-checks-views: ended $$($(STAMP)), status $$s"; exit $$s ) & views=$$!; \
	( echo "own-checks-rest: started $$($(STAMP))"; $(BESIDE) $(MAKE) --no-print-directory own-checks-rest; \
	  s=$$?; echo "own-checks-rest: ended $$($(STAMP)), status $$s"; exit $$s ) & rest=$$!; \
	echo "handoff-views: started $$($(STAMP))"; \
	$(BESIDE) $(MAKE) --no-print-directory handoff-views || status=1; \
	echo "handoff-views: ended $$($(STAMP))"; \
	wait $$rest || status=1; \
	wait $$flat || status=1; \
	wait $$views || status=1; \
	$(MAKE) --no-print-directory view-check-models || status=1; \
	wait $$dcv || status=1; \
	echo "handoff-publish: started $$($(STAMP))"; \
	$(MAKE) --no-print-directory handoff-publish || status=1; \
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
	$(call run-stages,tile,tile-synth tile-floorplan tile-place tile-report tile-cts tile-route tile-power tile-final tile-views)

build-dcv:
	$(call run-stages,dcv-$(DCV_VARIANT),dcv-synth dcv-floorplan dcv-place dcv-cts dcv-grt dcv-route dcv-vt-eco dcv-final)

# HAND-OFF
# make handoff-views writes the views of both levels from the final databases
# into HANDOFF_WORK: the top's views in sessions of their own, with their logs
# and filtered constraints, the netlists with supplies, the resolved SDC of
# each mode and corner and the power measurement; it first records the digest
# of every file that it reads. make handoff-publish then checks that those files are
# unchanged and that each is the one its level's sign-off judged (a database
# that sign-off read must have the digest in its report's inputs, and a
# netlist or SPEF that it did not read stands with its level's database), and
# only then fills the hand-off folder and writes the power summary and the
# manifest. make handoff runs both.
HANDOFF_WORK ?= $(CURDIR)/build/handoff-work
HANDOFF_DCV_REPORT = $(SIGNOFF_OUT)/dcv$(if $(filter base,$(DCV_VARIANT)),,-$(DCV_VARIANT))/report.json
HANDOFF_TILE_REPORT = $(SIGNOFF_OUT)/dcv_tile/report.json
HANDOFF_RUN = WORK_HOME=$(HANDOFF_WORK)/flow NUM_CORES=2 run
HANDOFF_INPUTS = $(DCV_FINAL).odb $(DCV_FINAL).gds $(DCV_FINAL).v $(DCV_FINAL).spef \
  $(TILE_FINAL).odb $(TILE_FINAL).gds $(TILE_FINAL).v $(TILE_FINAL).spef \
  $(TILE_VIEWS)/dcv_tile.lef $(foreach corner,slow typical fast,$(TILE_VIEWS)/dcv_tile_$(corner).lib) \
  $(CURDIR)/flow/sdc/dcv.func.sdc $(CURDIR)/flow/sdc/dcv.shift.sdc
HANDOFF_DATABASES = --report dcv=$(HANDOFF_DCV_REPORT) --report dcv_tile=$(HANDOFF_TILE_REPORT) \
  --file top_odb=$(DCV_FINAL).odb --file top_gds=$(DCV_FINAL).gds \
  --file top_v=$(DCV_FINAL).v --file top_spef=$(DCV_FINAL).spef \
  --file tile_odb=$(TILE_FINAL).odb --file tile_gds=$(TILE_FINAL).gds \
  --file tile_v=$(TILE_FINAL).v --file tile_spef=$(TILE_FINAL).spef \
  --file tile_lef=$(TILE_VIEWS)/dcv_tile.lef $(foreach corner,slow typical fast,\
  --file tile_$(corner)_lib=$(TILE_VIEWS)/dcv_tile_$(corner).lib) \
  --tied top_v=top_odb --tied top_spef=top_odb --tied tile_v=tile_odb --tied tile_spef=tile_odb \
  --inform func_sdc=flow/sdc/dcv.func.sdc --inform shift_sdc=flow/sdc/dcv.shift.sdc

# Each mode's constraints are written for each corner, and their port budgets
# must be those that sign-off read in its run of that mode and corner.
HANDOFF_CORNERS = slow:SS typical:TT fast:FF
HANDOFF_SDC = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/dcv.$(mode).$(firstword $(subst :, ,$(corner))).sdc))
HANDOFF_SDC_PAIRS = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
  --pair $(HANDOFF_WORK)/dcv.$(mode).$(firstword $(subst :, ,$(corner))).sdc=$(dir $(HANDOFF_DCV_REPORT))timing/$(mode)/$(lastword $(subst :, ,$(corner)))/effective.sdc))

.PHONY: handoff-views handoff-publish
handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-publish

handoff-views:
	rm -rf $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK)
	sha256sum $(HANDOFF_INPUTS) > $(HANDOFF_WORK)/inputs.sha256
	$(PYTHON_EXE) scripts/handoff_gds.py $(DCV_FINAL).gds $(TILE_FINAL).gds > $(HANDOFF_WORK)/gds.log || \
	  (cat $(HANDOFF_WORK)/gds.log && false)

	$(DCV_FLOW) $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_netlist.tcl VIEW_ODB=$(DCV_FINAL).odb \
	  VIEW_NETLIST=$(HANDOFF_WORK)/dcv.v VIEW_PG_NETLIST=$(HANDOFF_WORK)/dcv.pg.v RUN_LOG_NAME_STEM=7_handoff_netlist
	$(TILE_FLOW) $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_netlist.tcl VIEW_ODB=$(TILE_FINAL).odb \
	  VIEW_NETLIST=$(HANDOFF_WORK)/dcv_tile.v VIEW_PG_NETLIST=$(HANDOFF_WORK)/dcv_tile.pg.v RUN_LOG_NAME_STEM=7_handoff_netlist
	cmp -s $(HANDOFF_WORK)/dcv.v $(DCV_FINAL).v || \
	  (echo "$(DCV_FINAL).v is not the netlist of $(DCV_FINAL).odb" && false)
	cmp -s $(HANDOFF_WORK)/dcv_tile.v $(TILE_FINAL).v || \
	  (echo "$(TILE_FINAL).v is not the netlist of $(TILE_FINAL).odb" && false)

	set -e; for corner in slow typical fast; do \
	  $(DCV_FLOW) $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/dcv/handoff.tcl VIEW_CORNER=$$corner \
	    VIEW_ODB=$(DCV_FINAL).odb VIEW_SPEF=$(DCV_FINAL).spef VIEW_DIR=$(HANDOFF_WORK) \
	    VIEW_SDC=$(CURDIR)/flow/sdc/dcv.func.sdc RUN_LOG_NAME_STEM=7_handoff_$$corner; \
	done
	set -e; for mode in func shift; do for corner in slow typical fast; do \
	  $(DCV_FLOW) $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl VIEW_CORNER=$$corner \
	    VIEW_ODB=$(DCV_FINAL).odb VIEW_SPEF=$(DCV_FINAL).spef VIEW_SDC=$(CURDIR)/flow/sdc/dcv.$$mode.sdc \
	    VIEW_OUT=$(HANDOFF_WORK)/dcv.$$mode.$$corner.sdc RUN_LOG_NAME_STEM=7_handoff_sdc_$${mode}_$$corner; \
	done; done

	$(MAKE) --no-print-directory power-measure

handoff-publish:
	@test -f $(HANDOFF_WORK)/inputs.sha256 || (echo "No views in $(HANDOFF_WORK): run make handoff-views" && false)
	sha256sum --quiet -c $(HANDOFF_WORK)/inputs.sha256 || \
	  (echo "A file changed after the views in $(HANDOFF_WORK) were written from it" && false)
	python3 scripts/handoff_check.py $(HANDOFF_DATABASES) --json $(HANDOFF_WORK)/databases.json
	python3 scripts/handoff_sdc_check.py $(HANDOFF_SDC_PAIRS) > $(HANDOFF_WORK)/sdc_check.log; \
	  status=$$?; cat $(HANDOFF_WORK)/sdc_check.log; exit $$status
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(DCV_FINAL).gds $(HANDOFF)/dcv.gds
	cp $(TILE_FINAL).gds $(HANDOFF)/dcv_tile.gds
	cp $(TILE_VIEWS)/dcv_tile.lef $(TILE_VIEWS)/dcv_tile_slow.lib $(TILE_VIEWS)/dcv_tile_typical.lib \
	  $(TILE_VIEWS)/dcv_tile_fast.lib $(HANDOFF)/
	cp $(DCV_FINAL).v $(HANDOFF)/dcv.v
	cp $(TILE_FINAL).v $(HANDOFF)/dcv_tile.v
	cp $(DCV_FINAL).spef $(HANDOFF)/dcv.spef
	cp $(TILE_FINAL).spef $(HANDOFF)/dcv_tile.spef
	cp $(HANDOFF_WORK)/dcv.pg.v $(HANDOFF_WORK)/dcv_tile.pg.v $(HANDOFF_WORK)/dcv.lef $(HANDOFF)/
	cp $(foreach corner,slow typical fast,$(HANDOFF_WORK)/dcv_$(corner).lib) $(HANDOFF)/
	cp $(HANDOFF_SDC) $(HANDOFF)/
	$(MAKE) --no-print-directory power-reports
	python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_WORK)/databases.json $(HANDOFF_WORK)/gds.log

signoff-tile:
	signoff run signoff/dcv_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/dcv_tile

signoff-dcv:
	signoff run signoff/dcv.toml $(SIGNOFF_FLAGS) -D variant=$(DCV_VARIANT) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/dcv$(if $(filter base,$(DCV_VARIANT)),,-$(DCV_VARIANT))

# The own checks on the final databases of both levels, in three streams side
# by side: the flat timing checks and the view check, which take most of the
# time, and the rest.
# Every check runs even when an earlier one fails.
OWN_CHECKS_FLAT = flat-clock flat-timing
OWN_CHECKS_REST = check-gating check-vt power-ratios check-channels sim-scan sim-scan-top
define own-check-stream
status=0; \
for check in $(1); do \
  $(MAKE) --no-print-directory $$check CHECKS_TILE_ODB=$(TILE_FINAL).odb \
    CHECKS_DCV_ODB=$(DCV_FINAL).odb SCAN_TOP_ODB=$(DCV_FINAL).odb || status=1; \
done; \
exit $$status
endef

.PHONY: own-checks-flat own-checks-rest
own-checks:
	status=0; \
	$(MAKE) --no-print-directory own-checks-flat & flat=$$!; \
	$(MAKE) --no-print-directory view-check & views=$$!; \
	$(MAKE) --no-print-directory own-checks-rest || status=1; \
	wait $$flat || status=1; \
	wait $$views || status=1; \
	exit $$status

own-checks-flat:
	$(call own-check-stream,$(OWN_CHECKS_FLAT))

own-checks-rest:
	$(call own-check-stream,$(OWN_CHECKS_REST))
