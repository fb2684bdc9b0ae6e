# Saloum-THC build

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff

.PHONY: all
all: tile-final

# Tile flow
# A stage runs again when the hash of its inputs differs from its stamp. The hash covers the
# stage's own scripts and the stamp of the stage before, so a change reaches every later stage,
# while touching a file without changing it reruns nothing.
TILE_BUILD := build/thc_tile
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_RESULTS := $(TILE_BUILD)/results
TILE_CONFIG := flow/tile/config.mk

# ORFS's goals are steps to run in the order given, so its make runs one job whatever the
# caller's -j.
TILE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) \
	WORK_HOME=$(TILE_BUILD) \
	RESULTS_DIR=$(TILE_RESULTS) \
	LOG_DIR=$(TILE_BUILD)/logs \
	REPORTS_DIR=$(TILE_BUILD)/reports \
	OBJECTS_DIR=$(TILE_BUILD)/objects

# stage, ORFS goals, result that must exist, inputs
define tile_stage
	@mkdir -p $(TILE_STAMPS)
	@hash=$$(sha256sum $(4) | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(TILE_STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "tile $(1): inputs unchanged"; \
	else \
		rm -f $(TILE_STAMPS)/$(1) && \
		$(TILE_ORFS) $(2) && \
		echo $$hash > $(TILE_STAMPS)/$(1); \
	fi
endef

TILE_RTL = rtl/thc_pkg.sv rtl/thc_clock_gate.sv $(sort $(wildcard rtl/thc_tile*.sv))
TILE_SDC = constraints/thc_tile_func.sdc constraints/thc_tile_shift.sdc

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-abstract

TILE_SYNTH_INPUTS = $(TILE_RTL) $(TILE_CONFIG) flow/tile/thc_tile.sdc $(TILE_SDC)
TILE_FLOORPLAN_INPUTS = $(TILE_STAMPS)/synth $(addprefix flow/tile/,tracks.tcl fastroute.tcl pins.tcl scan_replace.tcl pdn.tcl)

tile-synth:
	$(call tile_stage,synth,do-yosys-canonicalize do-yosys do-1_synth,$(TILE_RESULTS)/1_synth.odb,$(TILE_SYNTH_INPUTS))

tile-floorplan: tile-synth
	$(call tile_stage,floorplan,do-floorplan,$(TILE_RESULTS)/2_floorplan.odb,$(TILE_FLOORPLAN_INPUTS))

tile-place: tile-floorplan
	$(call tile_stage,place,do-place,$(TILE_RESULTS)/3_place.odb,$(TILE_STAMPS)/floorplan flow/tile/scan_stitch.tcl flow/tile/place_repair.tcl)

tile-cts: tile-place
	$(call tile_stage,cts,do-cts,$(TILE_RESULTS)/4_cts.odb,$(TILE_STAMPS)/place flow/tile/post_cts.tcl)

tile-route: tile-cts
	$(call tile_stage,route,do-route,$(TILE_RESULTS)/5_route.odb,$(TILE_STAMPS)/cts)

tile-final: tile-route
	$(call tile_stage,final,do-finish do-gds,$(TILE_RESULTS)/6_final.gds,$(TILE_STAMPS)/route)

# Views for the top, one session per corner
# With several corners loaded, every view would get the slow corner's clock-to-output.
TILE_VIEW_CORNERS = fast slow typ

tile-abstract: tile-final
	@mkdir -p $(TILE_STAMPS)
	@hash=$$(sha256sum $(TILE_STAMPS)/final flow/tile/abstract.tcl flow/antenna_lef.tcl constraints/thc_tile_func.sdc | sha256sum | cut -d' ' -f1); \
	if [ -f $(TILE_RESULTS)/thc_tile.lef ] && [ "$$hash" = "$$(cat $(TILE_STAMPS)/abstract 2>/dev/null)" ]; then \
		echo "tile abstract: inputs unchanged"; \
	else \
		rm -f $(TILE_STAMPS)/abstract && \
		for corner in $(TILE_VIEW_CORNERS); do \
			TILE_CORNER=$$corner TILE_RESULTS=$(TILE_RESULTS) FLOW_HOME=$(FLOW_HOME) \
			openroad -no_splash -threads 4 -exit flow/tile/abstract.tcl \
				> $(TILE_BUILD)/logs/abstract_$$corner.log 2>&1 || exit 1; \
		done && \
		echo $$hash > $(TILE_STAMPS)/abstract; \
	fi

# Global placement for CI
# CI takes the tile through the flow's global placement, where the scan chains are stitched, and
# only legalizes that. Without legal sites the placement check could not tell an illegal placement.
.PHONY: tile-global-place tile-legal-place
tile-global-place: tile-floorplan
	$(call tile_stage,global_place,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(TILE_RESULTS)/3_3_place_gp.odb,$(TILE_STAMPS)/floorplan flow/tile/scan_stitch.tcl)

tile-legal-place: tile-global-place
	$(call tile_stage,legal_place,run RUN_SCRIPT=flow/tile/legalize.tcl RUN_LOG_NAME_STEM=3_3_place_legal,$(TILE_RESULTS)/3_3_place_legal.odb,$(TILE_STAMPS)/global_place flow/tile/legalize.tcl)

# Placement check for CI
# Each mode's constraints are read on the placed database, the legal global placement in CI. An
# unconstrained endpoint, a constraint that matches nothing, an illegal placement, an
# unconnected supply, or a log that lacks the check's last line fails it.
TILE_CHECK_LOG := $(TILE_BUILD)/logs/ci_place
TILE_CHECK_SDC ?= $(TILE_SDC)
TILE_CHECK_ODB ?= $(TILE_RESULTS)/3_place.odb
CI_THREADS ?= 4

.PHONY: ci-tile-place tile-check-place
ci-tile-place: tile-legal-place
	@$(MAKE) --no-print-directory TILE_CHECK_ODB=$(TILE_RESULTS)/3_3_place_legal.odb tile-check-place

tile-check-place:
	@mkdir -p $(TILE_CHECK_LOG)
	@status=0; \
	for sdc in $(TILE_CHECK_SDC); do \
		log=$(TILE_CHECK_LOG)/$$(basename $$sdc .sdc).log; \
		TILE_ODB=$(TILE_CHECK_ODB) TILE_CHECK_SDC=$$sdc FLOW_HOME=$(FLOW_HOME) \
			openroad -no_splash -threads $(CI_THREADS) -exit flow/tile/check_place.tcl > $$log 2>&1; \
		flow/tile/check_place.sh $$log || status=1; \
	done; \
	exit $$status

# Early sign-off on the placed tile
.PHONY: tile-early
tile-early: tile-place
	$(SIGNOFF) run signoff/thc_tile.toml --early $(TILE_RESULTS)/3_place.odb --out build/signoff-early/thc_tile -j 4

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE_BUILD)

# Top level
-include flow/top/top.mk

# Floorplan and scan targets on the placed databases
FLOORPLAN_CHECK = openroad -no_init -no_splash -threads 2 -exit flow/check_floorplan.tcl

.PHONY: tile-check-floorplan tile-check-floorplan-legal top-check-floorplan top-check-floorplan-pins
tile-check-floorplan: tile-place
	CHECK_ODB=$(TILE_RESULTS)/3_place.odb CHECK_CONFIG=$(TILE_CONFIG) $(FLOORPLAN_CHECK)

tile-check-floorplan-legal: tile-legal-place
	CHECK_ODB=$(TILE_RESULTS)/3_3_place_legal.odb CHECK_CONFIG=$(TILE_CONFIG) $(FLOORPLAN_CHECK)

top-check-floorplan: top-place
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=$(TOP_CONFIG) $(FLOORPLAN_CHECK)

# The same check on the top's floorplan with its pins, before any standard cell is placed or
# chain stitched
top-check-floorplan-pins: top-floorplan-pins
	CHECK_ODB=$(TOP_RESULTS)/2_floorplan_pins.odb CHECK_CONFIG=$(TOP_CONFIG) CHECK_STAGE=floorplan \
		BEFORE_SCAN_STITCH=1 $(FLOORPLAN_CHECK)

# Landing checks
# The lock, bench and coverage of both levels and the top's mutants run beside the flow. The flow
# takes the tile through a legal global placement and the top through its floorplan with macros
# and pins, checks both, and holds the constraints of both levels to the limits by the early
# sign-off.
CI_OUT := build/ci
CI_JOBS ?= 6

.PHONY: ci ci-signoff ci-signoff-top ci-signoff-tile ci-flow ci-early ci-tile-early ci-top-early ci-proofs ci-model
ci:
	$(MAKE) --no-print-directory -j4 ci-signoff-top ci-signoff-tile ci-flow ci-proofs ci-model

# The operating point's saturation bound and sensitivity, and its bad input
ci-model:
	$(MAKE) --no-print-directory operating-point
	$(MAKE) --no-print-directory operating-point-bad

# The mutant proofs with their bad inputs, the feed protocol that they assume, traffic after
# skipped step starts, and rst_n twice around a COMMIT
ci-proofs:
	$(MAKE) --no-print-directory proofs proofs-bad check-feed-protocol check-late-start check-reset-pair

ci-signoff: ci-signoff-top ci-signoff-tile

ci-signoff-top:
	$(SIGNOFF) run signoff/thc_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/thc_top -j $(CI_JOBS)

ci-signoff-tile:
	$(SIGNOFF) run signoff/thc_tile.toml --only lock,design,bench,coverage --out $(CI_OUT)/thc_tile -j $(CI_THREADS)

# The tile's steps and the top's run side by side, each level in its own build folder.
ci-flow:
	$(MAKE) --no-print-directory -j2 ci-tile-place tile-check-floorplan-legal ci-early

ci-early: ci-tile-early ci-top-early

ci-tile-early: tile-legal-place
	$(SIGNOFF) run signoff/thc_tile.toml --early $(TILE_RESULTS)/3_3_place_legal.odb --out $(CI_OUT)/early_thc_tile -j $(CI_THREADS)

ci-top-early: ci-top-floorplan
	$(SIGNOFF) run signoff/thc_top.toml -D tile_views=$(CI_TILE_VIEWS) --early $(CI_TOP_BUILD)/results/2_floorplan_pins.odb --out $(CI_OUT)/early_thc_top -j $(CI_THREADS)

# Top floorplan for CI
# The tile's outline and pins are final at its floorplan, so CI writes the tile's views from that
# database rather than wait for the routed tile. Its Liberty views have no parasitics and serve only
# the top's synthesis and floorplan. The top is built in a folder of its own, and its make is given
# the finished views, so it never starts a flow in the tile's folder.
CI_TOP_BUILD := $(CURDIR)/build/ci_top
CI_TILE_VIEWS := $(CI_TOP_BUILD)/tile_views

.PHONY: ci-tile-views ci-top-floorplan
ci-tile-views: tile-floorplan
	@mkdir -p $(CI_TILE_VIEWS)
	@for corner in $(TILE_VIEW_CORNERS); do \
		TILE_CORNER=$$corner TILE_RESULTS=$(TILE_RESULTS) TILE_VIEW_ODB=$(TILE_RESULTS)/2_floorplan.odb \
		TILE_VIEW_DIR=$(CI_TILE_VIEWS) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_splash -threads $(CI_THREADS) -exit flow/tile/abstract.tcl \
			> $(CI_TILE_VIEWS)/abstract_$$corner.log 2>&1 || { echo "tile views: see $(CI_TILE_VIEWS)/abstract_$$corner.log"; exit 1; }; \
	done

ci-top-floorplan: ci-tile-views
	$(MAKE) --no-print-directory TOP_BUILD=$(CI_TOP_BUILD) TILE_VIEWS=$(CI_TILE_VIEWS) top-check-floorplan-pins

# Correlation of the flow's parasitics with sign-off's
# Endpoint slacks of the routed top with the flow's nominal parasitics and with sign-off's
# capacitance scale, for each corner and mode, four sessions at a time.
CORR_OUT := build/correlation
CORR_CASES = slow:1 slow:1.12 fast:1 fast:0.88

.PHONY: correlation
correlation: top-final
	@mkdir -p $(CORR_OUT)
	@for mode in func shift; do \
		for case in $(CORR_CASES); do \
			CORR_CORNER=$${case%:*} CORR_SCALE=$${case#*:} CORR_MODE=$$mode CORR_DESIGN=thc_top CORR_OUT=$(CORR_OUT) \
			CORR_ODB=$(TOP_RESULTS)/6_final.odb CORR_SPEF=$(TOP_RESULTS)/6_final.spef \
			CORR_TILE_LIB='$(TILE_RESULTS)/thc_tile_{corner}.lib' FLOW_HOME=$(FLOW_HOME) \
			openroad -no_splash -threads 1 -exit flow/correlation.tcl > $(CORR_OUT)/$${mode}_$${case}.log 2>&1 & \
		done; \
		wait; \
	done
	python3 flow/correlation.py $(CORR_OUT) thc_top | tee $(CORR_OUT)/summary.txt

# Own checks
-include checks/checks.mk
-include checks/power.mk
-include formal/formal.mk

# Operating point of the specification (section "Operating point")
# The saturation bound of its shift, and the share of nodes that change per sweep in the settled
# partial window at the point and with each uncertain coefficient halved and doubled, from the
# reference model in RTL runs of the testbench. Once the power check has judged the final
# netlists, its summary (kept also when the check fails) adds the partial ratio estimated for
# each variant, for a band skip and for a column skip.
OPERATING_POINT_SUMMARY = $(firstword $(wildcard $(POWER_BUILD)/final/summary.log $(POWER_BUILD)/final/summary.log.new))

.PHONY: operating-point
operating-point: $(POWER_BUILD)/rtl/sim/obj/power_tb
	model/operating_point.sh $< build/operating_point $(OPERATING_POINT_SUMMARY)

# Bad input: with no coupling to the substrate layer the resist layer keeps all its heat, shift 18
# saturates, and the check must fail.
.PHONY: operating-point-bad
operating-point-bad: $(POWER_BUILD)/rtl/sim/obj/power_tb
	@if OPERATING_POINT_EXTRA=+set_c=0 model/operating_point.sh $< build/operating_point_bad > build/operating_point_bad.log 2>&1; then \
		echo "CHECK operating-point-bad FAIL: the check passed with c = 0, see build/operating_point_bad.log"; exit 1; \
	elif grep -q 'shift 18 is not the smallest shift without saturation' build/operating_point_bad.log; then \
		tail -1 build/operating_point_bad.log; echo "CHECK operating-point-bad PASS: the check fails on its bad input"; \
	else \
		echo "CHECK operating-point-bad FAIL: the check failed for another reason, see build/operating_point_bad.log"; exit 1; \
	fi
checks-bad: operating-point-bad

# Hand-off views
# GDS and abstract of the routed top, netlists and parasitics of the top and the tile, a Liberty
# view of the top for each of the slow and fast corners (one session each), the constraints of
# both modes with the port budgets as numbers, and the power figures.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS = slow fast
HANDOFF_ENV = TOP_RESULTS=$(TOP_RESULTS) TILE_VIEWS=$(TILE_VIEWS) HANDOFF_DIR=$(HANDOFF_DIR) FLOW_HOME=$(FLOW_HOME)

.PHONY: handoff
handoff: top-final tile-abstract
	@mkdir -p $(HANDOFF_DIR)
	for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_ENV) TOP_CORNER=$$corner openroad -no_splash -threads 4 -exit flow/top/abstract.tcl \
			> $(HANDOFF_DIR)/abstract_$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift; do \
		$(HANDOFF_ENV) TOP_MODE=$$mode openroad -no_splash -threads 4 -exit flow/top/write_sdc.tcl \
			> $(HANDOFF_DIR)/sdc_$$mode.log 2>&1 || exit 1; \
	done
	NETLIST_ODB=$(TOP_RESULTS)/6_final.odb NETLIST_OUT=$(HANDOFF_DIR)/thc_top.v \
		openroad -no_splash -threads 2 -exit flow/write_netlist.tcl > $(HANDOFF_DIR)/netlist_top.log 2>&1
	NETLIST_ODB=$(TILE_RESULTS)/6_final.odb NETLIST_OUT=$(HANDOFF_DIR)/thc_tile.v \
		openroad -no_splash -threads 2 -exit flow/write_netlist.tcl > $(HANDOFF_DIR)/netlist_tile.log 2>&1
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/thc_top.gds
	for corner in slow fast typ; do \
		cp $(TOP_RESULTS)/6_final_$$corner.spef $(HANDOFF_DIR)/thc_top_$$corner.spef && \
		cp $(TILE_RESULTS)/6_final_$$corner.spef $(HANDOFF_DIR)/thc_tile_$$corner.spef || exit 1; \
	done
	-$(MAKE) --no-print-directory check-power > $(HANDOFF_DIR)/power.txt 2>&1
	grep -q '^partial / workload: ' $(HANDOFF_DIR)/power.txt
	grep -q '^hd_partial / hd_workload: ' $(HANDOFF_DIR)/power.txt
	@ls -l $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-check

-include flow/handoff/handoff.mk

# The read-back checks join the bad-input runs of the own checks
checks-bad: handoff-check-bad

# Full sign-off
# Both levels are rebuilt to GDS, the command runs in full on each, the project's own checks run
# on the final layouts, and the hand-off views are written and read back. Each part writes its
# outcome to build/signoff/status and never stops the make, so that with -j the parts run side by
# side and all of them run even when one fails. The target then fails unless both levels give
# SIGNOFF PASS and every own check passes. The tile and its views are built first, alone, so that
# no two makes ever run in the tile's folder. The power check's simulations are the longest part
# after the top's flow, so they start first once the top's final database exists, each in a job
# of its own (SIGNOFF_POWER_JOBS) beside the sign-off runs. The end lists the SHA-256 of the
# final databases, layouts and hand-off views in build/signoff/sha256.txt, and for each GDS also
# one with its header dates zeroed, since a GDS stores its write time.
SIGNOFF_OUT := build/signoff
SIGNOFF_STATUS := $(SIGNOFF_OUT)/status
OWN_CHECKS = check-flat-timing check-clock-gating check-xprop check-scan-shift check-topmetal2 \
  check-antenna-strict check-power top-check-floorplan tile-check-floorplan handoff proofs \
  check-feed-protocol operating-point check-late-start check-reset-pair
SIGNOFF_VERDICT = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])'

