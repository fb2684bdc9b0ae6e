# thc_tile on IHP SG13G2

export DESIGN_NAME = thc_tile
export PLATFORM = ihp-sg13g2

export NUM_CORES = 8
export OR_SEED = 7

# Synthesis
export VERILOG_FILES = rtl/thc_pkg.sv rtl/thc_clock_gate.sv $(sort $(wildcard rtl/thc_tile*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SDC_FILE = $(DESIGN_DIR)/thc_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7272

# The stock ABC script gives slow logic on this kit. The area script maps for delay.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Corners
# Synthesis maps against the slow corner, where the tile must close.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# 874.56 x 582.12 um of core (1822 sites by 154 rows) inside a die of 880.32 x 589.68 um.
export DIE_AREA = 0 0 880.32 589.68
export CORE_AREA = 2.88 3.78 877.44 585.90
export MAKE_TRACKS = $(DESIGN_DIR)/tracks.tcl
export FASTROUTE_TCL = $(DESIGN_DIR)/fastroute.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_replace.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
# Placed utilization is about 51.5%. A target density just above it spreads the cells over the
# whole core; at 0.65 (tile-flow-6) they filled the north and east and left the south-west
# quarter empty.
export PLACE_DENSITY = 0.56
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(DESIGN_DIR)/place_repair.tcl

# Clock tree
# The kit's fanout limit of 8 holds on the clock tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Port budgets follow the built tree, so the constraints are read again before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export TILE_SDC = $(SDC_FILE)

# Repair
export HOLD_SLACK_MARGIN = 0.03
# Sign-off extracts at the max RC corner and read the window gate's enable 0.39 ns later than
# the flow did in tile-flow-5, so setup is repaired to a margin.
export SETUP_SLACK_MARGIN = 0.15
