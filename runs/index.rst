Run table
=========

One line per decisive run. Slack figures are at the slow corner for setup and the worst corner
for hold, from the flow's own reports, except in runs whose stage names a sign-off run, where
they are sign-off's. Records: first synthesis and the tile count, tile placement and routing,
top first placement, top scan, clock tree and routing, top clock skew trial, top after
re-pipelining, first sign-off runs of both levels, flow against sign-off timing, antennas across the tile
edges, top closure after top-flow-20 (with the timing ECO of top-flow-26), partial-load power
(with the operating point), CI, release 1.0, mutant proofs and new tests, release 1.1, run late_start on release 1.1 and on the fix,
clock-gate enables and decodes after case 24, top-flow-27, release 1.2, top-flow-28, release 1.3, top-flow-29, release 1.4. ``signoff.csv`` holds the figures that
``signoff run --record`` wrote for the layouts in the last rows.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - tile-flow-1
     - thc_tile
     - placement
     - -0.80
     - 
     - 
     - 
     - 
     - 
   * - tile-flow-3
     - thc_tile
     - GDS, sign-off
     - +0.346
     - 0
     - +0.024
     - 0
     - 0
     - 292,463
   * - top-flow-1
     - thc_top
     - global route
     - 
     - 
     - 
     - 1,784
     - 
     - 
   * - top-flow-2
     - thc_top
     - global route
     - -0.183
     - -0.530
     - -0.77 (before repair)
     - 0
     - 
     - 454,100
   * - top-flow-13
     - thc_top
     - GDS
     - -1.13
     - -39.3
     - -0.21
     - 0
     - 0
     - 550,625
   * - top-skew
     - thc_top
     - global route
     - -2.011 (before repair)
     - 
     - -0.181
     - 0
     - 
     - 
   * - top-flow-14
     - thc_top
     - placement
     - -0.14
     - -0.59
     - 
     - 
     - 
     - 
   * - tile-flow-4
     - thc_tile
     - GDS
     - +0.08
     - 0
     - 
     - 0
     - 
     - 
   * - top-flow-15
     - thc_top
     - GDS
     - +0.001
     - 0
     - -0.21
     - 0
     - 0
     - 
   * - top-flow-16
     - thc_top
     - GDS, sign-off
     - -0.099
     - -0.194
     - +0.009
     - 0
     - 0
     - 579,969
   * - tile-flow-5
     - thc_tile
     - GDS, sign-off
     - -0.282
     - -0.282
     - +0.018
     - 0
     - 0
     - 300,989
   * - tile-flow-6
     - thc_tile
     - GDS, sign-off
     - +0.183
     - 0
     - +0.039
     - 0
     - 0
     - 298,716
   * - top-flow-17
     - thc_top
     - GDS, sign-off timing
     - -0.605
     - -7.353
     - +0.019
     - 0
     - 
     - 
   * - top-flow-18
     - thc_top
     - global route, stopped
     - 
     - 
     - 
     - not converging
     - 
     - 
   * - top-flow-19
     - thc_top
     - GDS, sign-off timing
     - -0.665
     - -9.367
     - 
     - 0
     - 0
     - 
   * - top-flow-20
     - thc_top
     - GDS, sign-off
     - -0.013
     - -0.013
     - -0.018
     - 0
     - 0
     - 587,838
   * - tile-flow-7
     - thc_tile
     - GDS, sign-off
     - +0.165
     - 0
     - +0.013
     - 0
     - 0
     - 301,448
   * - top-flow-21
     - thc_top
     - global route, stopped
     - -0.77 (before repair)
     - 
     - 
     - GRT-0232 after repair
     - 
     - 
   * - top-flow-22
     - thc_top
     - GDS, sign-off (make signoff, clean checkout)
     - -1.328
     - -2.41
     - +0.024
     - 0
     - 0
     - 595,183
   * - top-flow-23
     - thc_top
     - GDS, sign-off
     - -0.357
     - -0.628
     - +0.037
     - 0
     - 0
     - 594,011
   * - top-flow-24
     - thc_top
     - GDS, flat timing only
     - -0.657 (flat)
     - -1.059 (flat)
     - +0.016 (flat)
     - 0
     - 0
     - 
   * - top-flow-25
     - thc_top
     - detailed route, stopped
     - 
     - 
     - 
     - 0
     - 193 (router, iteration 13)
     - 
   * - top-flow-26
     - thc_top
     - GDS, sign-off (make signoff, clean checkout; timing ECO on top-flow-23's database)
     - +0.241
     - 0
     - +0.034
     - 0
     - 0
     - 594,123
   * - top-flow-27
     - thc_top
     - GDS, sign-off (make signoff, clean checkout, release 1.2; timing ECO in two rounds)
     - +0.121
     - 0
     - -0.004
     - 0
     - 0
     - 599,117
   * - top-flow-28
     - thc_top
     - GDS, sign-off (make signoff, clean checkout, release 1.3; timing ECO in one round)
     - +0.0145
     - 0
     - +0.058
     - 0
     - 0
     - 596,239
   * - top-flow-29
     - thc_top
     - GDS, sign-off (make signoff, clean checkout, release 1.4; timing ECO in one round, antenna data of the tile's outputs)
     - +0.080
     - 0
     - +0.059
     - 0
     - 0
     - 596,234
