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
the typical corner, over the bench's windows. Every figure comes from the release run: one
`make signoff` from a clean checkout (run record "Release 1.0"), which built tile-flow-7 and
top-flow-26 (top-flow-23's flow with the timing ECO stage). The mutant counts come from the
function checks after two tests were added to the testbench (run record "Mutant proofs and new
tests").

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
| Tile utilization | 58% | 59.2% routed | `tile-flow-7` |
| Outline | 3.5:1, 4,360,000 um2 at most | 3902.4 x 1115.0 um, 3.50:1 | `top-flow-26` |
| Tile outline | 525,000 um2 at most | 880.32 x 589.68 um (519,107 um2) | `tile-flow-7` |
| Global-route overflow, router violations | 0 | 0 and 0 at both levels | `tile-flow-7`, `top-flow-26` |
| Flops behind clock gates (own check) | 90% at least | 99.8% of the design, 99.5% at the worst level | `top-flow-26` with `tile-flow-7` |
| Static IR drop, tile | 1% | 0.11% | `tile-flow-7` |
| Static IR drop, top | 2% | 0.16% | `top-flow-26` |
| DRC, LVS, antennas | clean | clean at both levels (the top with the tiles and SRAMs as black boxes); strict antenna deck on the merged top: no gate over ratio 220, six between 200 and 220 (up to 219.6) | `tile-flow-7`, `top-flow-26` |
| Mutants caught | 85% at least | top 28 of 30 and 18 of 20 in control logic, tile 30 of 30 and 16 of 20; the top's two survivors and two of the tile's are proved to change no output (`make proofs`) | `signoff run --only function` at dd0e623 |
| Idle power (own check) | 15% of full load at most | 11.0% from reset, 10.4% after traffic (19.7 and 18.6 of 179.1 mW) | `top-flow-26` with `tile-flow-7` |
| Partial-load power (own check) | 55% of full load at most | 90.1% (161.3 mW, settled window) | `top-flow-26` with `tile-flow-7` |

## Status

Both levels give SIGNOFF PASS in the release run: the tile (`tile-flow-7`) with 29 checks
and the top (`top-flow-26`) with 31, DRC, LVS and the record included. A second `make signoff`
at 821a896, with the new testbench tests and the proofs among the own checks, rebuilt the same
layouts byte for byte and gave the same verdicts (run record "Release 1.0"). The project's own
checks pass on these layouts (flat timing, strict antenna deck, clock gating, X after reset,
scan shift, TopMetal2, both floorplan checks, the proofs and the feed protocol check) except
two, so the design as a whole is not signed off:

- Partial-load power is 90.1% of full load against 55%. At the testbench's weak decay the
  heat of a quarter of the window spreads over the whole grid, and the sweep costs about as
  much as at full load. Three attempts were made (run record "Partial-load and idle power").
- The top's Liberty views, timed in a wrapper against the hand-off netlist with its
  parasitics, differ by more than 0.1 ns at some ports. At slow they read output hold up to
  1.88 ns, input hold up to 0.49 ns and input setup up to 0.25 ns optimistic, while
  clock-to-output is within 0.1 ns at every port. The views come from OpenSTA's
  write_timing_model, which keeps one delay table per arc and no on-chip variation in its
  constraint tables. The integration notes give the figures, and hold at the chip level needs
  the netlist and its parasitics.

Both misses stand in `signoff/pending` with their figures and causes.

The two mutants of the top that survive the testbench are proved to change no output, on two
neighbouring tiles under the tile feed protocol of the specification (`make proofs`, run record
"Mutant proofs and new tests"). That protocol is not proved for the whole top: PDR left it
undecided, and it is checked instead in all twelve testbench runs (`make
check-feed-protocol`). Of the control draw's survivors, two now fall to new tests, two more are
proved the same way, and four are argued in the design review table (case 23) but neither
proved nor tested. The top met timing only
after a scripted ECO stage on the routed database (`make top-eco`, `flow/top/eco.tcl`), which
repairs on the extracted parasitics at sign-off's scale and buffers one clock leaf that was
routed around an SRAM row; the run record "Top closure after top-flow-20" gives the cause and
the figures.

## Release 1.0

Release 1.0 is commit 8c05041 (tag `1.0`). Its `make signoff` ran from a clean checkout, which
was started at 5313c65 and fast-forwarded to 8c05041 before the ECO stage and the top's sign-off
ran, and it also wrote the hand-off views (`make handoff`, run by `make signoff`). The run
record "Release 1.0" says how the run went and what it gave. The views, in `build/handoff/`, are the top's GDS with the tiles and
SRAMs merged, its LEF, Liberty at the slow and fast corners, the netlists and SPEF of both
levels, the SDC of both modes and the power figures. `make signoff` rebuilds them from the
committed files in about three hours. The commits after 8c05041 add two testbench tests, the
mutant proofs (`formal/`), the feed protocol check and their targets in make and CI, and change
this README, the run records, the documents and the wording of `signoff/pending`. The RTL, the
constraints and the flow are unchanged, so the release's layouts and views stand, and `make
signoff` now runs the proofs and the feed protocol check among its own checks.

`signoff run --release` was not run, because the partial-load power miss stands open.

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
inputs, as does the feed protocol check. The flow takes the tile, the main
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
clean checkout of commit d9441ed it took 6.6 minutes on this machine, beside a full `make
signoff`, with the committed thread settings. The top's mutants set the time.

## Building

| Target | Result |
|---|---|
| `make tile-final` | routed tile and its GDS in `build/thc_tile/results/` |
| `make tile-abstract` | tile LEF and Liberty at the slow, fast and typical corners, one session each |
| `make top-place`, `make top-eco`, `make top-final` | placed, routed and ECO-repaired top with its GDS in `build/thc_top/results/` |
| `make handoff` | hand-off views in `build/handoff/`: GDS, LEF with antenna data, netlists, SPEF of both levels at slow, fast and typical, Liberty at the slow and fast corners, the constraints of both modes and the power figures, then `make handoff-check` reads each view back |
| `make signoff` | the tile and its views, then both sign-off runs, the top's flow and every own check side by side (`SIGNOFF_JOBS`, default 4), each recording its outcome in `build/signoff/status/`; it fails unless every one passes, and takes about three hours |
| `make checks check-power check-topmetal2 check-antenna-strict` | the project's own checks, each ending in one CHECK line |
| `make correlation` | endpoint slacks of the routed top with the flow's parasitics against sign-off's capacitance scale |
| `make checks-bad` | each own check, each proof and each hand-off read-back run on a broken input, where it must fail |
| `make proofs` | property proofs that settle the surviving mutants, on two tiles under the tile feed protocol (SymbiYosys, PDR), each ending in one PROOF line |
| `make check-feed-protocol` | the tile feed protocol and the tiles' lockstep, monitored in all twelve testbench runs |
| `make proof-top-protocol` | the same protocol as a proof on the whole top; left undecided by PDR (up to an hour) |
