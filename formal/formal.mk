# Property proofs
# Each proof prints PROOF NAME PASS and fails otherwise. The bad inputs run the same harness on
# a tile with a broken control or zero flag, put the halo shadow on the upper tile, where the
# fault shows, let sweeps follow each other too closely, or check a claim that a reset breaks,
# and succeed only if the proof fails with a counterexample.

PROOF_TILE_RTL = rtl/thc_pkg.sv rtl/thc_tile_control.sv rtl/thc_tile_displacement.sv \
  rtl/thc_tile_output.sv rtl/thc_tile_update.sv rtl/thc_tile_window.sv rtl/thc_tile.sv
PROOF_PAIR = formal/thc_feed_protocol.sv formal/thc_tile_pair_props.sv
PROOF_GATES = formal/thc_feed_protocol.sv formal/thc_tile_gate_props.sv
PROOF_BAD = build/formal/bad

.PHONY: proofs proof-halo proof-count proof-window proof-row proof-dn-first proof-zero-window \
  proof-flag-gate proof-line-gate
proofs: proof-halo proof-count proof-window proof-row proof-dn-first proof-zero-window \
  proof-flag-gate proof-line-gate

proof-halo:
	formal/prove.sh halo thc_tile_pair_props PROVE_HALO $(PROOF_TILE_RTL) $(PROOF_PAIR)

proof-count:
	formal/prove.sh count thc_tile_pair_props PROVE_COUNT $(PROOF_TILE_RTL) $(PROOF_PAIR)

proof-window:
	formal/prove.sh window thc_tile_props "" $(PROOF_TILE_RTL) formal/thc_tile_props.sv

proof-row:
	formal/prove.sh row thc_tile_pair_props PROVE_ROW $(PROOF_TILE_RTL) $(PROOF_PAIR)

proof-dn-first:
	formal/prove.sh dn_first thc_tile_pair_props PROVE_DN_FIRST $(PROOF_TILE_RTL) $(PROOF_PAIR)

proof-zero-window:
	formal/prove.sh zero_window thc_tile_gate_props PROVE_ZERO_WINDOW $(PROOF_TILE_RTL) $(PROOF_GATES)

proof-flag-gate:
	formal/prove.sh flag_gate thc_tile_gate_props PROVE_FLAG_GATE $(PROOF_TILE_RTL) $(PROOF_GATES)

proof-line-gate:
	formal/prove.sh line_gate thc_tile_gate_props PROVE_LINE_GATE $(PROOF_TILE_RTL) $(PROOF_GATES)

