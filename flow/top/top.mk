# thc_top flow targets

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD ?= $(TOP_ROOT)/build/thc_top
TOP_RESULTS = $(TOP_BUILD)/results
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_CONFIG = $(TOP_ROOT)/flow/top/config.mk
TOP_HOOKS = $(TOP_ROOT)/flow/top
TOP_SOURCES = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(TOP_ROOT)/design.json $(wildcard $(TOP_ROOT)/rtl/*.sv))
TOP_SDC = $(TOP_ROOT)/constraints/thc_top_func.sdc $(TOP_ROOT)/flow/top/thc_top.sdc
TOP_THREADS ?= 8

# One job, since ORFS's goals are steps to run in the order given
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) NUM_CORES=$(TOP_THREADS) WORK_HOME=$(TOP_BUILD) \
  RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_BUILD)/logs REPORTS_DIR=$(TOP_BUILD)/reports \
  OBJECTS_DIR=$(TOP_BUILD)/objects

# Tile views
# The top reads the views that tile-abstract writes from the routed tile, one corner per session.
# Views from elsewhere (CI's, from the tile's floorplan) must exist before the top's make starts,
# since a make of the tile's flow started from here could run beside another in the tile's folder.
TILE_VIEWS_ROUTED = $(TOP_ROOT)/build/thc_tile/results
TILE_VIEWS = $(TILE_VIEWS_ROUTED)
TILE_VIEW_FILES = $(addprefix $(TILE_VIEWS)/,thc_tile.lef thc_tile_slow.lib thc_tile_fast.lib thc_tile_typ.lib)

ifeq ($(TILE_VIEWS),$(TILE_VIEWS_ROUTED))
$(TILE_VIEW_FILES):
	$(MAKE) --no-print-directory -C $(TOP_ROOT) tile-abstract
endif

# Stage stamps
# Each stage depends on a hash of its inputs' content. The hash file is rewritten only when the
# hash changes, so a stage is redone after a real change and not after a mere touch. Each make
# writes its own temporary file, since the sign-off's checks run makes side by side.
# The synthesized database holds the tile's abstract as read then, so its stage hashes the LEF.
TOP_synth_INPUTS = $(TOP_SOURCES) $(TOP_SDC) $(TOP_CONFIG) $(TILE_VIEWS)/thc_tile.lef
TOP_floorplan_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.odb $(TOP_SDC) $(TOP_CONFIG) $(TILE_VIEWS)/thc_tile.lef \
  $(addprefix $(TOP_HOOKS)/,scan_replace.tcl tracks.tcl fastroute.tcl macros.tcl rows.tcl pdn.tcl)
TOP_pins_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) $(TOP_HOOKS)/pins.tcl
TOP_place_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_SDC) $(TOP_CONFIG) $(TOP_ROOT)/flow/layer_rc.tcl $(filter %.lib,$(TILE_VIEW_FILES)) \
  $(addprefix $(TOP_HOOKS)/,pins.tcl scan_stitch.tcl)
TOP_cts_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_CONFIG) $(addprefix $(TOP_HOOKS)/,pre_cts.tcl post_cts.tcl)
TOP_grt_INPUTS = $(TOP_RESULTS)/4_cts.odb $(TOP_SDC) $(TOP_CONFIG) $(addprefix $(TOP_HOOKS)/,antenna_diodes.tcl fastroute.tcl)
TOP_route_INPUTS = $(TOP_RESULTS)/5_1_grt.odb $(TOP_SDC) $(TOP_CONFIG)
TOP_eco_INPUTS = $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_CONFIG) $(TOP_HOOKS)/eco.tcl $(TOP_HOOKS)/top.mk \
  $(TOP_ROOT)/flow/layer_rc.tcl $(filter %.lib,$(TILE_VIEW_FILES))
TOP_final_INPUTS = $(TOP_RESULTS)/5_4_eco.odb $(TOP_CONFIG)

$(TOP_STAMPS)/%.hash: top-force
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	{ echo "$(TOP_$*_INPUTS)" | tr ' ' '\n' | sed 's|.*/||'; cat $(TOP_$*_INPUTS) | sha256sum; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$*: inputs changed"; fi

$(TOP_STAMPS)/synth.hash: $(TILE_VIEWS)/thc_tile.lef
$(TOP_STAMPS)/floorplan.hash: $(TOP_RESULTS)/1_synth.odb $(TILE_VIEWS)/thc_tile.lef
$(TOP_STAMPS)/pins.hash: $(TOP_RESULTS)/2_floorplan.odb
$(TOP_STAMPS)/place.hash: $(TOP_RESULTS)/2_floorplan.odb $(TILE_VIEW_FILES)
$(TOP_STAMPS)/cts.hash: $(TOP_RESULTS)/3_place.odb
$(TOP_STAMPS)/grt.hash: $(TOP_RESULTS)/4_cts.odb
$(TOP_STAMPS)/route.hash: $(TOP_RESULTS)/5_1_grt.odb
$(TOP_STAMPS)/eco.hash: $(TOP_RESULTS)/5_route.odb
$(TOP_STAMPS)/final.hash: $(TOP_RESULTS)/5_4_eco.odb

# Stages
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.hash | $(TILE_VIEW_FILES)
	@mkdir -p $(TOP_RESULTS) $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.hash
	$(TOP_ORFS) do-floorplan

# Pins on the floorplan, for CI
# The flow's pin step runs on a copy of the floorplan in place of the first global placement, so
# the pins go to the edges that pins.tcl gives them, but their order along an edge is not the
# placed design's.
$(TOP_RESULTS)/2_floorplan_pins.odb: $(TOP_STAMPS)/pins.hash
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/3_1_place_gp_skip_io.odb
	$(TOP_ORFS) do-3_2_place_iop
	mv $(TOP_RESULTS)/3_2_place_iop.odb $@
	rm $(TOP_RESULTS)/3_1_place_gp_skip_io.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.hash
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.hash
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.hash
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO on the routed database, at sign-off's capacitance scale (see below)
# The script writes its database before the last checks, so a failed session removes it. Each
# round is a session of its own, and one more session judges the last round. The settings live
# here rather than in config.mk, which every stage reads, so that a change reruns only the ECO.
# The setup margin covers the rerouting of the changed nets. Sign-off read an input port's hold
# 0.03 ns below the ECO's own figure in top-flow-27, so the ECO repairs hold to 0.06 ns and is
# met at 0.03 ns. A clock leaf whose registers see more than 0.17 ns of slew at slow (about
# 0.14 ns at typical, against sign-off's 150 ps) gets a buffer beside them, and an SRAM input
# over 0.55 ns (sign-off's limit is 0.595 ns) a stronger driver.
TOP_ECO_ROUNDS = 4
TOP_ECO_SETTINGS = ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.06 ECO_HOLD_MET=0.03 ECO_CLOCK_SLEW=0.17 \
  ECO_SRAM_SLEW=0.55

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_STAMPS)/eco.hash
	rm -f $@ $(TOP_RESULTS)/5_4_eco.met
	for round in $$(seq 1 $$(($(TOP_ECO_ROUNDS) + 1))); do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_HOOKS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round \
	    ECO_ROUND=$$round ECO_ROUNDS=$(TOP_ECO_ROUNDS) $(TOP_ECO_SETTINGS) \
	    ECO_CAP_SCALES="slow $(TOP_SPEF_SCALE_slow) fast $(TOP_SPEF_SCALE_fast)" || { rm -f $@; exit 1; }; \
	  [ ! -f $(TOP_RESULTS)/5_4_eco.met ] || break; \
	done
	test -s $@

