# ==============================================================================
# POWER RATIOS AND CHANNELS
# ==============================================================================
# Each target exits with 1 when a figure misses its limit and with 2 when it
# cannot run. Inputs default to the final results of both levels.
POWER_TOP_RESULTS ?= $(DCV_RESULTS)
POWER_TILE_RESULTS ?= $(CURDIR)/build/flow/results/asap7/dcv_tile/base
POWER_TOP_NETLIST ?= $(POWER_TOP_RESULTS)/6_final.v
POWER_TOP_SPEF ?= $(POWER_TOP_RESULTS)/6_final.spef
POWER_TOP_ODB ?= $(POWER_TOP_RESULTS)/6_final.odb
POWER_TILE_NETLIST ?= $(POWER_TILE_RESULTS)/6_final.v
POWER_TILE_SPEF ?= $(POWER_TILE_RESULTS)/6_final.spef
POWER_TILE_ODB ?= $(POWER_TILE_RESULTS)/6_final.odb
POWER_LIMITS ?= $(CURDIR)/signoff/dcv.limits.toml
POWER_CORNER ?= SS
POWER_FLOP_COVERAGE ?= 95
# RTL files to simulate in place of those of the same name, for a netlist that
# was built from an earlier RTL
POWER_RTL ?=
POWER_WORK ?= $(CURDIR)/build/power
POWER_PYTHON = openroad -no_splash -exit -python
POWER_ARGS = --top-netlist $(POWER_TOP_NETLIST) --top-spef "$(POWER_TOP_SPEF)" \
  --tile-netlist $(POWER_TILE_NETLIST) --tile-spef "$(POWER_TILE_SPEF)" \
  --limits $(POWER_LIMITS) --corner $(POWER_CORNER) --min-flop-coverage $(POWER_FLOP_COVERAGE) \
  --work $(POWER_WORK) --threads 2 $(addprefix --rtl ,$(POWER_RTL))
CHANNEL_CONFIGS = $(CURDIR)/flow/dcv/config.mk $(CURDIR)/flow/dcv_tile/config.mk

.PHONY: power-ratios check-channels power-fail

# Three testbench runs of the RTL, each with 16 gate-level runs of the final
# tile netlist driven from the tiles' pins, analysed in one session
power-ratios:
	python3 scripts/power_ratios.py $(POWER_ARGS)

check-channels:
	$(POWER_PYTHON) scripts/check_channels.py $(POWER_TOP_ODB) $(POWER_TILE_ODB) $(CHANNEL_CONFIGS)

# BAD INPUTS
# The limits test judges the figures of the last power-ratios run, which must
# exist. The tile tests run a tile netlist with two result bits swapped
# against tile 0's pins of that run's half-masked job, and judge its figures
# with one tile pin left without gate-level activity. The channel test moves
# one tile of the top database into a channel narrower than the plan. Each
# failure must name the broken figure, since the same status can come from
# another figure.
power-fail:
	@test -f $(POWER_WORK)/figures.json || (echo "No $(POWER_WORK)/figures.json: run power-ratios first" && false)
	mkdir -p $(POWER_WORK)/bad
	python3 scripts/power_ratios.py --figures $(POWER_WORK)/figures.json \
	  --min-flop-coverage $(POWER_FLOP_COVERAGE) --limits tests/cases/power/tight_limits.toml > $(POWER_WORK)/bad/limits.log; test $$? -eq 1
	grep -q '^idle_pct .* FAIL' $(POWER_WORK)/bad/limits.log
	grep -q '^mask_pct .* FAIL' $(POWER_WORK)/bad/limits.log
	python3 tests/cases/power/swap_result_bits.py $(POWER_TILE_NETLIST) $(POWER_WORK)/bad/swapped_tile.v
	python3 scripts/power_tiles.py --netlist $(POWER_WORK)/bad/swapped_tile.v --figures $(POWER_WORK)/figures.json \
	  --run mask --tile 0 --work $(POWER_WORK)/bad/tile > $(POWER_WORK)/bad/tile.log; test $$? -eq 2
	grep -q '^ERROR tile run: tile0: gate-level outputs differ from the RTL run, first at' $(POWER_WORK)/bad/tile.log
	python3 tests/cases/power/drop_tile_pins.py $(POWER_WORK)/figures.json $(POWER_WORK)/bad/dropped_pin.json
	python3 scripts/power_ratios.py --figures $(POWER_WORK)/bad/dropped_pin.json \
	  --min-flop-coverage $(POWER_FLOP_COVERAGE) > $(POWER_WORK)/bad/pins.log; test $$? -eq 2
	grep -q '^ERROR .*idle: 1 of .* cell pins of g_tile\[5\].u_tile took no activity' $(POWER_WORK)/bad/pins.log
	python3 scripts/power_ratios.py $(POWER_ARGS) --top-netlist $(POWER_WORK)/bad/missing.v \
	  --work $(POWER_WORK)/bad; test $$? -eq 2
	$(POWER_PYTHON) tests/cases/channels/narrow_channel.py $(POWER_TOP_ODB) $(POWER_WORK)/bad/narrow_channel.odb
	$(POWER_PYTHON) scripts/check_channels.py $(POWER_WORK)/bad/narrow_channel.odb $(POWER_TILE_ODB) \
	  $(CHANNEL_CONFIGS) > $(POWER_WORK)/bad/channels.log; test $$? -eq 1
	grep -q '^FAIL tile row channel' $(POWER_WORK)/bad/channels.log
	$(POWER_PYTHON) scripts/check_channels.py $(POWER_WORK)/bad/missing.odb $(POWER_TILE_ODB) \
	  $(CHANNEL_CONFIGS); test $$? -eq 2
	@echo "power ratios and channels failed on every bad input"

