Top level after re-pipelining the shot path
===========================================

Run ``top-flow-14`` (``make top-place``), the RTL with the interpolator's multiply-accumulate and
the deposit's product split into registered partial products (shot latency 12 cycles), with the
tile views of ``tile-flow-3``.

From ``build/thc_top/reports/3_detailed_place.rpt``::

    tns max -0.59
    wns max -0.14

.. list-table::
   :header-rows: 1

   * - Figure
     - top-flow-13, placed
     - top-flow-14, placed
   * - Setup WNS / TNS, slow
     - -1.69 / n.a. ns
     - -0.14 / -0.59 ns
   * - Placed instances
     - 
     - 27,660
   * - Floorplan check
     - 0 violations
     - 0 violations

The worst remaining path starts at ``test_mode`` and runs through the reset bypass mux into the
recovery check of ``u_deposit.word_valid``. The flow leaves ``test_mode`` free so that repair sees
the shift paths, so this path exists in the flow's timing only. Sign-off holds test_mode at 0 in
func mode. The placed top is within 5% of the period (-0.36 ns), the target for the trial
netlist. The clock tree and routing of this RTL were not yet run when the record was written.

``top-flow-15`` took the re-pipelined RTL on to GDS (``make top-final``) with the tile views of
``tile-flow-4`` and the branch padding after the tree. It ran with the slew and capacitance
margins still in the flow settings, which the next commit moved into the tree hook, so its
placement differs from what ``make`` now rebuilds (strip F at 55.3% instead of under 55%).

From ``build/thc_top/logs/6_report.json`` and ``5_2_route.log``::

    "finish__timing__setup__ws": 0.00105516,
    "finish__timing__hold__ws": -0.210086,
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-flow-13
     - top-flow-15
   * - Setup WNS, flow report
     - -1.13 ns
     - +0.001 ns
   * - Hold WNS, flow report
     - -0.21 ns
     - -0.21 ns
   * - Global-route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Standard cells
     - 29,966
     - 31,633

Setup now meets in the flow's own timing. The hold miss remains and sits with the ungated
synchronizer flops, which the padding could not reach. No sign-off run, flat timing or power
run has been taken on this layout yet.
