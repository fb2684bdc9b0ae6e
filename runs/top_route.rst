Top level, scan, clock tree and routing
=======================================

Runs ``top-flow-3`` to ``top-flow-13`` (``make top-final``), NUM_CORES 8, with the tile views of
``tile-flow-3`` from ``make tile-abstract``, one corner per session.

``top-flow-3`` added the six top chains (740, 740, 740, 740 and 736 flops on clk, 320 on hclk).
The twelve synchronizer flops are plain flops and on no chain, so no chain can end on a first
stage. Its slow WNS of -1.47 ns was all on ``scan_en`` to the clock gates' SCE pins, timed at the
compute period. The flow's own SDC now gives those paths a multicycle of 5 setup and 4 hold,
since scan_en only changes at the 40 ns shift clock, which left -1.69 ns on RTL paths alone.

``top-flow-8`` (clock tree) came out at -2.19 ns because repair had strung about 40 ``rebuffer``
cells onto one deposit path. Removing such chains before the next repair gave -1.17 ns with hold
at +0.06 / +0.02 ns. ``top-flow-9`` stopped in detailed routing with DPL-0036, because the filler
went in before the router's antenna diodes needed room. Filler now goes in after routing.

``top-flow-13`` is the routed top::

    5_2_route    534 s    Number of violations = 0
    ANT-0002     Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-flow-2 (placed)
     - top-flow-13 (routed)
   * - Setup WNS / TNS, slow
     - -0.183 / -0.530 ns (no scan)
     - -1.13 / -39.3 ns (66 endpoints)
   * - Hold WNS, slow / fast
     - 
     - -0.21 / -0.10 ns
   * - Global-route overflow
     - 0
     - 0
   * - Router violations
     - 
     - 0
   * - Standard cells
     - 26,032
     - 29,966 (550,625 um2)
   * - Strip T / F utilization
     - 50.8% / 55.5%
     - 62.3% / 71.5%
   * - Compute-domain skew, slow
     - 
     - about 1.2 ns (1.0 ns from the 5th to the 95th percentile)

All failing setup endpoints are in two RTL units: the interpolator's multiply-accumulate
(``total_x = part * span_x + addend_x``, an 8 by 25 multiply and a 40-bit add in one cycle) and
the deposit's ``area * dose`` product. Both are being re-pipelined in the RTL. The skew comes
from the ten ungated flops, which get a tree of their own about 0.5 ns later than the gated
branches, and from the tile pins arriving about 0.3 ns early. Strip F grew past 55% with 1,038
antenna diodes at the tile pins, the clock trunk and hold buffers. The configuration nets to
the four tiles run about 3 mm unbuffered and miss one slew and one capacitance limit.

Not run on this database: ``signoff run``, the strict antenna deck and the flat timing check,
which cannot read the netlist yet because ``6_final.v`` leaves out the antenna diodes that the
SPEF names. The picture is ``img/thc_top_routed.png``.
