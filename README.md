# Saloum-THC

Saloum-THC is the thermal placement corrector of a variable-shaped-beam mask writer. It keeps a
32 x 32 two-layer thermal model of the plate under the 524 um window that follows the beam, bins
the energy of every shot into it, sweeps the grid once per time step with four identical
hardened tiles, and moves every shot by the expansion interpolated at its position, one shot
every two cycles at 137.5 MHz. It is built on IHP SG13G2 with ten single-port SRAMs.

![Routed top level with its four tiles and ten SRAMs](runs/img/thc_top_routed.png)

*Routed top, run top-flow-29 (drawn by `flow/picture.py`): the SRAM rows at the north, strip T between them, strip F under the
state row, the four tiles along the south and the shot outputs in the east column.*

The documents are in `doc/`: the specification, the interface, the floorplan, clocking and test,
the integration notes and the design review table. Run records are in `runs/`.

## Targets and results

Timing figures are from `signoff run` (extracted parasitics, 5% on-chip variation) unless the
row says otherwise. Power figures are from the project's own check on the routed netlists at
the typical corner, over the bench's windows, at the operating point of the specification
(section "Operating point") unless the row names the high-diffusion set. Every figure comes from
the release 1.4 run: one `make signoff` from a clean checkout of b63e589 (run record "Release
1.4"), which rebuilt tile-flow-7 byte for byte and built top-flow-29. The mutant counts come
from the function checks of that run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, tile, slow corner | 137.5 MHz (7.272 ns) | setup slack +0.165 ns | `tile-flow-7` |
| Compute clock, top, slow corner | 137.5 MHz | setup slack +0.080 ns | `top-flow-29` |
| Hold, fast corner | 0 ns at least | tile +0.013 ns, top +0.059 ns | `tile-flow-7`, `top-flow-29` |
| Flat timing over both levels (own check) | setup and hold met | setup +0.106 ns, hold +0.035 ns | `top-flow-29` with `tile-flow-7` |
| Skew, compute domain (own check, flat) | 0.7 ns at most | FAIL, listed miss: 1.654 ns at slow and 0.763 ns at fast over every clk sink, the ten SRAM clock pins included (0.650 and 0.343 ns over the flops alone) | `top-flow-29` with `tile-flow-7` |
| Clock-pin slew, typical | 150 ps at most | tile passes; top 103 ps | `tile-flow-7`, `top-flow-29` |
| Data-pin slew, slow | Liberty limits, and 0.595 ns at the SRAM inputs | pass at both levels | `tile-flow-7`, `top-flow-29` |
| Shot rate | one per 2.0 cycles | 2.0 | bench `workload` |
| Shot latency | 12 cycles at most | 12 | bench, all runs |
| Sweep length | 300 cycles at most | 286 | bench `workload` |
| Corrected shots after skipped step starts | as specified | pass, with the first shot in steps 4 to 11 after a compute reset and after 233 and 487 skipped step starts (design review, case 24) | bench `late_start` |
| Set that step 0 runs after two quick compute resets with a COMMIT between | the set committed last | pass at both parities of the request toggle (design review, case 25) | bench `reset_pair`, and `resets` |
| Tile utilization | 58% | 59.2% routed | `tile-flow-7` |
| Outline | 3.5:1, 4,360,000 um2 at most | 3902.4 x 1115.0 um, 3.50:1 | `top-flow-29` |
| Tile outline | 525,000 um2 at most | 880.32 x 589.68 um (519,107 um2) | `tile-flow-7` |
| Global-route overflow, router violations | 0 | 0 and 0 at both levels | `tile-flow-7`, `top-flow-29` |
| Flops behind clock gates (own check) | 90% at least | 99.8% of the design, 99.4% at the worst level | `top-flow-29` with `tile-flow-7` |
| Static IR drop, tile | 1% | 0.11% | `tile-flow-7` |
| Static IR drop, top | 2% | 0.16% | `top-flow-29` |
| DRC, LVS, antennas | clean | DRC, LVS and the kit's antenna deck clean at both levels (the top with the tiles and SRAMs as black boxes); strict antenna deck on the merged top: no gate over ratio 220, one gate at 202.7 stands (its two markers) | `tile-flow-7`, `top-flow-29` |
| Mutants caught | 85% at least | top 28 of 30 and 18 of 20 in control logic, tile 30 of 30 and 16 of 20; every survivor is proved to change no output (`make proofs`) | `signoff run` in the release 1.4 run |
| Idle power (own check) | 15% of full load at most | 11.2% from reset and 11.3% after traffic (18.8 and 18.8 of 167.4 mW) | `top-flow-29` with `tile-flow-7` |
| Partial-load power (own check) | 55% of full load at most | 56.2% (94.1 mW, settled window), listed miss | `top-flow-29` with `tile-flow-7` |
| Partial-load power, high-diffusion set (own check) | 55% of full load at most | 90.0% (161.7 of 179.7 mW), listed miss | `top-flow-29` with `tile-flow-7` |

## Status

In the release 1.4 run both levels give SIGNOFF PASS: the tile (`tile-flow-7`) with 28 checks
and the top (`top-flow-29`) with 30, DRC, LVS and the record among them (the lock check reads
not applicable in a clean checkout with no lock beside it, and passes in the project's
checkout). Every testbench run passes, with `reset_pair` and `late_start` among them. The
strict antenna deck finds no gate over ratio 220 on the merged top: the tile's abstract gives
an output pin diffusion area only where the tile joins its driver on the pin's layer or below,
so the top's antenna repair and the timing ECO's end test judge the nets that tile outputs
drive as the strict deck does (run record "Top-flow-29"). The design is still not signed off,
because three of the project's own checks fail (flat timing on the skew, power at both sets,
and the port timing of the hand-off views):

