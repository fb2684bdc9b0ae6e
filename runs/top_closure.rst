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