.PHONY: signoff signoff-thc_tile signoff-thc_top $(addprefix own-,$(OWN_CHECKS))
signoff-thc_tile: tile-final
	@mkdir -p $(SIGNOFF_STATUS)
	-$(SIGNOFF) run signoff/thc_tile.toml --out $(SIGNOFF_OUT)/thc_tile -j 4 > $(SIGNOFF_STATUS)/thc_tile.log 2>&1
	@$(SIGNOFF_VERDICT) $(SIGNOFF_OUT)/thc_tile/report.json > $(SIGNOFF_STATUS)/thc_tile.verdict 2>/dev/null \
		|| echo missing > $(SIGNOFF_STATUS)/thc_tile.verdict

# The top's levels check reads the tile's report.
signoff-thc_top: top-final signoff-thc_tile
	@mkdir -p $(SIGNOFF_STATUS)
	-$(SIGNOFF) run signoff/thc_top.toml --out $(SIGNOFF_OUT)/thc_top -j 8 > $(SIGNOFF_STATUS)/thc_top.log 2>&1
	@$(SIGNOFF_VERDICT) $(SIGNOFF_OUT)/thc_top/report.json > $(SIGNOFF_STATUS)/thc_top.verdict 2>/dev/null \
		|| echo missing > $(SIGNOFF_STATUS)/thc_top.verdict

