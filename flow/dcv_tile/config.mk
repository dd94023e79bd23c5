export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export TILE_DIR = $(PROJECT_DIR)/flow/dcv_tile
export SHARED_DIR = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = dcv_tile
export PLATFORM = asap7

# SOURCES AND CONSTRAINTS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/dcv_pkg.sv \
                       $(PROJECT_DIR)/rtl/dcv_clock_gate.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/dcv_tile*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/dcv_tile.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# LIBRARIES AND CORNERS
# The first flavour gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# SYNTHESIS
# No adder map and no ABC pass inside synth. With the stock map (FA and HA cells)
# the placed tile missed by 134 ps; without it the tile met with 31 ps to spare,
# for 35% more cell area.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(TILE_DIR)/kept_registers.tcl

# FLOORPLAN
# The outline is derived at 54% of the synthesized area with scan flops. The
# clock tree, the hold buffers and design repair add about 10% of cells, so an
# outline at the plan's 58% ended at 63.6% on the final database against
# 58 +- 3; at 54% the trial reached 59.3% at global route (runs/tile_route.rst).
export TILE_UTILIZATION = 54
export TILE_ASPECT_RATIO = 1.6
export TILE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TILE_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TILE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SHARED_DIR)/scan_swap.tcl
export PDN_TCL = $(TILE_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# SCAN
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = clk {0 1}

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(TILE_DIR)/global_place.tcl
export PRE_RESIZE_TCL = $(TILE_DIR)/scan_outputs.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_DIR)/detail_place.tcl
# Slew is repaired 30% below the Liberty limits. At the plain limit, the scan
# enable tree came out of extraction at 372 ps against 320.
export SLEW_MARGIN = 30

# CLOCK TREE
# Timing is repaired in the tree's own hook, after the constraints are read again
# against the built tree, and hold is repaired at the fast corner with 12 ps of
# margin, here and again at global route. On release 1.0's tile, flat hold at
# FF on the final database came out at most 10.8 ps below the flow's own slack
# after the global-route repair, over the endpoints within 25 ps of it, with
# BUFx2 as the hold buffer (runs/hold_trials.rst).
export PRE_CTS_TCL = $(TILE_DIR)/clock_wires.tcl
# The clock gates are clustered in pairs within 20 um, against the tree
# builder's fours within 50 um, which took the registers' spread at SS from 40
# to 29 ps before the balance in the hook.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
  -macro_clustering_size 2 -macro_clustering_max_diameter 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_DIR)/clock_tree.tcl
export TILE_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 12

# ROUTING
export PRE_DETAIL_ROUTE_TCL = $(SHARED_DIR)/fill.tcl

# LEAKAGE RECOVERY (flow/dcv_tile/power_recovery.tcl)
# Logic cells move one threshold flavour slower where every pin keeps this much
# setup at SS (ps). On the first release 1.1 tile, 14,414 such moves took the
# tile's leakage at SS from 1.02 to 0.31 mW and the block's idle ratio from
# 18.5% to 13.7%, with setup at 9.6 ps against 10.0 (runs/idle_power.rst).
export TILE_POWER_SETUP_MARGIN = 10
# Cells with this much more slack at every pin are moved in batches (ps)
export TILE_POWER_BATCH_SLACK = 30
# Rounds of moves. The first three kept 14,276 of those 14,414 moves, and the
# three after them took most of the 50 minutes.
export TILE_POWER_ROUNDS = 3
# Load on every output during the recovery (fF): the top's longest wire on a
# tile output, 24.5 fF on result_data[7] of tile 9 in the release 1.1
# recording build, and its pins (runs/record_11.rst)
export TILE_POWER_PORT_LOAD = 30