# The ECO's database stands in for the flow's fill step, which adds nothing on this design.
$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final.hash
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds

TOP_CORNER_SPEFS = $(addprefix $(TOP_RESULTS)/6_final_,slow.spef fast.spef typ.spef)

.PHONY: top-force top-tile-views top-synth top-floorplan top-floorplan-pins top-place top-cts top-grt top-route top-eco top-final
top-force:
top-tile-views: tile-abstract
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-floorplan-pins: $(TOP_RESULTS)/2_floorplan_pins.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-eco: $(TOP_RESULTS)/5_4_eco.odb
top-final: $(TOP_RESULTS)/6_final.gds $(TOP_CORNER_SPEFS)

# Parasitics by corner
# Sign-off scales the extracted wire capacitance by 1.12 at slow and 0.88 at fast. The flat
# timing check and the hand-off read copies of the final parasitics with the same scale.
TOP_SPEF_SCALE_slow = 1.12
TOP_SPEF_SCALE_fast = 0.88
TOP_SPEF_SCALE_typ = 1

$(TOP_RESULTS)/6_final_%.spef: $(TOP_RESULTS)/6_final.gds
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(TOP_SPEF_SCALE_$*) PF/' $(TOP_RESULTS)/6_final.spef > $@.new
	grep -q '^\*C_UNIT $(TOP_SPEF_SCALE_$*) PF$$' $@.new
	mv $@.new $@
