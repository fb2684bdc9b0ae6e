# Standard-cell power at full load, idle and partial load, at the operating point of the
# specification and, for full and partial load, at the testbench's high-diffusion set

POWER_BUILD := build/power
# The first four runs are at the operating point of the specification, the last two at the
# testbench's high-diffusion set. The blanked run is the longest and comes first.
POWER_RUNS := blanked workload idle partial hd_workload hd_partial
POWER_STA := FLOW_HOME=$(FLOW_HOME) sta -no_splash -exit checks/power.tcl
POWER_RESULTS := build/thc_top/results
POWER_TILE_RESULTS := build/thc_tile/results
POWER_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
POWER_SCRIPTS := checks/power.sh checks/power_tb.sv

# The steps run in a make of their own, whose messages are held back, so that the verdict is
# the last line written.
POWER_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
POWER_CHECK = $(POWER_MAKE) $(POWER_BUILD)/$(1)/summary.log > $(POWER_BUILD)/$(1).log 2>&1; status=$$?; \
	grep -v '^make' $(POWER_BUILD)/$(1).log; \
	if [ $$status -eq 0 ]; then cat $(POWER_BUILD)/$(1)/summary.log; \
	elif ! grep -v '^make' $(POWER_BUILD)/$(1).log | tail -1 | grep -q '^CHECK power FAIL'; then \
	echo "CHECK power FAIL $(1), see $(POWER_BUILD)/$(1).log"; fi; \
	exit $$status

# check-power judges the final netlists with their parasitics. Until the top is routed,
# power-synth (gate-level activity) and power-rtl (RTL activity) give estimates on the top's
# synthesized netlist. Run them with -j6 to capture and analyse the six runs side by side.
.PHONY: check-power power-synth power-rtl

check-power:
	@mkdir -p $(POWER_BUILD)
	@$(call POWER_CHECK,final)

power-synth:
	@mkdir -p $(POWER_BUILD)
	@$(call POWER_CHECK,synth)

power-rtl:
	@mkdir -p $(POWER_BUILD)
	@$(call POWER_CHECK,rtl)

# Simulators
# A gate-level simulator is built from copies of the netlists, so that a flow that rewrites
# them while the check runs cannot pair activity with a different netlist.
# The builds are marked recursive (+), so that Verilator's own make takes job slots from ours.
# Without them it sees our job server in MAKEFLAGS, cannot reach it and compiles one file at a time.
$(POWER_BUILD)/rtl/sim/obj/power_tb: design.json $(POWER_RTL) $(POWER_BENCH) $(POWER_SCRIPTS)
	+@checks/power.sh build rtl $(POWER_BUILD)/rtl/sim || { echo "CHECK power FAIL RTL simulator build"; exit 1; }

$(POWER_BUILD)/%/sim/obj/power_tb: $(POWER_BUILD)/%/netlists/thc_top.v $(POWER_BUILD)/%/netlists/thc_tile.v \
		$(POWER_BENCH) $(POWER_SCRIPTS) checks/power_cells.sv
	+@checks/power.sh build gate $(POWER_BUILD)/$*/sim $(filter %.v,$^) \
		|| { echo "CHECK power FAIL $* gate-level simulator build"; exit 1; }

# Inputs are copied only when they differ, so that an unchanged netlist reruns nothing. A
# netlist given as a database is written out by OpenROAD first.
POWER_COPY = test -f $(1) || { echo "CHECK power FAIL missing $(1)"; exit 1; }; \
	mkdir -p $(dir $(2)) && { cmp -s $(1) $(2) || cp $(1) $(2); }
POWER_NETLIST = $(if $(filter %.odb,$(1)), \
	checks/power.sh netlist $(1) $(2).written || { echo "CHECK power FAIL netlist from $(1)"; exit 1; }; \
	$(call POWER_COPY,$(2).written,$(2)), \
	$(call POWER_COPY,$(1),$(2)))

.PHONY: power-force
power-force:

# variant, activity kind, simulator folder, top netlist, top parasitics, tile netlist, tile parasitics
define power_variant
$(POWER_BUILD)/$(1)/netlists/thc_top.v: power-force
	@$$(call POWER_NETLIST,$(4),$$@)

