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

tile-flow-7: cells spread, antenna data on the abstract
-------------------------------------------------------

In tile-flow-6 the cells filled the north and east of the core and left its south-west quarter
empty, so the local density was far above the planned 58%. The placer's target density was
0.65 against a placed utilization of about 51.5%. tile-flow-7 sets it to 0.56, just above the
placed utilization, and the cells now cover the whole core but for a small patch at the
south-west corner (``img/thc_tile_routed.png``, drawn by ``flow/picture.py``).

The same run writes antenna areas on the abstract's pins (311 of 312; test_mode reaches no cell
in the tile) and each timing view from parasitics with sign-off's capacitance scale. A clean
rebuild in ``make signoff`` gave a byte-identical DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-flow-6
     - tile-flow-7
   * - Placement density
     - 0.65
     - 0.56
   * - Routed utilization
     - 58.7%
     - 59.2%
   * - Wire length
     - 648,820 um
     - 683,541 um
   * - Sign-off setup / hold slack
     - +0.183 / +0.039 ns
     - +0.165 / +0.013 ns
   * - Static IR drop
     - 0.14%
     - 0.11%
   * - Sign-off verdict
     - PASS
     - PASS

Spreading cost 5% more wire and 0.026 ns of hold. The run was signed off with ``--record``, which
renewed the tile's figures in ``signoff.csv``.