- The skew of the compute domain, counted over every clk sink with the ten SRAM clock pins,
  is 1.654 ns at slow and 0.763 ns at fast against 0.7 ns. The top's tree hangs each SRAM
  clock pin one stage ahead of its registers, so that the read data leave the macro early.
  Over the flops alone the skew is 0.650 and 0.343 ns. No new tree has been tried.
- At the operating point partial-load power is 56.2% of full load against 55%. The heat
  stays in its quarter of the window and 35% of the nodes change per sweep, but the tiles of
  bands 0 and 1 still draw 72% of their full-load power, and the clock trunks, the shot path
  at half rate and the state feeders add the rest. The reference model puts a band skip
  (a quiet band's tile and state reads stopped) at about 54.6% and a skip of quiet columns at
  about 52.9% (`make operating-point`, run record "Partial-load and idle power"). Neither is
  built yet. Releases 1.2 to 1.4 each change only one fault, and the power work follows in a
  release of its own.
- At the testbench's high-diffusion set, whose heat spreads about thirty times faster than the
  plate's, partial-load power is 90.0% of full load against 55%. That set stays in the
  power check beside the operating point.
- The top's Liberty views, timed in a wrapper against the hand-off netlist with its
  parasitics, differ by more than 0.1 ns at some ports. At slow they read output hold up to
  1.92 ns and input hold up to 0.51 ns optimistic (release 1.4 run), while
  clock-to-output is within 0.1 ns at every port. The views come from OpenSTA's
  write_timing_model, which keeps one delay table per arc and no on-chip variation in its
  constraint tables. The integration notes give the figures, and hold at the chip level needs
  the netlist and its parasitics.

Each stands in `signoff/pending` with its figures and cause. The other own checks pass on the
release layouts (clock gating, X after reset, scan shift, TopMetal2, the strict antenna deck,
both floorplan checks, the proofs, the feed protocol check in the twelve runs, `late_start` and
`reset_pair` alone and the operating point's saturation bound). Flat timing meets setup
(+0.106 ns) and hold (+0.035 ns) and fails only on the skew.

The mutants of the top and the tile that survive the testbench are all proved to change no
output (`make proofs`, run record "Mutant proofs and new tests"). Most proofs assume the tile
feed protocol of the specification. The design keeps it in the twelve testbench runs
(`make check-feed-protocol`), and proof `top_protocol` shows it on the whole top by
k-induction, with the SRAMs as free inputs and scan off (run record "Clock-gate enables and
decodes after case 24").
The top meets timing only after a scripted ECO stage on the routed database (`make top-eco`,
`flow/top/eco.tcl`), which repairs on the extracted parasitics at sign-off's scale, one round
per session, buffers a clock leaf whose registers see too much slew and gives a slow SRAM input
a stronger driver, and fails if the router's antenna check finds a violation after its repair.
Its reroute of every signal net cost 0.11 ns of setup against its own repair in top-flow-28 and
0.04 ns in top-flow-29, which keeps 0.080 ns at sign-off. The run records "Top closure after
top-flow-20", "Top-flow-27", "Top-flow-28" and "Top-flow-29" give the causes and the figures.

## Release 1.4

Release 1.4 is commit b63e589. It mends the antenna data of the tile's output pins: the tile's
abstract gave every output pin the diffusion area of its driver, which the top's router reads
as joined on every layer, while inside the tile 45 of those nets reach their pin only over a
higher metal. So the router passed a gate that a tile output drives over a long lower-metal
wire with its diode joined only above, and the strict antenna deck found the nor4 _33566_ of
release 1.3 at ratio 460.4. An output pin now carries the diffusion area only where the
block's wiring of its net stays on the pin's layer or below (the top's hand-off LEF too), the
top's timing ECO fails on any antenna violation left after its repair, and the top's
synthesis stage hashes the tile's LEF. The RTL, the constraints and the tile's layout are those
of 1.3 (run record "Top-flow-29").

Its `make signoff` ran once from a clean checkout of b63e589 with `build/` a fresh link and took
2 hours 40 minutes on this machine (run record "Release 1.4"). The tile came out byte for byte as
tile-flow-7. The top's pins are those of release 1.3, each in the same place; its LEF differs
only in the diffusion areas of 75 output and 12 input pins, which it no longer gives. The
commits after b63e589 add only the run records, the documents, the figures of the pending list,
the layout picture and a corrected comment in `flow/top/antenna_diodes.tcl`, which reruns the
top from global routing. On the development build that rerun gave a routed database identical to
the release's (SHA-256 bfcbe48c...), so the stages after it were not redone.

`signoff run --release` ran on the release 1.4 build beside its `make signoff` (the tile from
14:26, the top from 15:00, once each level's sign-off had ended) and gave SIGNOFF PASS at both
levels (28 checks on the tile, 30 on the top). It judges only sign-off's own checks, so the own
checks that fail above still stand open, and the design is not signed off.

Release 1.3 is commit 7701598, with the mend of the configuration crossing (design review,
case 25) and the timing ECO's checks of hold, the Liberty limits and the SRAM input slew (run
records "Top-flow-28" and "Release 1.3").

## Release 1.2

Release 1.2 is commit 6c971af. It fixed the sweep counter's clock gate (design review, case 24)
and made run `late_start` one of the twelve testbench runs. Its top missed hold at fast by
0.004 ns at one input and the SRAM input slew at two pins, both from its timing ECO (run
records "Top-flow-27" and "Release 1.2").

## Release 1.1

Release 1.1 is commit c8fa5b2, with the RTL, constraints and flow of release 1.0 and the
operating point of the power figures (run record "Release 1.1"). Both levels gave SIGNOFF PASS,
and it held the fault of case 24. Release 1.0 is commit 8c05041, built by a `make signoff` that
was fast-forwarded twice while it ran (run record "Release 1.0").

## RTL freeze

The RTL is frozen at commit 3dc533b ("Configuration crossing: a transfer whose request was open
when rst_n was released is captured but never taken as the answer"). That commit is the one RTL
change since release 1.2, whose RTL was frozen at 384342a. In `rtl/thc_cfg_sync.sv` it adds
three flops (released[2:0]) that rise one after the other from the release of rst_n, and takes
a capture as the answer only once released[2] is high, because an answer loaded for an earlier
rst_n could otherwise start step 0 with a replaced set (design review, case 25). The tile's RTL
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
again alone with the feed protocol monitor (`make check-late-start`), and so does run
`reset_pair` (`make check-reset-pair`). The flow takes the tile, the main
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
clean checkout of commit be833a4 it took 14.6 minutes on this machine at nice 19 beside the
release 1.4 run, with the committed thread settings (run record "Landing checks in less time").
The top's mutants set the time.

## Building

| Target | Result |
|---|---|
| `make tile-final` | routed tile and its GDS in `build/thc_tile/results/` |
| `make tile-abstract` | tile LEF and Liberty at the slow, fast and typical corners, one session each |
| `make top-place`, `make top-eco`, `make top-final` | placed, routed and ECO-repaired top with its GDS in `build/thc_top/results/` |
| `make handoff` | hand-off views in `build/handoff/`: GDS, LEF with antenna data, netlists, SPEF of both levels at slow, fast and typical, Liberty at the slow and fast corners, the constraints of both modes and the power figures, then `make handoff-check` reads each view back |
| `make signoff` | the tile and its views, then the top's flow, then both sign-off runs and every own check side by side (`SIGNOFF_JOBS`, default 3), with the power check's six simulations first and in a make of their own (`SIGNOFF_POWER_JOBS`, default 6); each part records its outcome in `build/signoff/status/`, the SHA-256 of the results go to `build/signoff/sha256.txt`, and it fails unless every part passes. From a clean checkout it took 2 hours 40 minutes for release 1.4 |
| `make checks check-power check-topmetal2 check-antenna-strict` | the project's own checks, each ending in one CHECK line |
| `make operating-point` | the operating point's saturation bound and the partial load's sensitivity to its coefficients, from the reference model in RTL runs; with the power check's summary, the partial ratio estimated for each variant and for a band skip |
| `make check-late-start` | testbench run `late_start`, every case, with the feed protocol monitor (design review, case 24) |
| `make check-reset-pair` | testbench run `reset_pair`, at both parities of the request toggle, with the feed protocol monitor (design review, case 25) |
| `make correlation` | endpoint slacks of the routed top with the flow's parasitics against sign-off's capacitance scale |
| `make checks-bad` | each own check, each proof and each hand-off read-back run on a broken input, where it must fail |
| `make proofs` | property proofs that settle the surviving mutants, on one or two tiles, on the sequencer with its feeders or on the whole top (SymbiYosys, PDR or k-induction), each ending in one PROOF line |
| `make check-feed-protocol` | the tile feed protocol and the tiles' lockstep, monitored in all twelve testbench runs |
| `make proof-top-protocol` | the same protocol as a proof on the whole top, by k-induction on z3 (part of `make proofs`) |
