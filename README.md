# Saloum-THC

Saloum-THC is the thermal placement corrector of a variable-shaped-beam mask writer. It keeps a
32 x 32 two-layer thermal model of the plate under the 524 um window that follows the beam, bins
the energy of every shot into it, sweeps the grid once per time step with four identical
hardened tiles, and moves every shot by the expansion interpolated at its position, one shot
every two cycles at 137.5 MHz. It is built on IHP SG13G2 with ten single-port SRAMs.

![Routed top level with its four tiles and ten SRAMs](runs/img/thc_top_routed.png)

*Routed top, run top-flow-13: SRAM rows in yellow, the four tiles along the south.*

The documents are in `doc/`: the specification, the interface, the floorplan, clocking and test,
the integration notes and the design review table. Run records are in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, tile, slow corner | 137.5 MHz (7.272 ns) | routed setup slack +0.08 ns (flow report) | `tile-flow-4` |
| Compute clock, top, slow corner | 137.5 MHz | placed WNS -0.14 ns; routed +0.001 ns (flow report) | `top-flow-14`, `top-flow-15` |
| Hold | 0 ns | tile +0.024 ns (sign-off); top -0.21 ns (flow report) | `tile-flow-3`, `top-flow-15` |
| Shot rate | one per 2.0 cycles | 2.0 | bench `workload` |
| Shot latency | 12 cycles at most | 12 | bench, all runs |
| Sweep length | 300 cycles at most | 286 | bench `workload` (SWEEP register) |
| Tile utilization | 58% | 57.9% routed | `tile-flow-4` |
| Outline | 3.5:1 | 3902.4 x 1115.0 um, 3.50:1 | `top-flow-2` |
| Channels between tiles | 30 um at most | 29.76 um | `top-flow-2` |
| Global-route overflow, router violations | 0 | 0 and 0 at both levels | `tile-flow-3`, `top-flow-13` |
| Skew, compute domain | 0.7 ns | 0.83 ns at global route | `top-skew` |
| Flops behind clock gates | 90% at least | 99.8% of the whole design | own check on `top-flow-13` |
| Static IR drop, tile | 1% | passes sign-off | `tile-flow-3` |
| Static IR drop, top | 2% | not measured by sign-off yet | |
| Idle power | 15% of full load at most | 3.4% (estimate) | `power-synth` |
| Partial-load power | 55% of full load at most | 66.4% (estimate, before the tile's zero hold) | `power-synth` |

The design is not signed off. The open items are listed in `signoff/pending`.

## Tools

The project needs the tools installed on the build machine: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys (read_slang), Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`.
The build writes to `build/`, which may be a link to a cache folder.

## Test command

    make ci

It runs the lock, design, bench and mutant checks of `signoff` on both levels, the tile and the
top through global placement with their placement checks, the floorplan and scan check on both
placed databases, and `signoff run --early` on both levels. `.ci/run` calls it. On a clean
checkout it takes about 30 minutes on this machine, longer than the 20 aimed at, because the top
is placed with the views of the routed tile.

## Building

| Target | Result |
|---|---|
| `make tile-final` | routed tile and its GDS in `build/thc_tile/results/` |
| `make tile-abstract` | tile LEF and Liberty at the slow and fast corners |
| `make top-place`, `make top-final` | placed and routed top with its GDS in `build/thc_top/results/` |
| `make check-flat-timing check-clock-gating check-xprop check-scan-shift check-power` | the project's own checks, each ending in one CHECK line |
