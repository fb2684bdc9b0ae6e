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

Operating point
---------------

The three attempts above were judged at the testbench's coefficient set, a_R = 900, a_S = 700,
c = 600, k_R = 30, k_S = 20, shift 17. That set was chosen to exercise the arithmetic, and it
spreads heat about thirty times faster than the plate. The specification now states the set at
which the power figures hold (section "Operating point"): a_R = a_S = 30 from the diffusivity
of fused silica, the step and the node pitch, c = 120 and k_S = 120 from two layers of
8.192 um, k_R = 0, and shift 18, the smallest shift at which no node saturates in the full-load
workload (at shift 17 a node reaches 65535 in step 17). The old set keeps its place in every
sign-off run of the testbench and, as the high-diffusion set, in the power check (runs
hd_workload and hd_partial).

At the operating point the heat of the partial load stays in its quarter of the window. The
reference model gives, over the settled window of 10 steps (``make operating-point`` for the
operating point, the same trace by hand for the other set):

.. list-table::
   :header-rows: 1

   * - Set
     - Window opens after step
     - Nonzero nodes
     - Nodes changed per sweep
   * - Operating point
     - 63
     - 358.9
     - 356.5 (34.8%)
   * - High-diffusion set
     - 123
     - 995.1
     - 929.8 (90.8%)

Band 3 holds no heat in the settled window at the operating point, and bands 0 to 2 are never
quiet. (The figure of 988 nonzero nodes given above for the high-diffusion set came from an
earlier version of the partial run; the run now reports 995.1.)

Results at both sets
--------------------

From the release 1.1 run of ``make signoff`` (top-flow-26 with tile-flow-7, typical corner):

.. list-table::
   :header-rows: 1

   * - Run
     - Set
     - Window
     - Standard cells
     - Ratio
     - Limit
   * - workload
     - operating point
     - 0.55 to 109.93 us
     - 166.8 mW
     - 
     - 
   * - idle (from reset)
     - operating point
     - 0.55 to 84.33 us
     - 19.7 mW
     - 11.8%
     - 15%
   * - blanked (after traffic)
     - operating point
     - 766.11 to 794.03 us
     - 18.6 mW
     - 11.2%
     - 15%
   * - partial (settled)
     - operating point
     - 147.11 to 170.43 us
     - 93.6 mW
     - 56.1%
     - 55%
   * - hd_workload
     - high-diffusion
     - 0.55 to 109.93 us
     - 179.1 mW
     - 
     - 
   * - hd_partial (settled)
     - high-diffusion
     - 286.73 to 310.05 us
     - 161.3 mW
     - 90.1%
     - 55%

The high-diffusion figures equal those of release 1.0, as they must, since the layouts and
the runs are the same. The check ends with::

   CHECK power FAIL blanked=11.2% idle=11.8% partial=56.1% hd_partial=90.1%

By part of the clock network (mW):

.. list-table::
   :header-rows: 1

   * - Part
     - workload
     - idle
     - blanked
     - partial
     - hd_workload
     - hd_partial
   * - Top, clock trunk
     - 11.272
     - 11.272
     - 11.272
     - 11.272
     - 11.272
     - 11.272
   * - Top, clock gates
     - 0.534
     - 0.261
     - 0.257
     - 0.441
     - 0.540
     - 0.482
   * - Top, gated trees
     - 24.847
     - 1.597
     - 0.438
     - 16.156
     - 25.562
     - 18.976
   * - Top, data
     - 16.157
     - 0.872
     - 0.879
     - 10.999
     - 18.159
     - 11.850
   * - Tiles, clock trunk
     - 5.371
     - 5.371
     - 5.371
     - 5.371
     - 5.371
     - 5.371
   * - Tiles, clock gates
     - 0.512
     - 0.311
     - 0.311
     - 0.426
     - 0.511
     - 0.507
   * - Tiles, gated trees
     - 78.654
     - 0.004
     - 0.004
     - 35.434
     - 78.241
     - 81.275
   * - Tiles, data
     - 29.470
     - 0.061
     - 0.076
     - 13.498
     - 39.428
     - 31.585
   * - Total
     - 166.810
     - 19.747
     - 18.606
     - 93.590
     - 179.079
     - 161.311