$(POWER_BUILD)/$(1)/netlists/thc_tile.v: power-force
	@$$(call POWER_NETLIST,$(6),$$@)

$(POWER_BUILD)/$(1)/netlists/thc_top.spef: power-force
	@$$(call POWER_COPY,$(5),$$@)

$(POWER_BUILD)/$(1)/netlists/thc_tile.spef: power-force
	@$$(call POWER_COPY,$(7),$$@)

$(addprefix $(POWER_BUILD)/$(1)/,$(addsuffix .saif,$(POWER_RUNS))): $(POWER_BUILD)/$(1)/%.saif: $(POWER_BUILD)/$(3)/sim/obj/power_tb
	@checks/power.sh capture $(POWER_BUILD)/$(3)/sim $$* $$@ || { echo "CHECK power FAIL $(1) $$* activity capture"; exit 1; }

$(addprefix $(POWER_BUILD)/$(1)/,$(addsuffix .power,$(POWER_RUNS))): $(POWER_BUILD)/$(1)/%.power: $(POWER_BUILD)/$(1)/%.saif \
		$(POWER_BUILD)/$(1)/netlists/thc_top.v $(POWER_BUILD)/$(1)/netlists/thc_tile.v \
		$(if $(5),$(POWER_BUILD)/$(1)/netlists/thc_top.spef) $(POWER_BUILD)/$(1)/netlists/thc_tile.spef checks/power.tcl
	@POWER_OUT=$(POWER_BUILD)/$(1) POWER_RUN=$$* POWER_ACTIVITY=$$< POWER_ACTIVITY_KIND=$(2) \
		POWER_ORIGIN="$(strip $(4) $(5) $(6) $(7))" \
		POWER_TOP_NETLIST=$(POWER_BUILD)/$(1)/netlists/thc_top.v \
		POWER_TOP_SPEF=$(if $(5),$(POWER_BUILD)/$(1)/netlists/thc_top.spef) \
		POWER_TILE_NETLIST=$(POWER_BUILD)/$(1)/netlists/thc_tile.v \
		POWER_TILE_SPEF=$(POWER_BUILD)/$(1)/netlists/thc_tile.spef \
		$(POWER_STA) > $(POWER_BUILD)/$(1)/$$*.sta.log 2>&1 || true
	@test -f $$@ || { grep '^CHECK power FAIL' $(POWER_BUILD)/$(1)/$$*.sta.log \
		|| echo "CHECK power FAIL $(1) $$*: the analysis stopped, see $(POWER_BUILD)/$(1)/$$*.sta.log"; exit 1; }
	@tail -1 $(POWER_BUILD)/$(1)/$$*.sta.log

$(POWER_BUILD)/$(1)/summary.log: $(addprefix $(POWER_BUILD)/$(1)/,$(addsuffix .power,$(POWER_RUNS)))
	@POWER_OUT=$(POWER_BUILD)/$(1) POWER_RUNS="$(POWER_RUNS)" $(POWER_STA) > $$@.new 2>&1 || true
	@tail -1 $$@.new | grep -q '^CHECK power PASS' || { cat $$@.new; tail -1 $$@.new | grep -q '^CHECK power FAIL' \
		|| echo "CHECK power FAIL $(1): the summary stopped, see $$@.new"; exit 1; }
	@mv $$@.new $$@
endef

# The routed netlists are written from the databases, because the flow's netlists leave out
# cells that the parasitics connect.
$(eval $(call power_variant,final,gate,final,$(POWER_RESULTS)/6_final.odb,$(POWER_RESULTS)/6_final.spef,$(POWER_TILE_RESULTS)/6_final.odb,$(POWER_TILE_RESULTS)/6_final.spef))
$(eval $(call power_variant,synth,gate,synth,$(POWER_RESULTS)/1_2_yosys.v,,$(POWER_TILE_RESULTS)/6_final.odb,$(POWER_TILE_RESULTS)/6_final.spef))
$(eval $(call power_variant,rtl,rtl,rtl,$(POWER_RESULTS)/1_2_yosys.v,,$(POWER_TILE_RESULTS)/6_final.odb,$(POWER_TILE_RESULTS)/6_final.spef))

.PHONY: clean-power
clean-power:
	rm -rf $(POWER_BUILD)
