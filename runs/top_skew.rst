Top clock skew trial
====================

Run ``top-skew`` repeated the clock tree and global route of ``top-flow-13`` in a build folder
of its own, from its placed database, NUM_CORES 6. It tried the branch padding after the tree
and the slew and capacitance margins that make repair buffer the configuration nets.

The tree builder takes the 90 clk clock gates and the four tile clk pins as plain sinks, so
the delay below them is not balanced. After the tree, each branch that arrived more than 0.2 ns
before the latest top register got one ``sg13g2_buf_4`` per round through ``insert_buffer
-load_pins``. It settled after six rounds with 214 buffers and moved the tile pins about
0.55 ns later. ``-balance_levels`` alone changed the skew from 0.802 to 0.794 ns and was left
out.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - top-flow-13, tree
     - top-skew, tree
     - top-flow-13, global route
     - top-skew, global route
   * - Skew, all clk registers
     - 0.842 ns
     - 0.284 ns
     - 1.237 ns
     - 0.834 ns
   * - Skew, 5th to 95th percentile
     - 0.734 ns
     - 0.255 ns
     - 1.083 ns
     - 0.681 ns
   * - Hold WNS, slow / fast
     - +0.059 / +0.050 ns
     - +0.067 / +0.040 ns
     - -0.278 / -0.244 ns
     - -0.089 / -0.181 ns
   * - Worst slew at the tile cfg pins
     - 3.09 ns
     - 1.89 ns
     - 1.57 ns
     - 1.35 ns

The padding is judged on placement estimates of the clock wires, and after global routing tile
2's clock pin arrives about 0.3 ns earlier than the others, so the limit is still missed. A
global route with repair failed once on GRT-0116, two gcells over by one track near
``g_state[1].u_state_feeder``, and was not repeated. The ten ungated synchronizer flops are now
the earliest group. Their clock path is 41 buffers deep, beyond the search depth of the
padding step, so they were not padded.
