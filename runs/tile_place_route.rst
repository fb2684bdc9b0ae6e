Tile placement and routing
==========================

Runs ``tile-flow-1`` to ``tile-flow-3`` (``make tile-final``), NUM_CORES 4, OR_SEED 7.

``tile-flow-1`` placed an earlier snapshot of the tile RTL at a worst setup slack of -0.80 ns at
the slow corner. The worst path started at the coefficient register ``g[7]``, which drove a
chain of ``buf_1`` cells into all six partial-product slices of dx and dy. The placer's timing
repair was off. We added setup repair after global placement (``flow/tile/place_repair.tcl``),
which brought the same netlist to +0.06 ns.

``tile-flow-2`` failed the placement check on 728 unconnected supply pins of repair buffers,
because the flow runs ``global_connect`` only at its last stage. The hooks now run it after
every repair.

``tile-flow-3`` ran the current RTL to GDS. Flops without a reset first took one tie cell each
(2,011 ties, 60% utilization after the tree). Neighbouring flops now share a tie, up to eight
each, which left 254 ties and 57.4% after the tree.

From ``build/thc_tile/logs/5_1_grt.log``::

    Metal2           46140         22670           49.13%             0 /  0 /  0
    Metal3           80299         41696           51.93%             0 /  0 /  0
    Total           361573         88567           24.49%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-flow-1
     - tile-flow-3
   * - Placed setup slack, slow
     - -0.80 ns
     - +0.615 ns
   * - Placed utilization
     - 
     - 51.5%
   * - Global-route overflow
     - 
     - 0
   * - Router violations
     - 
     - 0
   * - Routed utilization
     - 
     - 57.4%
   * - Sign-off setup / hold slack
     - 
     - +0.346 / +0.024 ns

The placement spreads cells towards the north and the halo band in the middle, and leaves the
south-west corner of the core empty (``img/thc_tile_routed.png``). Routing was clean, so the
density was left as it is.

``tile-flow-4`` ran the tile RTL with the zero hold on the delay line, pin and output registers
(``make tile-final tile-abstract``). The zero detect on ``feed_in_*`` feeds clock-gate enables,
which took most of the margin: the flow's final worst setup slack went from +0.57 to +0.08 ns,
with TNS 0, and utilization from 57.4% to 57.9%. No sign-off run has been taken on this layout.
