# Read-back checks of the hand-off views
# Every check prints what it finds and ends with one CHECK line. handoff-check reads the views in
# build/handoff, handoff-check-bad reads broken copies in build/handoff/bad and succeeds only if
# every check fails on them.

HANDOFF_CHECK_DIR ?= build/handoff
HANDOFF_TILE_VIEWS ?= build/thc_tile/results
HANDOFF_PORT_TIMING_WORK ?= $(HANDOFF_CHECK_DIR)/port_timing
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
HANDOFF_OPENROAD = openroad -no_splash -no_init -threads 2 -exit
HANDOFF_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist=6 RM_IHPSG13_1P_256x32_c2_bm_bist=4

# Ports without timing arcs in the top's views
# scan_en and test_mode are held by case analysis in func, from which the views are written.
# The slave ties ahb_hreadyout and ahb_hresp, and never reads ahb_haddr[1:0], ahb_htrans[0] or
# ahb_hwdata[31:16]. rst_n is released through a synchronizer, so its hold is cut and only the
# recovery arc is left.
HANDOFF_UNUSED = ahb_haddr[0] ahb_haddr[1] ahb_htrans[0] \
  $(foreach bit,16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31,ahb_hwdata[$(bit)])
HANDOFF_NO_ARCS = scan_en test_mode ahb_hreadyout ahb_hresp $(HANDOFF_UNUSED)
HANDOFF_SETUP_ONLY = rst_n

HANDOFF_SPEF_TOP ?= $(foreach corner,slow fast typ,$(HANDOFF_CHECK_DIR)/thc_top_$(corner).spef)
HANDOFF_SPEF_TILE ?= $(foreach corner,slow fast typ,$(HANDOFF_CHECK_DIR)/thc_tile_$(corner).spef)

.PHONY: handoff-check handoff-check-gds handoff-check-lef handoff-check-liberty \
  handoff-check-parasitics handoff-check-sdc handoff-check-port-timing
handoff-check:
	@status=0; \
	for check in gds lef liberty parasitics sdc port-timing; do \
		$(HANDOFF_MAKE) handoff-check-$$check || status=1; \
	done; \
	exit $$status

handoff-check-gds:
	$(HANDOFF_PYTHON) flow/handoff/check_gds.py $(HANDOFF_CHECK_DIR)/thc_top.gds --top thc_top \
	  --macro thc_tile=4 $(addprefix --macro ,$(HANDOFF_SRAMS))

handoff-check-lef:
	HANDOFF_LEF=$(HANDOFF_CHECK_DIR)/thc_top.lef HANDOFF_CELL=thc_top HANDOFF_UNREAD="$(HANDOFF_UNUSED)" \
	  $(HANDOFF_OPENROAD) flow/handoff/check_lef.tcl

handoff-check-liberty:
	HANDOFF_LIBERTY="$(HANDOFF_CHECK_DIR)/thc_top_slow.lib $(HANDOFF_CHECK_DIR)/thc_top_fast.lib" \
	  HANDOFF_NO_ARCS="$(HANDOFF_NO_ARCS)" HANDOFF_SETUP_ONLY="$(HANDOFF_SETUP_ONLY)" \
	  sta -no_splash -threads 2 -exit flow/handoff/check_liberty.tcl

# One session per SPEF file, so that a file per corner can be added to the lists
handoff-check-parasitics:
	@status=0; \
	HANDOFF_CELL=thc_top HANDOFF_NETLIST=$(HANDOFF_CHECK_DIR)/thc_top.v HANDOFF_TILE_VIEWS=$(HANDOFF_TILE_VIEWS) \
	  flow/handoff/each.sh parasitics-top flow/handoff/check_parasitics.tcl HANDOFF_SPEF $(HANDOFF_SPEF_TOP) || status=1; \
	HANDOFF_CELL=thc_tile HANDOFF_NETLIST=$(HANDOFF_CHECK_DIR)/thc_tile.v \
	  flow/handoff/each.sh parasitics-tile flow/handoff/check_parasitics.tcl HANDOFF_SPEF $(HANDOFF_SPEF_TILE) || status=1; \
	exit $$status

handoff-check-sdc:
	HANDOFF_CELL=thc_top HANDOFF_NETLIST=$(HANDOFF_CHECK_DIR)/thc_top.v HANDOFF_TILE_VIEWS=$(HANDOFF_TILE_VIEWS) \
	  flow/handoff/each.sh sdc flow/handoff/check_sdc.tcl HANDOFF_SDC \
	  $(HANDOFF_CHECK_DIR)/thc_top_func.sdc $(HANDOFF_CHECK_DIR)/thc_top_shift.sdc

# The views are written from func, so only that mode is compared. Each corner times the flat
# netlist and the Liberty view in a wrapper, in a session each.
handoff-check-port-timing:
	@status=0; \
	for corner in slow fast; do \
		$(HANDOFF_PYTHON) flow/handoff/port_timing.py --name port-timing-$$corner --corner $$corner \
		  --liberty $(HANDOFF_CHECK_DIR)/thc_top_$$corner.lib --netlist $(HANDOFF_CHECK_DIR)/thc_top.v \
		  --spef $(HANDOFF_CHECK_DIR)/thc_top_$$corner.spef --sdc $(HANDOFF_CHECK_DIR)/thc_top_func.sdc \
		  --tile-views $(HANDOFF_TILE_VIEWS) --work $(HANDOFF_PORT_TIMING_WORK) || status=1; \
	done; \
	exit $$status