# ==============================================================================
# POWER REPORTS OF THE HAND-OFF
# ==============================================================================
# The three testbench runs of the power ratios on the final databases, at the
# corner of sign-off's power check (typical, as signoff/dcv.toml names none).
# power-measure simulates and analyses them into POWER_REPORTS_WORK, beside the
# top's sign-off; power-reports then writes the reports into the hand-off
# folder from those figures, with the ratios, the clock-gating share and the
# power figure of the top's sign-off report. Each exits with 1 when a figure
# misses its limit and with 2 when it cannot run.
POWER_REPORTS_CORNER ?= TT
POWER_REPORTS_WORK ?= $(HANDOFF_WORK)/power
POWER_REPORTS_ARGS = --top-netlist $(POWER_TOP_NETLIST) --top-spef $(POWER_TOP_SPEF) --top-odb $(POWER_TOP_ODB) \
  --tile-netlist $(POWER_TILE_NETLIST) --tile-spef $(POWER_TILE_SPEF) --tile-odb $(POWER_TILE_ODB) \
  --limits $(POWER_LIMITS) --corner $(POWER_REPORTS_CORNER) --min-flop-coverage $(POWER_FLOP_COVERAGE) \
  --threads 2 $(addprefix --rtl ,$(POWER_RTL))

.PHONY: power-measure power-reports power-reports-fail
power-measure:
	python3 scripts/power_reports.py $(POWER_REPORTS_ARGS) --work $(POWER_REPORTS_WORK) \
	  --out $(POWER_REPORTS_WORK)/reports

power-reports:
	@test -f $(POWER_REPORTS_WORK)/figures.json || (echo "No $(POWER_REPORTS_WORK)/figures.json: run power-measure first" && false)
	python3 scripts/power_reports.py --figures $(POWER_REPORTS_WORK)/figures.json --limits $(POWER_LIMITS) \
	  --min-flop-coverage $(POWER_FLOP_COVERAGE) --signoff-report $(HANDOFF_DCV_REPORT) --out $(HANDOFF)/power

# The limits test judges the figures of the last power-reports run again
# against limits that every plausible result breaks; the missing netlist must
# stop the reports before they simulate.
power-reports-fail:
	@test -f $(POWER_REPORTS_WORK)/figures.json || (echo "No $(POWER_REPORTS_WORK)/figures.json: run power-measure first" && false)
	mkdir -p $(POWER_REPORTS_WORK)/bad
	python3 scripts/power_reports.py --figures $(POWER_REPORTS_WORK)/figures.json \
	  --limits tests/cases/power/tight_limits.toml --out $(POWER_REPORTS_WORK)/bad/tight \
	  > $(POWER_REPORTS_WORK)/bad/limits.log; test $$? -eq 1
	grep -q '^idle_pct .* FAIL' $(POWER_REPORTS_WORK)/bad/limits.log
	grep -q '^mask_pct .* FAIL' $(POWER_REPORTS_WORK)/bad/limits.log
	python3 scripts/power_reports.py $(POWER_REPORTS_ARGS) --top-netlist $(POWER_REPORTS_WORK)/bad/missing.v \
	  --work $(POWER_REPORTS_WORK)/bad --out $(POWER_REPORTS_WORK)/bad/missing; test $$? -eq 2
	@echo "the power reports failed on every bad input"