# The hand-off reads the power figures, and waits for the top's sign-off to share the machine.
# The operating point's estimates read the power check's summary.
own-handoff: own-check-power signoff-thc_top
own-operating-point: own-check-power

SIGNOFF_JOBS ?= 3
SIGNOFF_POWER_JOBS ?= 6

$(addprefix own-,$(filter-out check-power,$(OWN_CHECKS))): own-%: top-final tile-abstract
	@mkdir -p $(SIGNOFF_STATUS)
	@if $(MAKE) --no-print-directory $* > $(SIGNOFF_STATUS)/$*.log 2>&1; then echo PASS; else echo FAIL; fi \
		> $(SIGNOFF_STATUS)/$*.status

# The power check runs its simulations side by side in a make of its own, outside the job slots
# of the sign-off parts.
own-check-power: top-final tile-abstract
	@mkdir -p $(SIGNOFF_STATUS)
	@if $(MAKE) --no-print-directory -j$(SIGNOFF_POWER_JOBS) check-power > $(SIGNOFF_STATUS)/check-power.log 2>&1; \
		then echo PASS; else echo FAIL; fi > $(SIGNOFF_STATUS)/check-power.status

# Prerequisites start in the order given, so the power check goes first once the top is final.
.PHONY: signoff-parts
signoff-parts: signoff-thc_tile own-check-power signoff-thc_top $(addprefix own-,$(filter-out check-power,$(OWN_CHECKS)))

