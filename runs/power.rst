Partial-load and idle power
===========================

The specification asks for standard-cell power at partial load (half the shot rate, confined
to a quarter of the window) of at most 55% of full load, and at idle of at most 15%. Two
earlier attempts gated the tile's arithmetic on zero operands and clocked the delay line by
pairs of positions with zero flags. They took the partial figure from 66.4% to 58.9%, measured
over the first 36 steps of the partial run.

Settled window
--------------

The 36-step window ended while the heat of the partial load was still spreading. The partial
run now counts the nonzero nodes of the reference model after every step and opens its window
once the last 20 counts lie within 1% of their mean: step 123 at the bench's seed, with about
988 of the 1,024 nodes nonzero. The window lasts 10 steps and must meet the same bound.

The reference model, instrumented for one measurement (not committed), shows why. From sweep
105 on, every node of bands 0 to 2 is nonzero, and the number of nodes whose R or S changes in a
sweep stays high up to step 400:

.. list-table::
   :header-rows: 1

   * - Band
     - Nonzero at step 36
     - Nonzero settles at sweep
     - Nodes changed per sweep, sweeps 105 to 400 (mean of 256)
     - Band reads energy
   * - 0
     - about 200
     - 86
     - 236.7
     - 100%
   * - 1
     - about 208
     - 80
     - 248.9
     - 100%
   * - 2
     - about 191
     - 105
     - 242.5
     - 82%
   * - 3
     - about 24
     - about 220
     - 176.4
     - 0%

At the testbench's coefficients (a_R = 900, k_R = 30, k_S = 20) the heat of a quarter of the
window diffuses over the whole grid, and rounding half up keeps every warm node moving by a few
LSBs in every sweep. The sweep then costs about as much at partial load as at full load, while
only the shot path follows the rate.

Third attempt: skip what has not changed
----------------------------------------

Gating on zero cannot hold on such a grid, so we specified a skip of whatever has not changed
since the last sweep and evaluated it in the reference model before building it. A band may
skip sweep k, leaving its state bank and displacement buffer unwritten, when in sweeps k-1 and
k-2 it changed no node and read no energy, the facing edge rows of its neighbours did not
change, no energy was binned for it in E_(k-1) and the coefficient set is the same. Two sweeps
are needed because the displacement of sweep k is computed from X_(k-1), and the buffer that it
would overwrite holds D_(k-2). A finer rule applies the same test to each column of eight nodes.

The model checked every skip that the rules allowed against the values the sweep would have
written. No skip was wrong, in partial, workload, residue and an idle-after-traffic run, two
seeds each. But the rules skip nothing where it matters:

.. list-table::
   :header-rows: 1

   * - Rule
     - Settled partial window (sweeps 105 to 400)
     - Workload (48 sweeps)
   * - Band skip
     - 0.00% of band-sweeps in every band
     - 0.00%
   * - Column skip
     - 0.03%, 0.02%, 0.05% and 0.98% for bands 0 to 3
     - 0.15%

A skip that never fires would only add logic, so it was not built and the specification and
RTL are unchanged. The partial ratio stays missed, with the figure below.

Power by unit and clock network
-------------------------------

The power check now breaks each run down by unit and by part of the clock network. On the
routed netlists of top-flow-20 with tile-flow-6 (typical corner, mW, the old 36-step partial
window):

.. list-table::
   :header-rows: 1

   * - Part
     - Workload
     - Idle
     - Partial (36 steps)
   * - Top, ungated clock trunk
     - 10.80
     - 10.80
     - 10.80
   * - Top, clock gates
     - 0.54
     - 0.26
     - 0.45
   * - Top, gated clock trees
     - 25.56
     - 1.57
     - 16.45
   * - Top, data
     - 18.43
     - 0.88
     - 10.02
   * - Tiles, ungated clock trunk
     - 4.66
     - 4.66
     - 4.66
   * - Tiles, clock gates
     - 0.51
     - 0.31
     - 0.44
   * - Tiles, gated clock trees
     - 77.27
     - 0.00
     - 43.84
   * - Tiles, data
     - 40.20
     - 0.06
     - 18.13

The tiles' gated trees and data are two thirds of full-load power, and at partial load they
follow the number of warm nodes, not the shot rate. The ungated trunks (15.5 mW) are most of
idle power. With RTL activity on the synthesized top (an estimate), the settled partial window
reads 89.3% of full load, and blanked (idle after traffic) 3.3%.

Idle after traffic
------------------

The blanked run heats the grid with the workload's traffic for ten steps, blanks the beam and
opens its window at the first skipped step once the steady skip holds. That takes 382 steps
(0.89 ms): until then the grid still sweeps at about full power.

Results on the final layouts
----------------------------

From the clean run of ``make signoff`` (top-flow-22 with tile-flow-7, typical corner):

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Standard cells
     - Ratio
     - Limit
   * - workload
     - 0.55 to 109.93 us
     - 179.1 mW
     - 
     - 
   * - idle (from reset)
     - 0.55 to 84.33 us
     - 19.8 mW
     - 11.1%
     - 15%
   * - blanked (after traffic)
     - 915.04 to 942.96 us
     - 18.7 mW
     - 10.4%
     - 15%
   * - partial (settled)
     - 286.73 to 310.05 us
     - 161.3 mW
     - 90.1%
     - 55%

By part of the clock network, the tiles' gated trees draw 81.3 mW at partial load against
78.2 mW at full load, and the tiles' data 31.6 against 39.4 mW: the settled grid keeps every
tile as busy as full load does. The ungated trunks (11.3 mW at the top, 5.4 mW in the tiles)
are most of both idle figures. top-flow-23 was not simulated for power; it differs from
top-flow-22 only in the buffering and sizing of the repair.

The partial ratio stays in the pending list with this figure. Three attempts have been made:
the operand zero hold, the clocking of the delay line by pairs of positions with zero flags,
and the skip of unchanged bands or columns, which the model shows would never fire on the
settled grid. What limits it is the load itself: at the testbench's coefficients the grid does
not stay cold at partial load, so the sweep does the same work as at full load.