# The feed protocol at the top, which the tile proofs assume
# PDR was still undecided after 45 minutes. With the sweep flags tied to the sweep counter and
# the step register's range as invariants, k-induction on z3 proves it at depth 2.
.PHONY: proof-top-protocol
proofs: proof-top-protocol
proof-top-protocol:
	PROOF_ENGINE="smtbmc z3" PROOF_DEPTH=2 formal/prove.sh top_protocol thc_top_props "" \
	  $(filter-out rtl/thc_clock_gate.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
	  formal/thc_feed_protocol.sv formal/thc_top_props.sv

# The end of a sweep with state feeder 0 and the displacement feeder
# PDR has not decided it within 15 minutes, but its invariants are inductive, so it runs as
# k-induction on z3 at depth 2.
PROOF_SWEEP = rtl/thc_pkg.sv rtl/thc_sweep_seq.sv rtl/thc_state_feeder.sv rtl/thc_tile_control.sv \
  rtl/thc_disp_feeder.sv formal/thc_feed_protocol.sv formal/thc_sweep_props.sv

.PHONY: proof-sweep-end
proofs: proof-sweep-end
proof-sweep-end:
	PROOF_ENGINE="smtbmc z3" PROOF_DEPTH=2 formal/prove.sh sweep_end thc_sweep_props "" $(PROOF_SWEEP)

# Bad inputs
.PHONY: proofs-bad proof-halo-bad proof-count-bad proof-window-bad proof-row-bad proof-dn-first-bad \
  proof-zero-window-bad proof-flag-gate-bad proof-line-gate-bad
proofs-bad: proof-halo-bad proof-count-bad proof-window-bad proof-row-bad proof-dn-first-bad \
  proof-zero-window-bad proof-flag-gate-bad proof-line-gate-bad
checks-bad: proofs-bad

proof-halo-bad:
	PROOF_EXPECT=fail formal/prove.sh halo_bad thc_tile_pair_props "PROVE_HALO SHADOW_UPPER" \
	  $(PROOF_TILE_RTL) $(PROOF_PAIR)

# A line that loses the first flag, so that the count never restarts
proof-count-bad:
	@mkdir -p $(PROOF_BAD)
	sed 's/line_first <= {line_first\[WINDOW-2:1\], input_start};/line_first <= {line_first[WINDOW-2:1], 1'"'"'b0};/' \
	  rtl/thc_tile_control.sv > $(PROOF_BAD)/thc_tile_control.sv
	! cmp -s rtl/thc_tile_control.sv $(PROOF_BAD)/thc_tile_control.sv
	PROOF_EXPECT=fail formal/prove.sh count_bad thc_tile_pair_props PROVE_COUNT \
	  $(subst rtl/thc_tile_control.sv,$(PROOF_BAD)/thc_tile_control.sv,$(PROOF_TILE_RTL)) $(PROOF_PAIR)

# A window strobe that ignores the live flag, so that a zero window's stale operands are read
proof-window-bad:
	@mkdir -p $(PROOF_BAD)/window
	sed 's/assign window_load = centre_valid & centre_live;/assign window_load = centre_valid;/' \
	  rtl/thc_tile_control.sv > $(PROOF_BAD)/window/thc_tile_control.sv
	! cmp -s rtl/thc_tile_control.sv $(PROOF_BAD)/window/thc_tile_control.sv
	PROOF_EXPECT=fail formal/prove.sh window_bad thc_tile_props "" \
	  $(subst rtl/thc_tile_control.sv,$(PROOF_BAD)/window/thc_tile_control.sv,$(PROOF_TILE_RTL)) \
	  formal/thc_tile_props.sv

# A pin register that never takes the first flag
proof-row-bad:
	@mkdir -p $(PROOF_BAD)/row
	sed 's/input_first <= feed_in_first;/input_first <= 1'"'"'b0;/' \
	  rtl/thc_tile_control.sv > $(PROOF_BAD)/row/thc_tile_control.sv
	! cmp -s rtl/thc_tile_control.sv $(PROOF_BAD)/row/thc_tile_control.sv
	PROOF_EXPECT=fail formal/prove.sh row_bad thc_tile_pair_props PROVE_ROW \
	  $(subst rtl/thc_tile_control.sv,$(PROOF_BAD)/row/thc_tile_control.sv,$(PROOF_TILE_RTL)) $(PROOF_PAIR)

# Sweeps one idle cycle apart, which the protocol does not allow
proof-dn-first-bad:
	PROOF_EXPECT=fail formal/prove.sh dn_first_bad thc_tile_pair_props "PROVE_DN_FIRST FEED_QUIET=1" \
	  $(PROOF_TILE_RTL) $(PROOF_PAIR)

# A window flag that ignores the east neighbour, so that a window with a nonzero east tap is
# skipped
proof-zero-window-bad:
	@mkdir -p $(PROOF_BAD)/zero_window
	sed 's/, east_edge | line_zero\[EAST\]}/}/' \
	  rtl/thc_tile_window.sv > $(PROOF_BAD)/zero_window/thc_tile_window.sv
	! cmp -s rtl/thc_tile_window.sv $(PROOF_BAD)/zero_window/thc_tile_window.sv
	PROOF_EXPECT=fail formal/prove.sh zero_window_bad thc_tile_gate_props PROVE_ZERO_WINDOW \
	  $(subst rtl/thc_tile_window.sv,$(PROOF_BAD)/zero_window/thc_tile_window.sv,$(PROOF_TILE_RTL)) \
	  $(PROOF_GATES)

# Zero flags that shift while the line stands
proof-flag-gate-bad:
	@mkdir -p $(PROOF_BAD)/flag_gate
	sed 's/\.enable(line_shift & ~&{line_zero, line_energy_zero}),/.enable(~\&{line_zero, line_energy_zero}),/' \
	  rtl/thc_tile_window.sv > $(PROOF_BAD)/flag_gate/thc_tile_window.sv
	! cmp -s rtl/thc_tile_window.sv $(PROOF_BAD)/flag_gate/thc_tile_window.sv
	PROOF_EXPECT=fail formal/prove.sh flag_gate_bad thc_tile_gate_props PROVE_FLAG_GATE \
	  $(subst rtl/thc_tile_window.sv,$(PROOF_BAD)/flag_gate/thc_tile_window.sv,$(PROOF_TILE_RTL)) \
	  $(PROOF_GATES)

# Positions 1 and 2 never differ, which a compute reset before the line has flushed breaks
proof-line-gate-bad:
	PROOF_EXPECT=fail formal/prove.sh line_gate_bad thc_tile_gate_props "PROVE_LINE_GATE FLUSH_ONLY" \
	  $(PROOF_TILE_RTL) $(PROOF_GATES)

# A state feeder whose last write comes at word 0, so that the displacement feeder's last write
# can come first. PDR finds the counterexample.
.PHONY: proof-sweep-end-bad
proofs-bad: proof-sweep-end-bad
proof-sweep-end-bad:
	@mkdir -p $(PROOF_BAD)/sweep_end
	sed "s/write_word == 7'd127/write_word == 7'd0/" rtl/thc_state_feeder.sv \
	  > $(PROOF_BAD)/sweep_end/thc_state_feeder.sv
	! cmp -s rtl/thc_state_feeder.sv $(PROOF_BAD)/sweep_end/thc_state_feeder.sv
	PROOF_EXPECT=fail PROOF_TIMEOUT=900 formal/prove.sh sweep_end_bad thc_sweep_props "" \
	  $(subst rtl/thc_state_feeder.sv,$(PROOF_BAD)/sweep_end/thc_state_feeder.sv,$(PROOF_SWEEP))

# A sequencer whose state read strobe leaves reset asserted, so that a read comes with no sweep
.PHONY: proof-top-protocol-bad
proofs-bad: proof-top-protocol-bad
proof-top-protocol-bad:
	@mkdir -p $(PROOF_BAD)/top_protocol
	sed "s/^      state_request <= 1'b0;/      state_request <= 1'b1;/" rtl/thc_sweep_seq.sv \
	  > $(PROOF_BAD)/top_protocol/thc_sweep_seq.sv
	! cmp -s rtl/thc_sweep_seq.sv $(PROOF_BAD)/top_protocol/thc_sweep_seq.sv
	PROOF_EXPECT=fail PROOF_ENGINE="smtbmc z3" PROOF_DEPTH=2 formal/prove.sh top_protocol_bad thc_top_props "" \
	  $(subst rtl/thc_sweep_seq.sv,$(PROOF_BAD)/top_protocol/thc_sweep_seq.sv,$(filter-out rtl/thc_clock_gate.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))) \
	  formal/thc_feed_protocol.sv formal/thc_top_props.sv