SIGNOFF_HASHED = $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds

signoff:
	$(MAKE) --no-print-directory tile-abstract
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) signoff-parts
	@status=0; \
	for level in thc_tile thc_top; do \
		verdict=$$(cat $(SIGNOFF_STATUS)/$$level.verdict); \
		echo "$$level: SIGNOFF $$verdict"; \
		test "$$verdict" = PASS || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
		result=$$(cat $(SIGNOFF_STATUS)/$$check.status); \
		echo "own check $$check: $$result, see $(SIGNOFF_STATUS)/$$check.log"; \
		test "$$result" = PASS || status=1; \
	done; \
	if sha256sum $(SIGNOFF_HASHED) $$(find $(HANDOFF_DIR) -maxdepth 1 -type f \( -name '*.gds' -o -name '*.lef' \
		-o -name '*.lib' -o -name '*.v' -o -name '*.spef' -o -name '*.sdc' \) | sort) > $(SIGNOFF_OUT)/sha256.txt \
		&& python3 flow/gds_digest.py $(filter %.gds,$(SIGNOFF_HASHED)) $(HANDOFF_DIR)/thc_top.gds >> $(SIGNOFF_OUT)/sha256.txt; then \
		echo "SHA-256 of the final databases, layouts and hand-off views: $(SIGNOFF_OUT)/sha256.txt"; \
		cat $(SIGNOFF_OUT)/sha256.txt; \
	else \
		echo "SHA-256: a final database, layout or hand-off view is missing"; status=1; \
	fi; \
	exit $$status
