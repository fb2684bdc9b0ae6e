# Project checks on the final netlists and the RTL
# Each target reads only files that exist already and fails when one is missing.

CHECKS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_LIBERTY = $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
CHECKS_TILE_NETLIST = build/thc_tile/results/6_final.v
CHECKS_TOP_NETLIST = build/thc_top/results/6_final.v
CHECKS_BAD = build/checks/bad

.PHONY: checks check-flat-timing check-clock-gating check-xprop check-scan-shift
checks: check-flat-timing check-clock-gating check-xprop check-scan-shift

check-flat-timing:
	sta -no_splash -exit checks/flat_timing.tcl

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
.PHONY: checks-bad check-flat-timing-bad check-clock-gating-bad check-xprop-bad check-scan-shift-bad
checks-bad: check-flat-timing-bad check-clock-gating-bad check-xprop-bad check-scan-shift-bad

# A tile whose clock branch for the window line registers is driven by a delay cell
check-flat-timing-bad:
	@mkdir -p $(CHECKS_BAD)
	sed 's/^ sg13g2_buf_16 \\clkbuf_4_1_0_u_window.line_clk / sg13g2_dlygate4sd3_1 \\clkbuf_4_1_0_u_window.line_clk /' \
	  $(CHECKS_TILE_NETLIST) > $(CHECKS_BAD)/thc_tile_slow_branch.v
	! cmp -s $(CHECKS_TILE_NETLIST) $(CHECKS_BAD)/thc_tile_slow_branch.v
	! FLAT_DESIGN=thc_tile FLAT_CORNERS=slow FLAT_MODES=func FLAT_BUILD=$(CHECKS_BAD)/flat_timing \
	  FLAT_TILE_NETLIST=$(CHECKS_BAD)/thc_tile_slow_branch.v sta -no_splash -exit checks/flat_timing.tcl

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
