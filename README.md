# Saloum-THC

Saloum-THC is the thermal placement corrector of a variable-shaped-beam mask writer. It keeps a
32 x 32 two-layer thermal model of the plate under the 524 um window that follows the beam, bins
the energy of every shot into it, sweeps the grid once per time step with four identical
hardened tiles, and moves every shot by the expansion interpolated at its position, one shot
every two cycles at 137.5 MHz. It is built on IHP SG13G2 with ten single-port SRAMs.

![Routed top level with its four tiles and ten SRAMs](runs/img/thc_top_routed.png)

*Routed top, run top-flow-26: the SRAM rows at the north, strip T between them, strip F under the
state row, the four tiles along the south and the shot outputs in the east column.*

The documents are in `doc/`: the specification, the interface, the floorplan, clocking and test,
the integration notes and the design review table. Run records are in `runs/`.

## Targets and results

Timing figures are from `signoff run` (extracted parasitics, 5% on-chip variation) unless the
row says otherwise. Power figures are from the project's own check on the routed netlists at
the typical corner, over the bench's windows, at the operating point of the specification
(section "Operating point") unless the row names the high-diffusion set. Every figure comes from
the release 1.1 run: one `make signoff` from a clean checkout of c8fa5b2 (run record "Release
1.1"), which rebuilt tile-flow-7 and top-flow-26 byte for byte. The mutant counts come from the
function checks of that run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, tile, slow corner | 137.5 MHz (7.272 ns) | setup slack +0.165 ns | `tile-flow-7` |
| Compute clock, top, slow corner | 137.5 MHz | setup slack +0.241 ns | `top-flow-26` |
| Hold, fast corner | 0 ns at least | tile +0.013 ns, top +0.034 ns | `tile-flow-7`, `top-flow-26` |
| Flat timing over both levels (own check) | setup and hold met | setup +0.165 ns, hold +0.034 ns | `top-flow-26` with `tile-flow-7` |
| Skew, compute domain (own check, flat) | 0.7 ns at most | 0.488 ns at slow, 0.202 ns at fast | `top-flow-26` with `tile-flow-7` |
| Clock-pin slew, typical | 150 ps at most | tile passes; top 79 ps | `tile-flow-7`, `top-flow-26` |
| Shot rate | one per 2.0 cycles | 2.0 | bench `workload` |
| Shot latency | 12 cycles at most | 12 | bench, all runs |
| Sweep length | 300 cycles at most | 286 | bench `workload` |
| Corrected shots after skipped step starts | as specified | FAIL: one LSB off from step 13 of run `late_start` (design review, case 24) | `make check-late-start` |
| Tile utilization | 58% | 59.2% routed | `tile-flow-7` |
| Outline | 3.5:1, 4,360,000 um2 at most | 3902.4 x 1115.0 um, 3.50:1 | `top-flow-26` |
| Tile outline | 525,000 um2 at most | 880.32 x 589.68 um (519,107 um2) | `tile-flow-7` |
| Global-route overflow, router violations | 0 | 0 and 0 at both levels | `tile-flow-7`, `top-flow-26` |
| Flops behind clock gates (own check) | 90% at least | 99.8% of the design, 99.5% at the worst level | `top-flow-26` with `tile-flow-7` |
| Static IR drop, tile | 1% | 0.11% | `tile-flow-7` |
| Static IR drop, top | 2% | 0.16% | `top-flow-26` |
| DRC, LVS, antennas | clean | clean at both levels (the top with the tiles and SRAMs as black boxes); strict antenna deck on the merged top: no gate over ratio 220, six between 200 and 220 (up to 219.6) | `tile-flow-7`, `top-flow-26` |
| Mutants caught | 85% at least | top 28 of 30 and 18 of 20 in control logic, tile 30 of 30 and 16 of 20; every survivor is proved to change no output (`make proofs`), under the tile feed protocol where the run record says so | `signoff run` in the release 1.1 run |
| Idle power (own check) | 15% of full load at most | 11.8% from reset, 11.2% after traffic (19.7 and 18.6 of 166.8 mW) | `top-flow-26` with `tile-flow-7` |
| Partial-load power (own check) | 55% of full load at most | 56.1% (93.6 mW, settled window), listed miss | `top-flow-26` with `tile-flow-7` |
| Partial-load power, high-diffusion set (own check) | 55% of full load at most | 90.1% (161.3 of 179.1 mW), listed miss | `top-flow-26` with `tile-flow-7` |

## Status

Both levels give SIGNOFF PASS in the release 1.1 run: the tile (`tile-flow-7`) with 28 checks
and the top (`top-flow-26`) with 30, DRC, LVS and the record included (the lock check reads not
applicable in a clean checkout with no lock beside it, and passes in the project's checkout). The design as a whole
is not signed off, for four reasons:

- Traffic that starts after skipped step starts is corrected wrongly (design review, case 24).
  The sweep counter's clock gate opens at every step start, so a skipped one advances the
  counter and decodes the read strobes, and the next sweep keeps them in its first cycle. The
  tiles then take two extra nodes and the grid is written two nodes out of place until the
  next compute reset. This happens after a compute reset when the first shot comes 7 or more
  steps late, and after 232 to 486 skipped steps, for instance when the beam has been
  blanked for about a millisecond. Testbench run `late_start` shows it and
  `make check-late-start` fails. The RTL is frozen for this release; the candidate fix (the
  gate opened only for a sweep that runs) passes `late_start` and the twelve runs on a copy
  (`make check-late-start-candidate`) and needs a release of its own.
- At the operating point partial-load power is 56.1% of full load against 55%. The heat
  stays in its quarter of the window and 35% of the nodes change per sweep, but the tiles of
  bands 0 and 1 still draw 72% of their full-load power, and the clock trunks, the shot path
  at half rate and the state feeders add the rest. The reference model puts a band skip
  (a quiet band's tile and state reads stopped) at about 54.6% and a skip of quiet columns at
  about 52.9% (`make operating-point`, run record "Partial-load and idle power"). Neither is
  built, because the RTL is frozen for this release.
- At the testbench's high-diffusion set, whose heat spreads about thirty times faster than the
  plate's, partial-load power is 90.1% of full load against 55%. That set stays in the
  power check beside the operating point.
- The top's Liberty views, timed in a wrapper against the hand-off netlist with its
  parasitics, differ by more than 0.1 ns at some ports. At slow they read output hold up to
  1.88 ns, input hold up to 0.49 ns and input setup up to 0.25 ns optimistic, while
  clock-to-output is within 0.1 ns at every port. The views come from OpenSTA's
  write_timing_model, which keeps one delay table per arc and no on-chip variation in its
  constraint tables. The integration notes give the figures, and hold at the chip level needs
  the netlist and its parasitics.

All four stand in `signoff/pending` with their figures and causes. The other own checks pass
on the release layouts (flat timing, strict antenna deck, clock gating, X after reset, scan
shift, TopMetal2, both floorplan checks, the proofs, the feed protocol check in the twelve runs
and the operating point's saturation bound).

The mutants of the top and the tile that survive the testbench are all proved to change no
output (`make proofs`, run record "Mutant proofs and new tests"). Most proofs assume the tile
feed protocol of the specification, which the design keeps in the twelve testbench runs
(`make check-feed-protocol`) but breaks in case 24, and which is not proved for the whole top.
The top met timing only after a scripted ECO stage on the routed database (`make top-eco`,
`flow/top/eco.tcl`), which repairs on the extracted parasitics at sign-off's scale and buffers
one clock leaf that was routed around an SRAM row; the run record "Top closure after
top-flow-20" gives the cause and the figures.

## Release 1.1

Release 1.1 is commit c8fa5b2. It changes the specification, the testbench and the power check
against release 1.0; the RTL, the constraints and the flow are those of 1.0. The specification
states the operating point at which the power figures hold (section "Operating point"), the
testbench selects it with `+power_set=operating`, and the power check judges idle, blanked and
partial load there, with full and partial load at the high-diffusion set beside them. `make
signoff` starts the power simulations as soon as the top's final database exists and writes
the SHA-256 of the final databases, layouts and hand-off views to `build/signoff/sha256.txt`.

Its `make signoff` ran once from a clean checkout of c8fa5b2 with `build/` a fresh link, and
took 3 hours 23 minutes on this machine, with two CI runs and short checks beside it (run record
"Release 1.1"). The tile took 13 minutes, the top reached its final database after 1 hour 18 minutes, and the power
simulations, the longest part after that, took 38 minutes to build and 83 minutes to run. The
final databases of both levels came out byte for byte as in an earlier clean run of 58c2b31,
which has the RTL, constraints and flow of release 1.0. A GDS stores its write time, so the run
record lists its SHA-256 also with the header dates zeroed (`flow/gds_digest.py`). The commits
after c8fa5b2 add run `late_start` and its checks, the proofs of the last four survivors, the
estimates of a band skip and a column skip, the dated-GDS digest and the records; they change no
RTL, constraint or flow script.

Release 1.0 is commit 8c05041, built by a `make signoff` that was fast-forwarded twice while it
ran (run record "Release 1.0").

`signoff run --release` was not run, because case 24, both partial ratios and the Liberty port
timing stand open.

## RTL freeze

The RTL is frozen at commit ae1e5f4 ("Displacement feeder: buffer select registered next to its
ports"). No RTL change was made after it.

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
(`make operating-point`). The candidate fix of case 24 runs on a copy of the RTL
(`make check-late-start-candidate`); `make check-late-start`, which fails on the released RTL,
is left out of CI and runs in `make checks` and `make signoff`. The flow takes the tile, the main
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
clean checkout of commit 3bfb221 it took 8.4 minutes on this machine, with the committed thread
settings (run record "Landing checks in less time"). The top's mutants set the time.

## Building

| Target | Result |
|---|---|
| `make tile-final` | routed tile and its GDS in `build/thc_tile/results/` |
| `make tile-abstract` | tile LEF and Liberty at the slow, fast and typical corners, one session each |
| `make top-place`, `make top-eco`, `make top-final` | placed, routed and ECO-repaired top with its GDS in `build/thc_top/results/` |
| `make handoff` | hand-off views in `build/handoff/`: GDS, LEF with antenna data, netlists, SPEF of both levels at slow, fast and typical, Liberty at the slow and fast corners, the constraints of both modes and the power figures, then `make handoff-check` reads each view back |
| `make signoff` | the tile and its views, then the top's flow, then both sign-off runs and every own check side by side (`SIGNOFF_JOBS`, default 3), with the power check's six simulations first and in a make of their own (`SIGNOFF_POWER_JOBS`, default 6); each part records its outcome in `build/signoff/status/`, the SHA-256 of the results go to `build/signoff/sha256.txt`, and it fails unless every part passes. From a clean checkout it takes 3 hours 23 minutes |
| `make checks check-power check-topmetal2 check-antenna-strict` | the project's own checks, each ending in one CHECK line |
| `make operating-point` | the operating point's saturation bound and the partial load's sensitivity to its coefficients, from the reference model in RTL runs; with the power check's summary, the partial ratio estimated for each variant and for a band skip |
| `make check-late-start`, `make check-late-start-candidate` | testbench run `late_start` with the feed protocol monitor, on the released RTL (fails, case 24) and with the candidate fix on a copy |
| `make correlation` | endpoint slacks of the routed top with the flow's parasitics against sign-off's capacitance scale |
| `make checks-bad` | each own check, each proof and each hand-off read-back run on a broken input, where it must fail |
| `make proofs` | property proofs that settle the surviving mutants, on one or two tiles or on the sequencer with its feeders (SymbiYosys, PDR or k-induction), each ending in one PROOF line |
| `make check-feed-protocol` | the tile feed protocol and the tiles' lockstep, monitored in all twelve testbench runs |
| `make proof-top-protocol` | the same protocol as a proof on the whole top; left undecided by PDR (up to an hour) |
