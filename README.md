# Saloum-THC

Saloum-THC is the thermal placement corrector of a variable-shaped-beam mask writer. It keeps a
32 x 32 two-layer thermal model of the plate under the 524 um window that follows the beam, bins
the energy of every shot into it, sweeps the grid once per time step with four identical
hardened tiles, and moves every shot by the expansion interpolated at its position, one shot
every two cycles at 137.5 MHz. It is built on IHP SG13G2 with ten single-port SRAMs.

![Routed top level with its four tiles and ten SRAMs](runs/img/thc_top_routed.png)

*Routed top, run top-flow-20: the SRAM rows in yellow, strip T between them, strip F under the state row, the four tiles along the south and the shot outputs in the east column.*

The documents are in `doc/`: the specification, the interface, the floorplan, clocking and test,
the integration notes and the design review table. Run records are in `runs/`.

## Targets and results

Timing figures are from `signoff run` (extracted parasitics, 5% on-chip variation) unless the
row says otherwise. Power figures are from the project's own check on the routed netlists at
the typical corner.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, tile, slow corner | 137.5 MHz (7.272 ns) | setup slack +0.183 ns | `tile-flow-6` |
| Compute clock, top, slow corner | 137.5 MHz | setup slack -0.013 ns, one endpoint | `top-flow-20` |
| Hold, fast corner | 0 ns at least | tile +0.039 ns; top -0.018 ns, one scan shift endpoint | `tile-flow-6`, `top-flow-20` |
| Flat timing over both levels (own check) | setup and hold met | setup -0.028 ns, hold -0.051 ns | `top-flow-20` with `tile-flow-6` |
| Skew, compute domain (own check, flat) | 0.7 ns at most | 0.527 ns at slow, 0.301 ns at fast | `top-flow-20` with `tile-flow-6` |
| Shot rate | one per 2.0 cycles | 2.0 | bench `workload` |
| Shot latency | 12 cycles at most | 12 | bench, all runs |
| Sweep length | 300 cycles at most | 286 | bench `workload` |
| Tile utilization | 58% | 58.7% routed | `tile-flow-6` |
| Outline | 3.5:1 | 3902.4 x 1115.0 um, 3.50:1 | `top-flow-20` |
| Channels between tiles | 30 um at most | 29.76 um | `top-flow-20` |
| Global-route overflow, router violations | 0 | 0 and 0 at both levels | `tile-flow-6`, `top-flow-20` |
| Flops behind clock gates (own check) | 90% at least | 99.8% of the whole design, 99.5% at the worst level | `top-flow-20` with `tile-flow-6` |
| Static IR drop, tile | 1% | 0.14% | `tile-flow-6` |
| Static IR drop, top | 2% | 0.16% | `top-flow-20` |
| DRC and LVS | clean | clean at both levels (the top with the tiles and SRAMs as black boxes) | `tile-flow-6`, `top-flow-20` |
| Mutants caught | 85% at least | top 28 of 30, tile 30 of 30 | bench, RTL of `top-flow-20` |
| Idle power (own check) | 15% of full load at most | 10.4% (18.5 of 178.0 mW, typical corner) | `top-flow-20` with `tile-flow-6` |
| Partial-load power (own check) | 55% of full load at most | 58.9% (104.8 mW) | `top-flow-20` with `tile-flow-6` |

The design is not signed off. The tile gives SIGNOFF PASS (`tile-flow-6`). The top
(`top-flow-20`) misses one setup and one hold endpoint by less than 20 ps, one SRAM input slew
and three capture flops over their load, and the project's own flat timing and partial-load
power checks fail. Each miss stands in `signoff/pending` with its figure and cause. Not run on
the top: the kit's antenna deck in the stricter form that counts diodes, so nets into the tiles,
whose abstract has no antenna data, rest on the diodes placed at every tile input.

## RTL freeze

The RTL is frozen at commit ae1e5f4 ("Displacement feeder: buffer select registered next to its
ports"). From there on CI also runs coverage.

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
clean checkout of commit c8c853f it took 9 minutes on this machine, with the committed thread
settings; the top's mutants set the time.

## Building

| Target | Result |
|---|---|
| `make tile-final` | routed tile and its GDS in `build/thc_tile/results/` |
| `make tile-abstract` | tile LEF and Liberty at the slow, fast and typical corners, one session each |
| `make top-place`, `make top-final` | placed and routed top with its GDS in `build/thc_top/results/` |
| `make handoff` | hand-off views in `build/handoff/`: GDS, LEF, netlist, SPEF, Liberty at the slow and fast corners, the constraints of both modes and the power figures |
| `make signoff` | both levels rebuilt to GDS, `signoff run` on each, then the project's own checks; it fails unless every one passes |
| `make checks check-power check-topmetal2` | the project's own checks, each ending in one CHECK line |
| `make checks-bad` | each own check run on a broken input, where it must fail |
