Saloum-THC
==========

Saloum-THC is the thermal placement corrector of the mask writer's shot-processing path. It
models the heating of the plate under a 524 um window that follows the beam, on a 32 x 32 grid
of nodes with a resist and a substrate temperature each, and moves every shot by the thermal
expansion that the model predicts at its position.

Four identical hardened tiles (thc_tile) sweep the grid once per time step, one band of eight
rows each, at one node per cycle. The top (thc_top) bins the energy of each shot into its
node, interpolates the displacement at the shot's position and corrects one shot every two
cycles. Ten SRAM macros hold the state, the energy and the displacement. The compute clock runs
at 137.5 MHz on IHP SG13G2, and the coefficients are written over AHB-Lite on a 50 MHz fabric
clock.

Documents
---------

- Saloum-THC specification: arithmetic, time steps, memories, tiles, schedules, crossings,
  resets, clocks and power.
- Saloum-THC interface: ports, registers, AHB-Lite transfers, and the outcome wherever two
  requests meet.
- Saloum-THC floorplan: outline, strips, tile size, pins, SRAM timing and power grid.
- Saloum-THC clocking and test: clock trees, crossings, resets, modes, scan and clock
  gating.
- Saloum-THC design review: the failing cases found in the plan, their fixes and the runs
  that cover them.
- Saloum-THC integration notes: views, pins, supply, clocks, programming and latency for the
  chip.
