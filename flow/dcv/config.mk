export DESIGN_NAME = dcv
export DESIGN_NICKNAME = dcv
export PLATFORM = asap7

export DCV_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DCV_SCRIPTS := $(DCV_HOME)/flow/dcv

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(filter-out $(DCV_HOME)/rtl/dcv_tile%,$(sort $(wildcard $(DCV_HOME)/rtl/*.sv)))
export SDC_FILE ?= $(DCV_HOME)/flow/sdc/dcv.flow.sdc

ifneq ($(DCV_NETLIST),)
export SYNTH_NETLIST_FILES = $(DCV_NETLIST)
endif

# MACROS
DCV_TILE_VIEWS ?= $(DCV_HOME)/build/flow/views/dcv_tile
DCV_TILE_LEF = $(DCV_TILE_VIEWS)/dcv_tile.lef
DCV_TILE_SLOW_LIB = $(DCV_TILE_VIEWS)/dcv_tile_slow.lib
DCV_TILE_FAST_LIB = $(DCV_TILE_VIEWS)/dcv_tile_fast.lib
export DCV_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(DCV_TILE_LEF)
export ADDITIONAL_LIBS = $(DCV_SRAM_LIBS) $(DCV_TILE_SLOW_LIB)
DCV_TILE_GDS ?= $(DCV_HOME)/build/flow/results/asap7/dcv_tile/base/6_final.gds
export ADDITIONAL_GDS = $(DCV_TILE_GDS)

# SYNTHESIS
# The tile is a hardened block, read from its Liberty view alone. Its RTL stays
# out, since the black box that the front end makes of it keeps the RTL's
# parameters, which the netlist reader rejects.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# As in the tile: the stock half-adder map made the 15-bit strip counter a
# ripple chain that missed 1.0 ns after placement.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DCV_SRAM_LIBS) $(DCV_TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DCV_SRAM_LIBS) $(DCV_TILE_FAST_LIB)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(DCV_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DCV_HOME)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DCV_SCRIPTS)/macro_place.tcl
export TAPCELL_TCL = $(DCV_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(DCV_SCRIPTS)/pdn.tcl
export POST_MACRO_PLACE_TCL = $(DCV_SCRIPTS)/blockages.tcl

# Widths in um: die margin, channel between a quadrant's tile columns (also the
# least channel between tile rows), inner tiles to the SRAM columns, least rows
# north and south of the SRAM columns, least logic strip and clock channel. The
# SRAM columns reach the core's north and south edges, because four tile rows
# with 12 um channels are only just taller than the columns.
# With the tile at 54% (101.5 um tall), channels of 6.48 um between rows and
# columns and a logic strip at 43.2 um took global route 17 passes to clear
# overflow. The channels are 8.64 um and the strip keeps the 49.2 um of the
# earlier runs, within the plan's first core of 445 x 370 um: 12 passes. The
# repair's unplaceable buffers at global route stayed (34, then 11), since the
# outer tiles' inputs route around the inner tiles (runs/dcv_route.rst).
export DCV_CORE_MARGIN = 2.16
export DCV_TILE_GAP = 8.64
export DCV_SPINE_GAP = 4.32
export DCV_SPINE_END = 0
export DCV_LOGIC_MIN = 49.248
export DCV_CLOCK_CHANNEL = 4.32
# Gap between stacked SRAMs. Each SRAM's rd_out[0] lies 0.048 um above its
# south edge on M4, and M4 wants 0.072 um from the obstruction of a macro
# abutting below: the routed top kept one spacing marker at each such pair
# (runs/dcv_route.rst). Eight M4 tracks keep the pins on their tracks and the
# column within the core, which the tile rows set.
export DCV_SRAM_GAP = 0.384

# SCAN
# The top's own registers form chains 16 to 19. A chain never ends on a
# synchronizer's first stage.
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = clk {16 17 18} cfg_clk {19}
export SCAN_NOT_LAST = *meta*

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(DCV_SCRIPTS)/pins.tcl
export PLACE_PINS_ARGS = -exclude left:* -exclude right:*
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(DCV_SCRIPTS)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(DCV_SCRIPTS)/supply_connect.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Slew is repaired 30% below the Liberty limits, as in the tile.
export SLEW_MARGIN = 30

# CLOCK TREE
# The trunk and H-tree are built in the hook ahead of the tree builder, which
# then builds only the spine's tree. Timing is repaired in the hook after it,
# against the real constraints, with hold at the fast corner and 12 ps margin.
export PRE_CTS_TCL = $(DCV_SCRIPTS)/clock_trunk.tcl
# Without its own delay buffers ahead of the clock gates, the tree builder left
# the gates at 292 to 509 ps against 345 to 527 ps (runs/dcv_route.rst).
# Sinks are clustered within 30 um, against the builder's 50: on the routed top
# a leaf net of the result path's line clock spanned 77 um of the spine, and 37
# register clock pins had 61 to 115 ps of slew at TT against sign-off's 60.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -sink_clustering_max_diameter 30 \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
  -macro_clustering_size 2 -macro_clustering_max_diameter 20
# Register clock pins above this slew at SS on placement estimates (ps) get a
# buffer of their own after the tree (flow/dcv/clock_slew.tcl). On the third
# run the estimate was 96 ps where routing gave 120 ps at SS and 117 ps at TT,
# against sign-off's 60 ps at TT; after such buffers the estimate was at most
# 49 ps on a trial of that tree.
export DCV_CTS_CLOCK_SLEW = 45
# Slow sinks of one leaf net within this Manhattan distance (um) of a group's
# first sink share one such buffer, so that no buffer is placed far from a sink.
export DCV_CLOCK_SLEW_SPAN = 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DCV_SCRIPTS)/clock_tree.tcl
export DCV_SDC = $(SDC_FILE)
# Hold margin of the tree's and global route's repairs. On release 1.0's top
# the repair at global route (15 ps) left 6.5 ps on extracted parasitics, an
# offset of 8.5 ps, and sign-off and flat timing read the top's own endpoints
# within 1 ps of the flow's final view once flat timing counts the port budgets
# from sign-off's register. 12 ps covers that offset and the threshold-flavour
# ECO's 3 ps (runs/hold_trials.rst).
export HOLD_SLACK_MARGIN = 12
# Mean clock insertion over the tile's registers at SS, from its clock pin
# (tile-final's corner report: 161.2 to 187.5 ps, mean 176.1 ps)
export DCV_TILE_INSERTION = 176

# ROUTING
# Global route's own settings (flow/dcv/global_route.tcl): M6 at its full
# resource, layers assigned with their resistance, and the repair's buffers
# placed up to 70 um in x and 110 um in y from where the repair put them. On
# the clock-tree database of the tile at 54%, the first two settings took the
# pins above 224 ps on global route's parasitics (the repair's limit) from
# 1,043 to 232, and above the Liberty limits from 102 to none
# (runs/dcv_route.rst).
export PRE_GLOBAL_ROUTE_TCL = $(DCV_SCRIPTS)/global_route.tcl
export DCV_GRT_M6_ADJUSTMENT = 0
export ENABLE_RESISTANCE_AWARE = 1
export DCV_GRT_MAX_DISPLACEMENT = 70 110

# The trunk and H-tree take the signal layers like every other net. The router
# applies its clock layer range to the whole clock network, leaves included,
# and with M6 and M7 alone for those 1,970 nets it did not converge.
export PRE_DETAIL_ROUTE_TCL = $(DCV_HOME)/flow/scripts/fill.tcl

# ECO
# Hold is repaired in the ECO with a small margin (ps), not the flow's: that
# margin on the whole routed database would buffer endpoints that meet hold, and
# each buffer reroutes its nets. On the routed third run sign-off found 17 hold
# misses at FF down to -3.4 ps, and the flow's view of the same paths was within
# about 2 ps of it; 3 ps covers that difference.
export DCV_ECO_HOLD_MARGIN = 3
# Register clock pins above this slew at SS (ps) get a buffer of their own in
# the ECO (flow/dcv/clock_slew.tcl): sign-off's limit is 60 ps at TT, and SS
# reads 4 to 8% above TT on these wire-dominated nets.
export DCV_ECO_CLOCK_SLEW = 55

# THRESHOLD-FLAVOUR ECO (flow/dcv/vt_eco.tcl): margins in ps that the routed
# top's paths are swapped to, setup at SS and hold at FF. Sign-off's slack was
# within 0.6 ps of the flow's final report in setup and 2 ps above it in hold
# on the third run.
export DCV_VT_SETUP_MARGIN = 5
export DCV_VT_HOLD_MARGIN = 3
# Drivers whose slew at SS comes within this many percent of the Liberty limit
# (320 ps) move one flavour faster: routing took one inverter driving two
# tiles' inputs to 330.1 ps on the clean run, where sign-off allows 320 ps.
export DCV_VT_SLEW_MARGIN = 5
# Paths to scan_out take this much more setup margin (ps): on the clean run
# flat timing found -0.5 ps from tile 5's last scan flop to scan_out[5], where
# the top's view by the tile's timing model met it.
export DCV_VT_SCAN_OUT_MARGIN = 60

# REPORTS
export PRE_FINAL_REPORT_TCL = $(DCV_SCRIPTS)/final_hook.tcl
