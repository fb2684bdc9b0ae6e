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
