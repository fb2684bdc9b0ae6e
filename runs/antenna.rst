Antennas across the tile edges
==============================

The tile's abstract had no antenna values, so neither the top's antenna repair nor sign-off's
antenna check could see the gates behind a tile input or the diffusion behind a tile output.
The top placed a diode beside every tile input and beside every gate that a tile output drives,
and the kit's antenna deck passed, since it counts a diode anywhere on the net, even one that
only a higher metal joins.

Strict deck on top-flow-20
--------------------------

``checks/antenna_strict.sh`` runs the kit's deck with the change that the kit's notes give for
this case: at each metal, only a diode already joined at that metal protects the gate. On the
merged GDS of top-flow-20 it took 16 minutes and found seven nets, each marked on the two gates
of one input:

.. code-block:: none

   marker: gate at (41.82,257.8) ratio 406.4, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   marker: gate at (290.46,584.46) ratio 241.5, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   marker: gate at (443.18,586.705) ratio 236.3, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   marker: gate at (3090.985,1033.485) ratio 224.7, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   stands: gate at (3210.015,720.89) ratio 214.1, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   stands: gate at (263.38,820.85) ratio 202.4, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   stands: gate at (3738.89,414.08) ratio 200.1, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   CHECK antenna_strict FAIL 8 gates over ratio 220 or with other markers, 6 within it

Three of the four nets over the ratio of 220 end on gates inside u_tile0: one near its west
edge and two under its feed pins on the north edge. The limit is 200, and a ratio up to 220 may
stand. The check lists those and fails on anything above, or on any other marker.

Fix
---

The tile's abstract now carries, on each signal pin, the gate area of every cell input on its
net inside the tile and the diffusion area of its drivers and diodes, summed from the cells'
LEF (``flow/antenna_lef.tcl``). The top's antenna repair after global routing therefore sees
the gates behind the tile inputs. The top's own abstract carries the same data for the chip.
The strict deck runs on the top's GDS in ``make signoff`` (``check-antenna-strict``), and
``make checks-bad`` sees it fail on a lone gate under 1,000 um2 of Metal1 (ratio 7,693).

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Nets over ratio 220
     - Nets between 200 and 220
   * - top-flow-20 (tile abstract without antenna data)
     - 4 (up to 406.4)
     - 3
   * - top-flow-22
     - 1 (223.2, a net of the top's own logic)
     - 1 (203.4)
   * - top-flow-23
     - 0
     - 2 (217.8 and 203.4)
   * - top-flow-28 (release 1.3)
     - 1 (460.4, feed_out_dy[18], which a tile output drives)
     - 1 (202.7, shot_in_data[26])
   * - top-flow-29 (release 1.4)
     - 0
     - 1 (202.7, shot_in_data[26])

The nets at the tile inputs are gone from top-flow-22 on. The check passes on top-flow-23.

The tile outputs
----------------

The diffusion area on the tile's output pins let the router count a driver that the tile joins
to its pin only over a higher metal. From top-flow-29 on, a block's output pin carries the
diffusion area only where the block's wiring of its net stays on the pin's layer or below, and
the top's timing ECO fails on any antenna violation that its repair leaves. Run record
"Top-flow-29" gives the cause and the figures.
