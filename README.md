# Saloum-THC

Saloum-THC is the thermal placement corrector of a variable-shaped-beam mask writer. It keeps a
32 x 32 two-layer thermal model of the plate under the 524 um window that follows the beam, bins
the energy of every shot into it, sweeps the grid once per time step with four identical
hardened tiles, and moves every shot by the expansion interpolated at its position, one shot
every two cycles at 137.5 MHz. It is built on IHP SG13G2 with ten single-port SRAMs.

![Routed top level with its four tiles and ten SRAMs](runs/img/thc_top_routed.png)

*Routed top, run top-flow-27 (drawn by `flow/picture.py`): the SRAM rows at the north, strip T between them, strip F under the
state row, the four tiles along the south and the shot outputs in the east column.*

The documents are in `doc/`: the specification, the interface, the floorplan, clocking and test,
the integration notes and the design review table. Run records are in `runs/`.

## Targets and results

Timing figures are from `signoff run` (extracted parasitics, 5% on-chip variation) unless the
row says otherwise. Power figures are from the project's own check on the routed netlists at
the typical corner, over the bench's windows, at the operating point of the specification
(section "Operating point") unless the row names the high-diffusion set. Every figure comes from
the release 1.2 run: one `make signoff` from a clean checkout of 6c971af (run record "Release
1.2"), which rebuilt tile-flow-7 byte for byte and built top-flow-27. The mutant counts come
from the function checks of that run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, tile, slow corner | 137.5 MHz (7.272 ns) | setup slack +0.165 ns | `tile-flow-7` |
| Compute clock, top, slow corner | 137.5 MHz | setup slack +0.121 ns | `top-flow-27` |
| Hold, fast corner | 0 ns at least | tile +0.013 ns; top FAIL, -0.004 ns at 2 endpoints (input shot_in_data[24] to u_shot_input.entry_data[96]) | `tile-flow-7`, `top-flow-27` |
| Flat timing over both levels (own check) | setup and hold met | setup +0.121 ns, hold +0.014 ns | `top-flow-27` with `tile-flow-7` |
| Skew, compute domain (own check, flat) | 0.7 ns at most | 0.425 ns at slow, 0.199 ns at fast | `top-flow-27` with `tile-flow-7` |
| Clock-pin slew, typical | 150 ps at most | tile passes; top 101 ps | `tile-flow-7`, `top-flow-27` |
| Data-pin slew, slow | Liberty limits | tile passes; top FAIL at u_sram_s3 A_DIN[24] and A_DIN[22] (0.616 and 0.600 ns, limit 0.595 ns) | `tile-flow-7`, `top-flow-27` |
| Shot rate | one per 2.0 cycles | 2.0 | bench `workload` |
| Shot latency | 12 cycles at most | 12 | bench, all runs |
| Sweep length | 300 cycles at most | 286 | bench `workload` |
| Corrected shots after skipped step starts | as specified | pass, with the first shot in steps 4 to 11 after a compute reset and after 233 and 487 skipped step starts (design review, case 24) | bench `late_start` |
| Tile utilization | 58% | 59.2% routed | `tile-flow-7` |
| Outline | 3.5:1, 4,360,000 um2 at most | 3902.4 x 1115.0 um, 3.50:1 | `top-flow-27` |
| Tile outline | 525,000 um2 at most | 880.32 x 589.68 um (519,107 um2) | `tile-flow-7` |
| Global-route overflow, router violations | 0 | 0 and 0 at both levels | `tile-flow-7`, `top-flow-27` |
| Flops behind clock gates (own check) | 90% at least | 99.8% of the design, 99.5% at the worst level | `top-flow-27` with `tile-flow-7` |
| Static IR drop, tile | 1% | 0.11% | `tile-flow-7` |
| Static IR drop, top | 2% | 0.16% | `top-flow-27` |
| DRC, LVS, antennas | clean | DRC, LVS and the kit's antenna deck clean at both levels (the top with the tiles and SRAMs as black boxes); strict antenna deck on the merged top FAIL, six gates over ratio 220 (up to 243.0) | `tile-flow-7`, `top-flow-27` |
| Mutants caught | 85% at least | top 28 of 30 and 18 of 20 in control logic, tile 30 of 30 and 16 of 20; every survivor is proved to change no output (`make proofs`) | `signoff run` in the release 1.2 run |
| Idle power (own check) | 15% of full load at most | 11.3% from reset and 11.3% after traffic (18.8 and 18.8 of 167.2 mW) | `top-flow-27` with `tile-flow-7` |
| Partial-load power (own check) | 55% of full load at most | 56.2% (94.0 mW, settled window), listed miss | `top-flow-27` with `tile-flow-7` |
| Partial-load power, high-diffusion set (own check) | 55% of full load at most | 90.1% (161.7 of 179.4 mW), listed miss | `top-flow-27` with `tile-flow-7` |

## Status

In the release 1.2 run the tile (`tile-flow-7`) gives SIGNOFF PASS with 28 checks, and the top
(`top-flow-27`) gives SIGNOFF FAIL: 27 checks pass, DRC and LVS among them, and three fail (the
lock check reads not applicable in a clean checkout with no lock beside it, and passes in the
project's checkout). The fault of case 24 is fixed and every testbench run passes, with
`late_start` among them. The design is not signed off, for these reasons:

- The top misses hold at fast by 0.004 ns at two endpoints, both from input shot_in_data[24]
  to u_shot_input.entry_data[96], and two SRAM data pins (u_sram_s3 A_DIN[24] and A_DIN[22])
  see 0.616 and 0.600 ns of slew at slow against 0.595 ns. We trace both to the timing ECO of
  the new netlist (run record "Top-flow-27"). Its end test reads hold on the flow's constraints at a
  margin of 0.02 ns, where it read +0.025 ns, and no slew, and its legalization moved the two
  buf_2 drivers of those long SRAM nets by about 10 um. The record check fails too, because
  `runs/signoff.csv` still holds the figures of top-flow-26 (2,858 excepted endpoints against
  2,868 now).
- The strict antenna deck finds six gates on the merged top over ratio 220 (up to 243.0), where
  top-flow-26 had none. The ECO routes every signal net again, and its antenna repair works with
  the router's own rule, which the strict deck is stricter than.
- At the operating point partial-load power is 56.2% of full load against 55%. The heat
  stays in its quarter of the window and 35% of the nodes change per sweep, but the tiles of
  bands 0 and 1 still draw 72% of their full-load power, and the clock trunks, the shot path
  at half rate and the state feeders add the rest. The reference model puts a band skip
  (a quiet band's tile and state reads stopped) at about 54.6% and a skip of quiet columns at
  about 52.9% (`make operating-point`, run record "Partial-load and idle power"). Neither is
  built yet. Release 1.2 changes only the fault of case 24, and the power work follows in a
  release of its own.
- At the testbench's high-diffusion set, whose heat spreads about thirty times faster than the
  plate's, partial-load power is 90.1% of full load against 55%. That set stays in the
  power check beside the operating point.
- The top's Liberty views, timed in a wrapper against the hand-off netlist with its
  parasitics, differ by more than 0.1 ns at some ports. At slow they read output hold up to
  1.78 ns and input hold up to 0.52 ns optimistic (release 1.2 run), while
  clock-to-output is within 0.1 ns at every port. The views come from OpenSTA's
  write_timing_model, which keeps one delay table per arc and no on-chip variation in its
  constraint tables. The integration notes give the figures, and hold at the chip level needs
  the netlist and its parasitics.

Each stands in `signoff/pending` with its figures and cause. The top's rows (`thc_top:slack`,
`thc_top:electrical`, `thc_top:record`) were added after the release run, which read the list
without them, so its verdict is FAIL and not OPEN. The other own checks pass on the release
layouts (flat timing, clock gating, X after reset, scan shift, TopMetal2, both floorplan
checks, the proofs, the feed protocol check in the twelve runs, `late_start` alone and the
operating point's saturation bound).

The mutants of the top and the tile that survive the testbench are all proved to change no
output (`make proofs`, run record "Mutant proofs and new tests"). Most proofs assume the tile
feed protocol of the specification. The design keeps it in the twelve testbench runs
(`make check-feed-protocol`), and proof `top_protocol` shows it on the whole top by
k-induction, with the SRAMs as free inputs and scan off (run record "Clock-gate enables and
decodes after case 24").
The top meets setup only after a scripted ECO stage on the routed database (`make top-eco`,
`flow/top/eco.tcl`), which repairs on the extracted parasitics at sign-off's scale, one round
per session, and buffers a clock leaf whose registers see too much slew. The run records "Top
closure after top-flow-20" and "Top-flow-27" give the causes and the figures.

## Release 1.2

Release 1.2 is commit 6c971af. It fixes the sweep counter's clock gate (design review, case 24),
the one RTL change since 1.1, and makes run `late_start` with its boundary cases one of the
twelve testbench runs, with runs cold and decay merged into run `cooling`. Proof `top_protocol`
shows the tile feed protocol on the whole top, and proofs `strobe` and `strobe_coef` show that
every strobe of a tile fires only for the node it serves. The timing ECO stage of the top
changed so that it closes setup on the new netlist, one round per session (run record
"Top-flow-27"). The tile's RTL, the constraints and the rest of the flow are those of 1.1.

Its `make signoff` ran once from a clean checkout of 6c971af with `build/` a fresh link and took
3 hours 14 minutes on this machine (run record "Release 1.2"). The tile came out byte for byte as
tile-flow-7. The top's LEF abstract keeps the outline, the obstructions and every pin's name, layer and edge, but
273 of its 281 pins sit at other positions along their edges, because the flow places the pins
from the netlist. Chip integration has to take the new LEF too. The commits after 6c971af add only the run
records, the documents, the pending rows of the top's misses and the layout picture.

## Release 1.1

Release 1.1 is commit c8fa5b2, with the RTL, constraints and flow of release 1.0 and the
operating point of the power figures (run record "Release 1.1"). Both levels gave SIGNOFF PASS,
and it held the fault of case 24. Release 1.0 is commit 8c05041, built by a `make signoff` that
was fast-forwarded twice while it ran (run record "Release 1.0").

`signoff run --release` was not run, because the top's sign-off misses, both partial ratios and
the Liberty port timing stand open.

## RTL freeze

The RTL is frozen at commit 384342a ("Sweep counter clock gate opens only for a sweep that
runs"). That commit is the one RTL change since release 1.1, whose RTL was frozen at ae1e5f4. It
changes the enable of the sweep counter's clock gate in `rtl/thc_sweep_seq.sv` from
`step_start | sweep_active` to `run | sweep_active`, because a skipped step start advanced the
counter and left stale read strobes for the next sweep (design review, case 24). The tile's RTL
is unchanged.

## Tools

The project needs the tools installed on the build machine: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys (read_slang), Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
SymbiYosys (`sby`) with `yosys-abc`, and the IHP SG13G2 PDK in `$PDK_ROOT`. The build writes to
`build/`, which may be a link to a cache folder.

## Test command

    make ci

It runs the `signoff` checks beside the flow: lock, design, bench, mutants and coverage on the
top, and lock, design, bench and coverage on the tile. The mutant proofs run with their bad
inputs, as do the feed protocol check and the operating point's saturation bound
(`make operating-point`). Run `late_start` with its boundary cases runs in the bench check and
again alone with the feed protocol monitor (`make check-late-start`). The flow takes the tile, the main
partition, through global placement, where its scan chains are stitched, and legalizes that
database without the resize and repair of a full placement. The legal database gets the
placement check (unconstrained endpoints, constraints that match nothing, illegal placement,
unconnected supplies), the floorplan and scan check and `signoff run --early`.

The top goes only through its floorplan, with the macros and pins placed. It reads a LEF and
Liberty of the tile written from the tile's floorplan, whose outline and pins are final, so it
does not wait for the routed tile. The floorplan check holds this database to the outline, the
macro placement and orientation, the tile channels, the keep-outs, the strips, the pin sides,
the tiles' scan chains through the top and the routing layers, and `signoff run --early` runs on
it, given the tile views that CI wrote (`-D tile_views=...`). The placement of the top's cells, the utilization of its
strips and its own six scan chains are judged by `make signoff` only, which still places the top
with the routed tile's views.

`.ci/run` calls `make ci` with an empty HOME and needs the tools on PATH and `PDK_ROOT`. On a
clean checkout of commit 3e03504 it took 12.1 minutes on this machine, with the committed thread
settings (run record "Landing checks in less time"). The top's mutants set the time.

## Building

| Target | Result |
|---|---|
| `make tile-final` | routed tile and its GDS in `build/thc_tile/results/` |
| `make tile-abstract` | tile LEF and Liberty at the slow, fast and typical corners, one session each |
| `make top-place`, `make top-eco`, `make top-final` | placed, routed and ECO-repaired top with its GDS in `build/thc_top/results/` |
| `make handoff` | hand-off views in `build/handoff/`: GDS, LEF with antenna data, netlists, SPEF of both levels at slow, fast and typical, Liberty at the slow and fast corners, the constraints of both modes and the power figures, then `make handoff-check` reads each view back |
| `make signoff` | the tile and its views, then the top's flow, then both sign-off runs and every own check side by side (`SIGNOFF_JOBS`, default 3), with the power check's six simulations first and in a make of their own (`SIGNOFF_POWER_JOBS`, default 6); each part records its outcome in `build/signoff/status/`, the SHA-256 of the results go to `build/signoff/sha256.txt`, and it fails unless every part passes. From a clean checkout it took 3 hours 14 minutes for release 1.2 |
| `make checks check-power check-topmetal2 check-antenna-strict` | the project's own checks, each ending in one CHECK line |
| `make operating-point` | the operating point's saturation bound and the partial load's sensitivity to its coefficients, from the reference model in RTL runs; with the power check's summary, the partial ratio estimated for each variant and for a band skip |
| `make check-late-start` | testbench run `late_start`, every case, with the feed protocol monitor (design review, case 24) |
| `make correlation` | endpoint slacks of the routed top with the flow's parasitics against sign-off's capacitance scale |
| `make checks-bad` | each own check, each proof and each hand-off read-back run on a broken input, where it must fail |
| `make proofs` | property proofs that settle the surviving mutants, on one or two tiles, on the sequencer with its feeders or on the whole top (SymbiYosys, PDR or k-induction), each ending in one PROOF line |
| `make check-feed-protocol` | the tile feed protocol and the tiles' lockstep, monitored in all twelve testbench runs |
| `make proof-top-protocol` | the same protocol as a proof on the whole top, by k-induction on z3 (part of `make proofs`) |
