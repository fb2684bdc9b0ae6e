Landing checks in less time
===========================

CI took 27 to 30 minutes, against the 20 aimed at, because the top was placed with the views of
the routed tile: CI had to route the tile first. The requirements ask only for the main
partition through global placement, and for the top's floorplan and early sign-off.

Change
------

- The tile goes through the flow's global placement, where its scan chains are stitched, and
  is then only legalized (``flow/tile/legalize.tcl``). Global placement alone failed the
  placement check with 16,224 cells off their sites (DPL-0033), so legalization is the least
  that lets the check tell an illegal placement. Utilization is 51.4% there, 51.9% after a full
  placement.
- CI writes the tile's LEF and Liberty from the tile's floorplan, whose outline and pins are
  final; its LEF came out byte-identical to the routed tile-flow-6 LEF. The top is built in a
  folder of its own through its floorplan, with macros and pins placed (pins on a copy of the
  floorplan, which skips the first global placement).
- The floorplan check has a floorplan stage. It still checks the outline, all 14 macros, the
  aspect ratio, the tile row and channels, the keep-outs, the strips, the pin sides, the tiles'
  chains through the top and the routing layers. Cell placement, strip utilization and the top's
  own chains are left to ``make signoff``.
- The top's early sign-off reads the tile views that CI wrote, through the ``tile_views`` entry
  of its configuration (``-D tile_views=...``).
- The two sign-off runs and the flow run side by side, each in its own folder.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Time
     - Result
   * - Clean checkout, four CPUs, reduced threads
     - a9c950d with the change
     - 14 min 6 s
     - pass
   * - Clean checkout, committed settings
     - c8c853f
     - 9 min 1 s
     - pass
   * - Clean checkout, committed settings
     - ca5415e
     - 6 min 28 s
     - pass
   * - Clean checkout, committed settings, empty HOME, beside the release run
     - 8c05041
     - 7 min 27 s
     - pass
   * - Clean checkout, committed settings, empty HOME, with the proofs and the feed protocol check
     - b5ca2a5
     - 6 min 56 s
     - pass
   * - Clean checkout, committed settings, empty HOME, beside a full make signoff
     - d9441ed
     - 6 min 36 s
     - pass
   * - Same, with the operating point's checks, beside the release 1.1 run
     - c8fa5b2
     - 9 min 18 s
     - pass
   * - Same, with the new proofs and the candidate fix of case 24, beside the release 1.1 run
     - 3cb11a4
     - 10 min 41 s
     - pass
   * - Same, with the release 1.1 records, alone on the machine
     - 3bfb221
     - 8 min 26 s
     - pass
   * - Same, with run late_start among the twelve, its boundary cases and proof top_protocol, beside a top ECO run
     - 3e03504
     - 12 min 5 s
     - pass
   * - Same, with the new ECO stage and the tile strobe proofs, at nice 19 beside the release 1.2 run
     - 6c971af
     - 20 min 48 s
     - pass
   * - Same, with the mended crossing, run reset_pair and check-reset-pair, at nice 19 beside the release 1.3 run
     - 7701598
     - 14 min 41 s
     - pass
   * - Same, with the antenna data of the tile's outputs, at nice 19 beside the run of top-flow-29
     - d9a27b4
     - 12 min 36 s
     - pass
   * - Same, with top-flow-29's records, at nice 19 beside the release 1.4 run
     - be833a4
     - 14 min 36 s
     - pass
   * - Same, with the release 1.4 records, at normal priority beside a rerun of the top from global routing
     - daefddc
     - 8 min 59 s
     - pass
   * - Same, with the corrected comment of the diode hook
     - 9e2c947
     - 8 min 56 s
     - pass

The top's mutants set the time. The first try failed: with the flow run at ``-j2``, ORFS ran
its steps in parallel, so both ORFS calls now run with ``-j1``.
