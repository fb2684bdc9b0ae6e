# Project checks on the final netlists and the RTL
# Each target reads only files that exist already and fails when one is missing.

CHECKS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_LIBERTY = $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
CHECKS_TILE_NETLIST = build/thc_tile/results/6_final.v
CHECKS_TOP_NETLIST = build/thc_top/results/6_final.v
CHECKS_BAD = build/checks/bad

# Flat timing reads the final databases and parasitics of both levels, and TopMetal2 the top GDS.
FLAT_TOP_RESULTS ?= build/thc_top/results
FLAT_TILE_RESULTS ?= build/thc_tile/results
FLAT_ENV = FLOW_HOME=$(FLOW_HOME) FLAT_TOP_RESULTS=$(FLAT_TOP_RESULTS) FLAT_TILE_RESULTS=$(FLAT_TILE_RESULTS)
TOPMETAL2_GDS ?= $(FLAT_TOP_RESULTS)/6_final.gds
TOPMETAL2_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: checks check-flat-timing check-clock-gating check-xprop check-scan-shift
checks: check-flat-timing check-clock-gating check-xprop check-scan-shift check-feed-protocol check-late-start \
  check-reset-pair

check-flat-timing:
	$(FLAT_ENV) sta -no_splash -exit checks/flat_timing.tcl

.PHONY: check-topmetal2
check-topmetal2:
	$(TOPMETAL2_PYTHON) checks/topmetal2.py check $(TOPMETAL2_GDS)

check-clock-gating:
	python3 checks/clock_gating.py --liberty $(CHECKS_LIBERTY) \
	  --netlist $(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST) --top thc_top

check-xprop:
	checks/xprop.sh

check-scan-shift:
	checks/scan_shift.sh

# Bad inputs
# Each target runs a check on a broken copy in build/checks/bad, or without its resets, and
# succeeds only if the check fails.
.PHONY: checks-bad check-flat-timing-bad check-clock-gating-bad check-xprop-bad check-scan-shift-bad \
  check-topmetal2-bad
checks-bad: check-flat-timing-bad check-clock-gating-bad check-xprop-bad check-scan-shift-bad \
  check-topmetal2-bad

# Flat timing, each case failing for its own reason
# A tile whose first clock branch below the root is driven by a delay cell, at the slow corner in
# func, where the tile as built meets its timing. The top with the flow's final netlist, which
# leaves out the antenna diodes that its parasitics name. Parasitics that are not there.
FLAT_BAD = $(CHECKS_BAD)/flat_timing
FLAT_RUN = sta -no_splash -exit checks/flat_timing.tcl

check-flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	FLAT_NETLIST="$(FLAT_TILE_RESULTS)/6_final.odb $(FLAT_BAD)/thc_tile.v" \
	  openroad -no_splash -exit -threads 1 checks/flat_timing.tcl > $(FLAT_BAD)/thc_tile_netlist.log 2>&1
	sed '0,/^ sg13g2_buf_16 \\clkbuf_1_0_0_/s// sg13g2_dlygate4sd3_1 \\clkbuf_1_0_0_/' \
	  $(FLAT_BAD)/thc_tile.v > $(FLAT_BAD)/thc_tile_slow_branch.v
	! cmp -s $(FLAT_BAD)/thc_tile.v $(FLAT_BAD)/thc_tile_slow_branch.v
	$(FLAT_ENV) FLAT_DESIGN=thc_tile FLAT_CORNERS=slow FLAT_MODES=func FLAT_BUILD=$(FLAT_BAD)/slow_branch \
	  FLAT_TILE_NETLIST=$(FLAT_BAD)/thc_tile_slow_branch.v $(FLAT_RUN) > $(FLAT_BAD)/slow_branch.log 2>&1; \
	  status=$$?; tail -4 $(FLAT_BAD)/slow_branch.log; \
	  test $$status -ne 0 && grep -q '^CHECK flat_timing FAIL .*missed: .*skew over' $(FLAT_BAD)/slow_branch.log
	$(FLAT_ENV) FLAT_CORNERS=slow FLAT_MODES=func FLAT_BUILD=$(FLAT_BAD)/no_diodes \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_RESULTS)/6_final.v $(FLAT_RUN) > $(FLAT_BAD)/no_diodes.log 2>&1; \
	  status=$$?; tail -4 $(FLAT_BAD)/no_diodes.log; \
	  test $$status -ne 0 && grep -q '^flat_timing: slow func: parasitics of thc_top: [0-9]* warnings' $(FLAT_BAD)/no_diodes.log
	$(FLAT_ENV) FLAT_BUILD=$(FLAT_BAD)/no_parasitics FLAT_TILE_SPEF=$(FLAT_BAD)/missing.spef \
	  $(FLAT_RUN) > $(FLAT_BAD)/no_parasitics.log 2>&1; \
	  status=$$?; tail -2 $(FLAT_BAD)/no_parasitics.log; \
	  test $$status -ne 0 && grep -q '^CHECK flat_timing FAIL missing input $(FLAT_BAD)/missing.spef' $(FLAT_BAD)/no_parasitics.log

