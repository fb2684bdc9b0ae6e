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
stopped. That buffer was not taken into the flow. The timing ECO below buffers the one leaf that
needs it, on the routed database.

Timing ECO: top-flow-26
-----------------------

Both remaining misses are in wires that the estimates cannot see well. The two g_state[3] gate
enables are driven by weak cells (sg13g2_nor2_1, sg13g2_nor4_1, sg13g2_a22oi_1) whose nets go
around u_sram_s3, and their delay grows with the 12% of capacitance that sign-off adds at slow:
the flow's repair, working on nominal estimates with a 0.2 ns margin, saw them as met. The clock
leaf clknet_4_0_0_u_interp.stage6_clk runs 547 um from its buffer in strip F to four registers
in strip T and carries 0.201 pF of wire, which gives 0.205 ns of slew at slow and 167 ps at
typical. Neither is a placement fault that a new run would reliably avoid, so the routed
database gets a scripted ECO stage (``flow/top/eco.tcl``, ``make top-eco``) between routing and
the final report:

- The routed design is extracted with the flow's rules, and the parasitics are read at sign-off's
  scale for each corner (1.12 slow, 0.88 fast). Nets that the repair changes are estimated from
  their global routes with the same scale.
- A buffer-driven clock leaf whose registers see more than 0.17 ns at slow (about 0.14 ns at
  typical, by the 1.23 ratio measured on these nets) gets a sg13g2_buf_8 at the centroid of its
  loads.
- Setup is repaired with a 0.1 ns margin and hold with 0.02 ns, and the placer legalizes the new
  and resized cells.
- Every signal net is routed again along its guides. Routing only the changed nets failed: the
  router could not read back some of its own wires at the tile and die pins (DRT-1010,
  "Unsupported non-orthogonal wire"), where a segment ends in a one-track jog on the same layer.
- The round repeats, up to three times, until the extracted slack and the clock slew meet.

The first attempt routed only the nets of changed cells and stopped on DRT-1010. The second
repaired with the extracted parasitics alone; the repair then had no estimate for the nets it
changed (EST-0027, wire-load fallback), upsized _32447_ where strip F had no room, and the placer
moved it 193 um across the SRAM row, so the routed result was worse (-0.688 ns). The stage as
committed needed one round on top-flow-23's database (31 minutes at 8 threads, most of it in
two detailed routes, the second after the router's antenna repair):

.. code-block:: none

   ECO round 1
   worst slack max -0.357
   worst slack min 0.037
   clknet_4_0_0_u_interp.stage6_clk: 4 loads at up to 0.205 ns, buffered at their centroid
   [INFO RSZ-0040] Inserted 1 buffers.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   After the ECO
   worst slack max 0.238
   worst slack min 0.034

.. list-table:: Cells changed against top-flow-23
   :header-rows: 1

   * - Cell
     - Change
   * - _32447_
     - sg13g2_nor2_1 to sg13g2_nor2_2, moved 37 um
   * - _32472_
     - sg13g2_nor4_1 to sg13g2_nor4_2, moved 27 um
   * - rebuffer17739
     - new sg13g2_buf_2 in strip F
   * - eco1_clkleaf_117738
     - new sg13g2_buf_8 in strip T, driving the four u_interp stage-6 registers
   * - ANTENNA_79 to ANTENNA_90
     - 12 diodes from the router's antenna repair
   * - 79 other cells
     - moved by legalization, up to 65.9 um

At full scale the layout picture of top-flow-26 cannot be told from top-flow-23's, and the README
shows it. The flow's own checks on the result (flat timing over both levels, with the tile's
views of tile-flow-7):

.. code-block:: none

   corner mode   setup_wns  setup_tns  hold_wns   hold_tns    skew  p5_p95  flops     s
   slow   func       0.165      0.000     0.098      0.000   0.488   0.308  12404    47
   fast   func       2.865      0.000     0.034      0.000   0.202   0.129  12404    49
   CHECK flat_timing PASS setup 0.165 ns, hold 0.034 ns, skew 0.488 ns (p5 to p95 0.308 ns)

The worst flat setup path is now inside the tile (tile-flow-7's own +0.165 ns).

The release run rebuilt top-flow-26 from a clean checkout (run record "Release 1.0"). Its ECO
stage gave the same figures in one round, and sign-off gave SIGNOFF PASS with 31 checks: setup
+0.241 ns, hold +0.034 ns, clock-pin slew 79 ps at typical (was 167 ps), DRC, LVS and the
record included.