At the operating point the tiles' gated trees and data fall to 45% of full load at partial
load, against 104% and 80% at the high-diffusion set. The top's gated trees and data stay at
65% to 68%, since the shot path runs at half rate and the state feeders read every word of
every band. The ungated trunks, 16.6 mW, are 10% of full load at any load.

Sensitivity
-----------

``make operating-point`` runs the partial load at the operating point with each uncertain
coefficient halved and doubled (k_R, which is zero, at one and two LSBs), and estimates each
partial ratio from the release run's breakdown: the tiles' gated trees and data of the partial
run are scaled by the variant's count of changed nodes, and the rest is kept. At full load
nearly every node changes at any of these sets, so the full-load figure is taken as it stands.

.. list-table::
   :header-rows: 1

   * - Variant
     - Window opens after step
     - Nodes changed per sweep
     - Partial ratio (estimate)
   * - Operating point
     - 63
     - 356.5 (34.8%)
     - 56.1% (measured)
   * - a_R = a_S = 15
     - 41
     - 322.2 (31.5%)
     - 53.3%
   * - a_R = a_S = 60
     - 43 (the count then moves from 366 to 386 in the window, which fails the run)
     - 366.1 (35.8%)
     - 56.9%
   * - c = 60
     - 60
     - 357.4 (34.9%)
     - 56.2%
   * - c = 240
     - 72
     - 354.9 (34.7%)
     - 56.0%
   * - k_S = 60
     - 63
     - 357.8 (34.9%)
     - 56.2%
   * - k_S = 240
     - 64
     - 348.9 (34.1%)
     - 55.5%
   * - k_R = 1
     - 63
     - 356.4 (34.8%)
     - 56.1%
   * - k_R = 2
     - 63
     - 356.3 (34.8%)
     - 56.1%

The ratio depends little on c, k_R and k_S, because the heat stays in the quarter at all of
them, and it stays within 53% to 57% over the whole range. Halving the diffusion keeps the heat
closer still. Doubling it lets the nonzero count creep for longer than the testbench's settling
rule allows, and the run fails its window check; its figures are taken over the window all the
same. So the miss at the operating point does not hang on the uncertain assumptions.

Next gating step
----------------

At the operating point partial load reads 56.1%, so one more gate is needed. The breakdown shows
where the power goes: the tiles of bands 0 and 1 draw 72% of their full-load power with about
60% of their columns warm, tile 2 40% and tile 3 9%. A band whose state is zero, whose
neighbours' facing edge rows are zero and that has no energy binned could skip its sweep with
its tile's root clock gate closed, and a column could be skipped on the same test. The reference
model counts both in the settled partial window (``make operating-point``), and the estimate
drops each skipped band or column to idle:

.. list-table::
   :header-rows: 1

   * - Band
     - Quiet in the window's sweeps
     - Quiet columns (of 32)
     - Tile above idle (mW)
     - State feeder above idle (mW)
   * - 0
     - 0%
     - 12.0
     - 18.861
     - 2.207
   * - 1
     - 0%
     - 12.0
     - 19.036
     - 2.235
   * - 2
     - 0%
     - 12.0
     - 9.989
     - 1.734
   * - 3
     - 100%
     - 32.0
     - 1.095
     - 1.428

A band skip that closes the tile's root clock gate and stops the band's state reads fires
only for band 3 and saves about 2.5 mW, which gives 54.6%. A skip of quiet columns (a column
whose sweep would write only zeros over zeros, because it and its two neighbours are zero over
the band and the facing edge rows and no energy was binned into it) fires for columns 20 to 31
of bands 0 to 2 as well, 68 band-columns in all. Taking each at what a column of the quiet band
3 costs today (0.079 mW), it saves about 5.4 mW, which gives 52.9%. Both are estimates that
assume a skipped column or band costs nothing above idle.

Either would bring the partial ratio under 55% by the estimate, the column skip with a
margin of about two points. Neither is built, because the RTL is frozen for this release, and
the miss stays in the pending list. The column skip is the step that the data support: it
needs the sequencer to skip the feed and write of quiet columns and the tile to hold its clock
for them, and a later release should build it with the testbench locked.