# Broken copies
# The tile emptied in the GDS, one pin taken out of the LEF, hclk no longer a clock in the slow
# Liberty and the arcs of shot_in_valid taken out of the fast one, one net taken out of each SPEF,
# and the func SDC with another hclk period.
HANDOFF_BAD = $(HANDOFF_CHECK_DIR)/bad
HANDOFF_BAD_SOURCE ?= $(HANDOFF_CHECK_DIR)

# check, then the reason that its CHECK line must give
define handoff_expect_fail
	@$(HANDOFF_MAKE) $(1) HANDOFF_CHECK_DIR=$(HANDOFF_BAD) HANDOFF_PORT_TIMING_WORK=$(HANDOFF_BAD)/port_timing \
	  > $(HANDOFF_BAD)/$(1).log 2>&1; \
	status=$$?; grep '^CHECK ' $(HANDOFF_BAD)/$(1).log; \
	if [ $$status -ne 0 ] && grep -q '^CHECK handoff-.* FAIL .*$(2)' $(HANDOFF_BAD)/$(1).log; then \
		echo "$(1): fails on the broken copy as it should"; \
	else \
		echo "$(1): did not fail on the broken copy for its reason, see $(HANDOFF_BAD)/$(1).log"; exit 1; \
	fi
endef

.PHONY: handoff-check-bad handoff-bad-views
handoff-bad-views:
	@mkdir -p $(HANDOFF_BAD)
	cp $(HANDOFF_BAD_SOURCE)/thc_top.v $(HANDOFF_BAD_SOURCE)/thc_tile.v $(HANDOFF_BAD_SOURCE)/thc_top_shift.sdc \
	  $(HANDOFF_BAD)/
	$(HANDOFF_PYTHON) flow/handoff/break_gds.py $(HANDOFF_BAD_SOURCE)/thc_top.gds thc_tile $(HANDOFF_BAD)/thc_top.gds
	awk '/^  PIN shot_in_valid$$/ {skip = 1} !skip {print} /^  END shot_in_valid$$/ {skip = 0}' \
	  $(HANDOFF_BAD_SOURCE)/thc_top.lef > $(HANDOFF_BAD)/thc_top.lef
	! grep -q 'PIN shot_in_valid$$' $(HANDOFF_BAD)/thc_top.lef
	awk '/pin\("hclk"\)/ {found = 1} found && /clock : true;/ {found = 0; next} {print}' \
	  $(HANDOFF_BAD_SOURCE)/thc_top_slow.lib > $(HANDOFF_BAD)/thc_top_slow.lib
	! cmp -s $(HANDOFF_BAD_SOURCE)/thc_top_slow.lib $(HANDOFF_BAD)/thc_top_slow.lib
	awk '/^    pin\("shot_in_valid"\)/ {pin = 1} pin && /^      timing\(\)/ {skip = 1} !skip {print} \
	  skip && /^      }$$/ {skip = 0} pin && /^    }$$/ {pin = 0}' \
	  $(HANDOFF_BAD_SOURCE)/thc_top_fast.lib > $(HANDOFF_BAD)/thc_top_fast.lib
	test $$(grep -c 'timing()' $(HANDOFF_BAD)/thc_top_fast.lib) -lt $$(grep -c 'timing()' $(HANDOFF_BAD_SOURCE)/thc_top_fast.lib)
	for level in thc_top thc_tile; do \
		cp $(HANDOFF_BAD_SOURCE)/$${level}_fast.spef $(HANDOFF_BAD_SOURCE)/$${level}_typ.spef $(HANDOFF_BAD)/ || exit 1; \
		awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
		  $(HANDOFF_BAD_SOURCE)/$${level}_slow.spef > $(HANDOFF_BAD)/$${level}_slow.spef || exit 1; \
		test $$(grep -c '^\*D_NET' $(HANDOFF_BAD)/$${level}_slow.spef) -eq $$(( $$(grep -c '^\*D_NET' $(HANDOFF_BAD_SOURCE)/$${level}_slow.spef) - 1 )) \
		  || exit 1; \
	done
	sed 's/^create_clock -name hclk -period [0-9.]*/create_clock -name hclk -period 25.0000/' \
	  $(HANDOFF_BAD_SOURCE)/thc_top_func.sdc > $(HANDOFF_BAD)/thc_top_func.sdc
	grep -q 'hclk -period 25.0000' $(HANDOFF_BAD)/thc_top_func.sdc

handoff-check-bad: handoff-bad-views
	$(call handoff_expect_fail,handoff-check-gds,thc_tile has no shapes)
	$(call handoff_expect_fail,handoff-check-lef,RTL port bits without a pin: shot_in_valid)
	$(call handoff_expect_fail,handoff-check-liberty,slow: clock pins clk)
	$(call handoff_expect_fail,handoff-check-parasitics,thc_top_slow.spef)
	@grep -q '^CHECK handoff-parasitics-tile FAIL thc_tile_slow.spef' $(HANDOFF_BAD)/handoff-check-parasitics.log
	$(call handoff_expect_fail,handoff-check-sdc,thc_top_func.sdc)
	$(call handoff_expect_fail,handoff-check-port-timing,slacks not matched: shot_in_valid setup)
	@echo "handoff-check-bad: every check fails on its broken copy"
