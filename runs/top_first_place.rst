Top level, first placement
==========================

Runs ``top-flow-1`` and ``top-flow-2`` (``make top-place`` and a global route), with the tile's
abstract from its placed database, NUM_CORES 4.

``top-flow-1`` reached global routing with 1,784 overflows. All of them lay over tile 0, where
the tied ``halo_up`` inputs of tile 0 were routed from cells in the channel west of it across the
tile. We moved the tile row 30 um east and took the rows out of that gap, since no supply strap
ran over them, so the gap became a routing channel.

``top-flow-2`` routed globally with no overflow::

    Metal2 36 %, Metal3 46 %, Metal4 7 %, Metal5 24 %, TopMetal1 1.9 %

.. list-table::
   :header-rows: 1

   * - Figure
     - top-flow-1
     - top-flow-2
   * - Global-route overflow
     - 1,784
     - 0
   * - Setup WNS / TNS, slow, ideal clocks
     - 
     - -0.183 / -0.530 ns (5 endpoints)
   * - Hold, ideal clocks
     - 
     - -0.77 ns at SRAM inputs (896 endpoints)
   * - Strip T / strip F utilization
     - 
     - 50.8% / 55.5%

Every failing setup path ends in the interpolator's stage 7, a product and its final adder in
one cycle, with about 1.3 ns spent on the fanout of ``fraction_y_6``. The hold misses at the
SRAM data and address inputs were expected and are for the repair after the clock tree. The
floorplan check then failed on two items: one channel of 30.24 um, because the tiles were placed
on the site grid from the core edge, and no scan chains at the top. Both are taken up by the
next top runs. The picture is ``img/thc_top_placed.png``.
