Top closure after top-flow-20
=============================

top-flow-20 missed sign-off by one setup endpoint (-0.013 ns, the feed-data gate enable of
g_state[2].u_state_feeder), one shift-mode hold endpoint at fast (-0.018 ns), the transition at
u_sram_s0/A_ADDR[6] (0.853 ns against 0.595 ns) and three state-feeder capture flops over 300 fF
(up to 364 fF). The flat check added a setup miss on a deposit path and hold misses on shift and
tile-to-feeder paths. Each class was taken to its cause before the next run.

Loads and slews after the antenna diodes
----------------------------------------

The diodes beside the tile pins go in just before global routing, and the only repair after
them is the flow's repair after global routing, which ran to the Liberty limits with no margin.
The routed loads then came out above the estimate. The repair after global routing now works to
25% slew and capacitance margins (``flow/top/antenna_diodes.tcl``), and the SRAM pins' 0.595 ns
limit, which is in the SRAM's Liberty, is met with that margin.

Timing margins
--------------

See the record "Flow against sign-off timing": the flow's nominal parasitics read setup up to
0.49 ns better than sign-off at slow and hold up to 0.10 ns better at fast. top-flow-21 tried
estimates with sign-off's scale and did not close global routing. top-flow-22 used the nominal
estimates with margins from the endpoint table (setup 0.2 ns, hold 0.08 ns), and global routing
gave 0 overflow and -0.075 ns.

top-flow-22 and the Metal5 estimate
-----------------------------------

top-flow-22 was built by ``make signoff`` on a clean checkout. The flat check on its layout
found setup -1.328 ns at slow, on three paths in g_state[3].u_state_feeder:

.. code-block:: none

   g_state[3].u_state_feeder.captured/Q -> ... -> _27162_/Y (sg13g2_a22oi_1, 0.181 pF, 2.331 ns slew)
     -> _32463_ -> _32472_ -> _32473_ -> u_gate_feed_data.u_cell/GATE     slack -1.328
   u_tile3/output2242/X (0.253 pF) -> ... -> u_gate_pair.u_cell/GATE         slack -0.601
   g_state[3].u_state_feeder.captured/Q -> ... -> feed_zero/D               slack -0.331

The net of _27162_ joins cells on both sides of the state SRAM row, and its route runs around
the end of u_sram_s3 on Metal5 and Metal4 (about 800 um). Global routing had planned the same
route, and estimated 0.07 pF for it; the extraction gives 0.157 pF. A least-squares fit of the
extracted capacitance of 15,765 nets of top-flow-22 to their routed length by layer gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform estimate (fF/um)
     - Extracted, fitted (fF/um)
   * - Metal2
     - 0.169
     - 0.143
   * - Metal3
     - 0.183
     - 0.176
   * - Metal4
     - 0.166
     - 0.143
   * - Metal5
     - 0.086
     - 0.202
   * - TopMetal1
     - (not set)
     - 0.130

The platform underestimates Metal5 by a factor of 2.4, and the long nets between the strips
and the tiles run on Metal5. top-flow-23 gives the estimates the fitted capacitance of Metal2
to Metal5 (``flow/layer_rc.tcl``, through ``LAYER_PARASITICS_FILE``) and is otherwise the same
as top-flow-22.

Results
-------

``make signoff`` ran once from a clean checkout (commit d83fd17, fast-forwarded to dbcc2ec before
its own checks started; the later commits changed only the power check, the flat check's report
and documents, and the stage hashes show no flow stage ran again). It took 2 hours 19 minutes
with ``-j4`` and rebuilt tile-flow-7 byte for byte (same DEF). Its verdicts:

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - thc_tile
     - SIGNOFF FAIL on ``record`` alone: the clone predates the commit of the tile's recorded
       figures; the same layout gave SIGNOFF PASS with ``--record`` in the working tree
   * - thc_top (top-flow-22)
     - SIGNOFF FAIL: setup -1.328 ns (5 endpoints), clock-pin slew 164 ps at typical, the tile's
       report, the record; electrical, hold, DRC, LVS, IR drop and the rest pass
   * - Flat timing
     - FAIL, setup -1.328 ns
   * - Strict antenna deck
     - did not run (the deck resolved the report path from the GDS's folder; fixed, and run by
       hand on the same GDS: one net at ratio 223.2, one at 203.4)
   * - Power
     - FAIL, partial 90.1%; idle 11.1%, blanked 10.4%
   * - Hand-off read-back
     - FAIL on the Liberty's port timing (0.201 ns at fast); GDS, LEF, Liberty, parasitics and
       SDC pass
   * - Clock gating, X after reset, scan shift, TopMetal2, floorplan checks
     - PASS

top-flow-23, with the fitted layer capacitance, was signed off with ``--record`` in the working
tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-flow-20
     - top-flow-22
     - top-flow-23
   * - Setup slack, slow
     - -0.013 ns
     - -1.328 ns
     - -0.357 ns
   * - Hold slack, fast
     - -0.018 ns
     - +0.024 ns
     - +0.037 ns
   * - Electrical (slew, capacitance)
     - 4 misses
     - pass
     - pass
   * - Clock-pin slew, typical
     - pass
     - 164 ps
     - 167 ps
   * - Flat setup / hold
     - -0.028 / -0.051 ns
     - -1.328 / +0.024 ns
     - -0.357 / +0.035 ns
   * - Strict antenna deck
     - 4 nets over 220
     - 1 net over 220 (223.2)
     - none over 220, 2 within
   * - Cell area
     - 587,838 um2
     - 595,183 um2
     - 594,011 um2

The remaining setup misses are the same g_state[3].u_state_feeder paths at lower slew, and the
clock slew is a leaf of u_interp stage 6 whose buffer the tree builder placed in strip F, up to
586 um from its registers in strip T.

top-flow-24 held every net to 0.75 ns of slew in the repair after global routing (1,170 nets
resized or buffered). The router needed 30 iterations to reach 0 violations, and the result was
worse: the flow's final setup slack -0.196 ns, flat setup -0.657 ns and flat compute-domain skew
0.770 ns, over the 0.7 ns target. Its sign-off run was stopped and the setting taken out.
top-flow-25 added a buffer at the centroid of each clock leaf that reaches a register more than
350 um from its driver (14 leaves), on top of top-flow-24's setting. Its detailed routing still
had 193 violations after 13 optimization iterations, like top-flow-24's, and the run was
stopped. The leaf buffer is kept on the branch wip-clock-leaves, not on main, until a run shows
it alone.
