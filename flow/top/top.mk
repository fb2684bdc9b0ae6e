# thc_top flow targets

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD ?= $(TOP_ROOT)/build/thc_top
TOP_RESULTS = $(TOP_BUILD)/results
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_CONFIG = $(TOP_ROOT)/flow/top/config.mk
TOP_HOOKS = $(filter-out %/tile_views.tcl,$(wildcard $(TOP_ROOT)/flow/top/*.tcl))
TOP_SOURCES = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(TOP_ROOT)/design.json $(wildcard $(TOP_ROOT)/rtl/*.sv))
TOP_SDC = $(TOP_ROOT)/constraints/thc_top_func.sdc
TOP_THREADS ?= 4

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) NUM_CORES=$(TOP_THREADS) WORK_HOME=$(TOP_BUILD) \
  RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_BUILD)/logs REPORTS_DIR=$(TOP_BUILD)/reports \
  OBJECTS_DIR=$(TOP_BUILD)/objects TILE_VIEWS=$(TILE_VIEWS)

# Tile abstract
# The views are written from the tile's latest database, one corner per session, because a
# session with several corners gives every view the slow clock-to-output.
TILE_BUILD ?= $(TOP_ROOT)/build/thc_tile
TILE_ODB ?= $(lastword $(wildcard $(addprefix $(TILE_BUILD)/results/,2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
TILE_SDC ?= $(TOP_ROOT)/constraints/thc_tile_func.sdc
TILE_VIEWS ?= $(TOP_BUILD)/tile
TILE_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TILE_CELLS_slow = sg13g2_stdcell_slow_1p08V_125C
TILE_CELLS_fast = sg13g2_stdcell_fast_1p32V_m40C
TILE_CELLS_typ = sg13g2_stdcell_typ_1p20V_25C
TILE_SESSION = TILE_ODB=$(TILE_ODB) TILE_SDC=$(TILE_SDC) TILE_RC=$(TILE_PLATFORM)/setRC.tcl \
  TILE_CLOCKS_PROPAGATED=$(if $(filter 4_% 5_% 6_%,$(notdir $(TILE_ODB))),1,0)

ifneq ($(TILE_ODB),)
$(TILE_VIEWS)/thc_tile_%.lib: $(TOP_STAMPS)/tile.hash
	@mkdir -p $(@D)
	$(TILE_SESSION) TILE_CORNER=$* TILE_CELL_LIB=$(TILE_PLATFORM)/lib/$(TILE_CELLS_$*).lib TILE_LIB_OUT=$@ \
	  openroad -no_init -exit -threads $(TOP_THREADS) $(TOP_ROOT)/flow/top/tile_views.tcl > $(@D)/$*.log 2>&1

$(TILE_VIEWS)/thc_tile.lef: $(TOP_STAMPS)/tile.hash
	@mkdir -p $(@D)
	$(TILE_SESSION) TILE_CORNER=slow TILE_CELL_LIB=$(TILE_PLATFORM)/lib/$(TILE_CELLS_slow).lib TILE_LEF_OUT=$@ \
	  openroad -no_init -exit -threads $(TOP_THREADS) $(TOP_ROOT)/flow/top/tile_views.tcl > $(@D)/lef.log 2>&1
endif

TILE_VIEW_FILES = $(addprefix $(TILE_VIEWS)/,thc_tile.lef thc_tile_slow.lib thc_tile_fast.lib thc_tile_typ.lib)

# Stage stamps
# Each stage depends on a hash of its inputs' content. The hash file is rewritten only when the
# hash changes, so a stage is redone after a real change and not after a mere touch.
TOP_tile_INPUTS = $(TILE_ODB) $(TILE_SDC) $(TOP_ROOT)/flow/top/tile_views.tcl
TOP_synth_INPUTS = $(TOP_SOURCES) $(TOP_SDC) $(TOP_CONFIG)
TOP_floorplan_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_SDC) $(TOP_CONFIG) $(TOP_HOOKS) $(TILE_VIEWS)/thc_tile.lef
TOP_place_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) $(TOP_HOOKS) $(filter %.lib,$(TILE_VIEW_FILES))
TOP_cts_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_CONFIG) $(TOP_HOOKS)
TOP_grt_INPUTS = $(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG) $(TOP_HOOKS)

$(TOP_STAMPS)/%.hash: top-force
	@mkdir -p $(@D)
	@{ echo "$(TOP_$*_INPUTS)" | tr ' ' '\n' | sed 's|.*/||'; cat $(TOP_$*_INPUTS) | sha256sum; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(TOP_STAMPS)/floorplan.hash: $(TOP_RESULTS)/1_synth.odb $(TILE_VIEWS)/thc_tile.lef
$(TOP_STAMPS)/place.hash: $(TOP_RESULTS)/2_floorplan.odb $(TILE_VIEW_FILES)
$(TOP_STAMPS)/cts.hash: $(TOP_RESULTS)/3_place.odb
$(TOP_STAMPS)/grt.hash: $(TOP_RESULTS)/4_cts.odb

# Stages
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.hash | $(TILE_VIEW_FILES)
	@mkdir -p $(TOP_RESULTS) $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.hash
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.hash
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.hash
	$(TOP_ORFS) do-5_1_grt

.PHONY: top-force top-tile-views top-synth top-floorplan top-place top-cts top-grt
top-force:
top-tile-views: $(TILE_VIEW_FILES)
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
