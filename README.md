# Saloum-THC

Saloum-THC is the thermal placement corrector of a variable-shaped-beam mask writer. It keeps a
32 x 32 two-layer thermal model of the plate under the 524 um window that follows the beam, bins
the energy of every shot into it, sweeps the grid once per time step with four identical
hardened tiles, and moves every shot by the expansion interpolated at its position, one shot
every two cycles at 137.5 MHz. It is built on IHP SG13G2 with ten single-port SRAMs.

![Routed top level with its four tiles and ten SRAMs](runs/img/thc_top_routed.png)

*Routed top, run top-flow-23: the SRAM rows at the north, strip T between them, strip F under the
state row, the four tiles along the south and the shot outputs in the east column.*

The documents are in `doc/`: the specification, the interface, the floorplan, clocking and test,
the integration notes and the design review table. Run records are in `runs/`.

## Targets and results

Timing figures are from `signoff run` (extracted parasitics, 5% on-chip variation) unless the
row says otherwise. Power figures are from the project's own check on the routed netlists at
the typical corner, over the bench's windows. The tile's figures are from tile-flow-7, which a
clean `make signoff` rebuilt byte for byte; the top's from top-flow-23, built with the flow settings
of commit f2e1a68 and signed off after the clean run of `make signoff` at dbcc2ec
(top-flow-22) showed the misses given in the run record "Top closure after top-flow-20".

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, tile, slow corner | 137.5 MHz (7.272 ns) | setup slack +0.165 ns | `tile-flow-7` |
| Compute clock, top, slow corner | 137.5 MHz | setup slack -0.357 ns, two endpoints | `top-flow-23` |
| Hold, fast corner | 0 ns at least | tile +0.013 ns, top +0.037 ns | `tile-flow-7`, `top-flow-23` |
| Flat timing over both levels (own check) | setup and hold met | setup -0.357 ns, hold +0.035 ns | `top-flow-23` with `tile-flow-7` |
| Skew, compute domain (own check, flat) | 0.7 ns at most | 0.504 ns at slow, 0.210 ns at fast | `top-flow-23` with `tile-flow-7` |
| Clock-pin slew, typical | 150 ps at most | tile passes; top 167 ps at three registers | `tile-flow-7`, `top-flow-23` |
| Shot rate | one per 2.0 cycles | 2.0 | bench `workload` |
| Shot latency | 12 cycles at most | 12 | bench, all runs |
| Sweep length | 300 cycles at most | 286 | bench `workload` |
| Tile utilization | 58% | 59.2% routed | `tile-flow-7` |
| Outline | 3.5:1, 4,360,000 um2 at most | 3902.4 x 1115.0 um, 3.50:1 | `top-flow-23` |
| Tile outline | 525,000 um2 at most | 880.32 x 589.68 um (519,107 um2) | `tile-flow-7` |
| Global-route overflow, router violations | 0 | 0 and 0 at both levels | `tile-flow-7`, `top-flow-23` |
| Flops behind clock gates (own check) | 90% at least | 99.8% of the design, 99.5% at the worst level | `top-flow-22` with `tile-flow-7` |
| Static IR drop, tile | 1% | 0.11% | `tile-flow-7` |
| Static IR drop, top | 2% | 0.16% | `top-flow-23` |
| DRC, LVS, antennas | clean | clean at both levels (the top with the tiles and SRAMs as black boxes); strict antenna deck on the merged top: no net over ratio 220, two between 200 and 220 | `tile-flow-7`, `top-flow-23` |
| Mutants caught | 85% at least | top 28 of 30, tile 30 of 30 | bench |
| Idle power (own check) | 15% of full load at most | 11.1% from reset, 10.4% after traffic (19.8 and 18.7 of 179.1 mW) | `top-flow-22` with `tile-flow-7` |
| Partial-load power (own check) | 55% of full load at most | 90.1% (161.3 mW, settled window) | `top-flow-22` with `tile-flow-7` |

## Status

The design is not signed off. The tile gives SIGNOFF PASS (`tile-flow-7`). The top
(`top-flow-23`) gives SIGNOFF OPEN: 29 checks pass, DRC, LVS and the record included, and two
are open on the pending list: two setup
endpoints in the state feeder of tile 3 (-0.357 ns) and the clock-pin slew at three registers of
the interpolator (167 ps against 150 ps). The project's own checks on the final layouts: flat
timing misses on the same setup paths, the strict antenna deck passes (top-flow-23), and on
top-flow-22 in the clean run clock gating, X after reset, scan shift, TopMetal2 and both
floorplan checks pass, partial-load power misses (90.1% against 55%) and the hand-off read-back
misses on the Liberty views' port timing (up to 0.294 ns optimistic against sign-off). Each miss
stands in `signoff/pending` with its figure and cause; the causes and the runs that led to them
are in the run records "Top closure after top-flow-20" and "Partial-load and idle power".

The one `make signoff` from a clean checkout in this state (commit dbcc2ec, 2 hours 19 minutes)
built tile-flow-7 and top-flow-22, and its failures led to top-flow-23: the flow's Metal5
estimate was 2.4 times too low. top-flow-24 (a 0.75 ns slew limit on the repair after global
routing) made setup and skew worse and was dropped. A buffer on long clock leaves, for the clock
slew, is kept on the branch wip-clock-leaves until a run shows it alone.

## Release 1.0

Release 1.0 is not cut. It needs the top's misses above closed, then one clean `make signoff`
and `make handoff` at the release commit. The hand-off views
and their read-back already run in `make signoff` (`make handoff`, `make handoff-check`); on
top-flow-22 every read-back passed but the Liberty's port timing.

## RTL freeze

The RTL is frozen at commit ae1e5f4 ("Displacement feeder: buffer select registered next to its
ports"). No RTL change was made after it.

## Tools

The project needs the tools installed on the build machine: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys (read_slang), Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and
the IHP SG13G2 PDK in `$PDK_ROOT`. The build writes to `build/`, which may be a link to a cache
folder.

## Test command

    make ci

It runs the `signoff` checks beside the flow: lock, design, bench, mutants and coverage on the
top, and lock, design, bench and coverage on the tile. The flow takes the tile, the main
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
clean checkout of commit ca5415e it took 6.5 minutes on this machine (9 minutes at c8c853f), with
the committed thread settings; the top's mutants set the time.

## Building

| Target | Result |
|---|---|
| `make tile-final` | routed tile and its GDS in `build/thc_tile/results/` |
| `make tile-abstract` | tile LEF and Liberty at the slow, fast and typical corners, one session each |
| `make top-place`, `make top-final` | placed and routed top with its GDS in `build/thc_top/results/` |
| `make handoff` | hand-off views in `build/handoff/`: GDS, LEF with antenna data, netlists, SPEF of both levels at slow, fast and typical, Liberty at the slow and fast corners, the constraints of both modes and the power figures, then `make handoff-check` reads each view back |
| `make signoff` | the tile and its views, then both sign-off runs, the top's flow and every own check side by side (`SIGNOFF_JOBS`, default 4), each recording its outcome in `build/signoff/status/`; it fails unless every one passes, and takes about 2.5 hours |
| `make checks check-power check-topmetal2 check-antenna-strict` | the project's own checks, each ending in one CHECK line |
| `make correlation` | endpoint slacks of the routed top with the flow's parasitics against sign-off's capacitance scale |
| `make checks-bad` | each own check and each hand-off read-back run on a broken input, where it must fail |
