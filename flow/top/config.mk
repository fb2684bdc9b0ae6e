# thc_top flow settings

export DESIGN_NAME = thc_top
export PLATFORM = ihp-sg13g2

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_HOOKS := $(TOP_ROOT)/flow/top
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Tile views, written from the routed tile by tile-abstract
export TILE_VIEWS ?= $(TOP_ROOT)/build/thc_tile/results

# Sources
ifndef VERILOG_FILES
export VERILOG_FILES := $(addprefix $(TOP_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_ROOT)/design.json))
endif
export TOP_FUNC_SDC = $(TOP_ROOT)/constraints/thc_top_func.sdc
export SDC_FILE = $(TOP_HOOKS)/thc_top.sdc
export TOP_TEST_PORTS_FREE = 1

# Macros
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef) $(TILE_VIEWS)/thc_tile.lef
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds) $(TILE_VIEWS)/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib) $(TILE_VIEWS)/thc_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib) $(TILE_VIEWS)/thc_tile_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib) $(TILE_VIEWS)/thc_tile_typ.lib
# The slang frontend blackboxes every cell of these, so that the tile's RTL is never elaborated.
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Timing corners
# Synthesis maps against the slow corner, where the period is signed off, and repair sees both.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 7272
export SYNTH_BLACKBOXES = thc_tile
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The die is 3.5 to 1. The core leaves a few microns at each edge for the pins and ends on row
# boundaries (3.78 um) and on the site grid (0.48 um).
export DIE_AREA = 0 0 3902.4 1115.0
export CORE_AREA = 4.8 3.78 3897.6 1111.32
export MAKE_TRACKS = $(TOP_HOOKS)/tracks.tcl
export FASTROUTE_TCL = $(TOP_HOOKS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(TOP_HOOKS)/scan_replace.tcl

# Macro rows
export MACRO_PLACEMENT_TCL = $(TOP_HOOKS)/macros.tcl
export TOP_MACRO_HALO = 20
export MACRO_PLACE_HALO = $(TOP_MACRO_HALO) $(TOP_MACRO_HALO)
export TOP_TILE_CHANNEL = 30
# Tile 0's halo_up inputs are tied low at the top. The gap west of the tile row is a routing
# channel to those pins, which could otherwise only be reached over the tile.
export TOP_TILE_WEST_GAP = 30
export TOP_FEEDER_HEIGHT = 45
export TOP_SHOT_GAP = 150
export TOP_ROW_SPACING = 20
export TAPCELL_TCL = $(TOP_HOOKS)/rows.tcl

# Power grid
export PDN_TCL = $(TOP_HOOKS)/pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(TOP_HOOKS)/pins.tcl
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/scan_stitch.tcl

# Clock tree
# The kit's fanout limit of 8 binds the clock buffers too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(TOP_HOOKS)/pre_cts.tcl

# Port budgets follow the built tree, so the constraints are read again before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_HOOKS)/post_cts.tcl
export TOP_FLOW_SDC = $(SDC_FILE)

# Repair
# The margins come from timing top-flow-20 with the flow's nominal parasitics and with sign-off's
# capacitance scale (1.12 slow, 0.88 fast), endpoint by endpoint (run record, Flow against sign-off timing). Setup
# at slow read 0.08 ns worse at sign-off on the median endpoint, 0.25 ns on one in twenty, and
# hold at fast up to 0.06 ns worse on one in twenty. Estimates with sign-off's scale were tried
# in top-flow-21, but global routing then found 151 endpoints short by up to 0.77 ns, and its
# repair buffers congested the incremental route.
# Layer capacitance as extracted from a routed top
export LAYER_PARASITICS_FILE = $(TOP_ROOT)/flow/layer_rc.tcl
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.08

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/antenna_diodes.tcl
# Filler goes in after detailed routing, since the router's antenna repair needs free sites for
# its diodes. The kit's fill cells carry only the supply rails.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