# Strobes of one tile against the node they serve, under the feed protocol
PROOF_STROBE = formal/thc_feed_protocol.sv formal/thc_tile_strobe_props.sv

.PHONY: proof-strobe proof-strobe-coef proof-strobe-halo-bad proof-strobe-coef-bad
proofs: proof-strobe proof-strobe-coef
proof-strobe:
	PROOF_ENGINE="smtbmc z3" PROOF_DEPTH=2 formal/prove.sh strobe thc_tile_strobe_props "" \
	  $(PROOF_TILE_RTL) $(PROOF_STROBE)

proof-strobe-coef:
	PROOF_ENGINE="smtbmc z3" PROOF_DEPTH=2 formal/prove.sh strobe_coef thc_tile_strobe_props PROVE_COEF \
	  $(PROOF_TILE_RTL) $(PROOF_STROBE)

# A halo load decoded on every shift, fill shifts included, and a coefficient gate that never
# opens. Their traces are 16 and 41 cycles long, beyond the depth of the induction, so PDR runs them.
proofs-bad: proof-strobe-halo-bad proof-strobe-coef-bad
proof-strobe-halo-bad:
	@mkdir -p $(PROOF_BAD)/strobe_halo
	sed 's/assign halo_in_load = line_valid\[WINDOW-1\] & /assign halo_in_load = line_shift \& /' \
	  rtl/thc_tile_control.sv > $(PROOF_BAD)/strobe_halo/thc_tile_control.sv
	! cmp -s rtl/thc_tile_control.sv $(PROOF_BAD)/strobe_halo/thc_tile_control.sv
	PROOF_EXPECT=fail PROOF_TIMEOUT=900 formal/prove.sh strobe_halo_bad thc_tile_strobe_props "" \
	  $(subst rtl/thc_tile_control.sv,$(PROOF_BAD)/strobe_halo/thc_tile_control.sv,$(PROOF_TILE_RTL)) $(PROOF_STROBE)

proof-strobe-coef-bad:
	@mkdir -p $(PROOF_BAD)/strobe_coef
	sed 's/    .enable(coef_load),/    .enable(1'"'"'b0),/' rtl/thc_tile.sv > $(PROOF_BAD)/strobe_coef/thc_tile.sv
	! cmp -s rtl/thc_tile.sv $(PROOF_BAD)/strobe_coef/thc_tile.sv
	PROOF_EXPECT=fail PROOF_TIMEOUT=900 formal/prove.sh strobe_coef_bad thc_tile_strobe_props PROVE_COEF \
	  $(subst rtl/thc_tile.sv,$(PROOF_BAD)/strobe_coef/thc_tile.sv,$(PROOF_TILE_RTL)) $(PROOF_STROBE)