# A tile whose clock gates are plain AND gates
check-clock-gating-bad:
	@mkdir -p $(CHECKS_BAD)
	perl -0pe 's/sg13g2_slgcp_1 (\S+)\s+\(\.GATE\((.*?)\),\n\s*\.SCE\(.*?\),\n\s*\.CLK\((.*?)\),\n\s*\.GCLK\((.*?)\)\);/sg13g2_and2_1 $$1 (.A($$2), .B($$3), .X($$4));/g' \
	  $(CHECKS_TILE_NETLIST) > $(CHECKS_BAD)/thc_tile_and_gates.v
	! grep -q sg13g2_slgcp_1 $(CHECKS_BAD)/thc_tile_and_gates.v
	! python3 checks/clock_gating.py --liberty $(CHECKS_LIBERTY) \
	  --netlist $(CHECKS_BAD)/thc_tile_and_gates.v --top thc_tile

# Both resets held inactive from the start
check-xprop-bad:
	! XPROP_BUILD=$(CHECKS_BAD)/xprop checks/xprop.sh +no_reset

# A tile with the scan input of its first scan flop in the netlist tied low
check-scan-shift-bad:
	@mkdir -p $(CHECKS_BAD)
	sed "0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/" $(CHECKS_TILE_NETLIST) > $(CHECKS_BAD)/thc_tile_cut.v
	! cmp -s $(CHECKS_TILE_NETLIST) $(CHECKS_BAD)/thc_tile_cut.v
	! SCAN_LEVELS=tile SCAN_TILE_NETLIST=$(CHECKS_BAD)/thc_tile_cut.v SCAN_BUILD=$(CHECKS_BAD)/scan \
	  checks/scan_shift.sh

# The top GDS with TopMetal2 lines added, one pair of them closer than TM2.bR allows
check-topmetal2-bad:
	@mkdir -p $(CHECKS_BAD)
	$(TOPMETAL2_PYTHON) checks/topmetal2.py plant $(TOPMETAL2_GDS) $(CHECKS_BAD)/thc_top_topmetal2.gds
	$(TOPMETAL2_PYTHON) checks/topmetal2.py check $(CHECKS_BAD)/thc_top_topmetal2.gds > $(CHECKS_BAD)/topmetal2.log; \
	  status=$$?; cat $(CHECKS_BAD)/topmetal2.log; \
	  test $$status -ne 0 && grep -q '^topmetal2: TM2.bR: 1 pairs .*closest 4.000 um' $(CHECKS_BAD)/topmetal2.log

# Antennas across the tile edges
# The kit's deck in its strict form on the merged top GDS. It takes half an hour or more.
ANTENNA_OUT = build/checks/antenna_strict
.PHONY: check-antenna-strict check-antenna-strict-bad
check-antenna-strict:
	checks/antenna_strict.sh $(TOPMETAL2_GDS) thc_top $(ANTENNA_OUT)

# A lone gate on a long Metal1 line
check-antenna-strict-bad:
	@mkdir -p $(CHECKS_BAD)/antenna_strict
	$(TOPMETAL2_PYTHON) checks/antenna_bad.py $(CHECKS_BAD)/antenna_strict/antenna_bad.gds
	! checks/antenna_strict.sh $(CHECKS_BAD)/antenna_strict/antenna_bad.gds antenna_bad $(CHECKS_BAD)/antenna_strict

checks-bad: check-antenna-strict-bad

# Tile feed protocol, which the tile proofs assume, in every testbench run
# The bad input leaves the state feeders' first flags unconnected, so that every sweep starts
# without one.
.PHONY: check-feed-protocol check-feed-protocol-bad
check-feed-protocol:
	checks/feed_protocol.sh

checks-bad: check-feed-protocol-bad
check-feed-protocol-bad:
	@mkdir -p $(CHECKS_BAD)/feed_protocol
	sed 's/\.feed_in_first(feed_in_first\[t\]),/.feed_in_first(),/' rtl/thc_top.sv \
	  > $(CHECKS_BAD)/feed_protocol/thc_top.sv
	! cmp -s rtl/thc_top.sv $(CHECKS_BAD)/feed_protocol/thc_top.sv
	FEED_BUILD=$(CHECKS_BAD)/feed_protocol/build checks/feed_protocol.sh \
	  $(CHECKS_BAD)/feed_protocol/thc_top.sv > $(CHECKS_BAD)/feed_protocol/check.log 2>&1; \
	  status=$$?; cat $(CHECKS_BAD)/feed_protocol/check.log; \
	  [ $$status -ne 0 ] && grep -q 'breaks the protocol' $(CHECKS_BAD)/feed_protocol/check.log

# Traffic after skipped step starts
# The testbench's run late_start alone, all its cases, with the feed protocol monitor bound in
# (design review, case 24)
.PHONY: check-late-start
check-late-start:
	FEED_BUILD=build/checks/late_start FEED_CHECK=late_start FEED_TESTS=+test=late_start \
	  checks/feed_protocol.sh

# rst_n twice around a COMMIT
# The testbench's run reset_pair alone, at both parities of the request toggle, with the feed
# protocol monitor bound in
.PHONY: check-reset-pair
check-reset-pair:
	FEED_BUILD=build/checks/reset_pair FEED_CHECK=reset_pair FEED_TESTS=+test=reset_pair \
	  checks/feed_protocol.sh
