Top-flow-28: the top on the mended crossing
===========================================

Top-flow-28 is the top of release 1.3, built through the committed flow from the RTL with the
mended configuration crossing (design review, case 25). The tile is tile-flow-7 unchanged,
byte for byte. The mend adds three flops (released[2:0] in u_cfg_sync) and one gate input, and
synthesis came out at 23,895 cells against 24,002. Up to the routed database the flow ran as
before, in 38 minutes. The timing ECO changed in four ways, because top-flow-27 had left three
misses that its end test did not see.

The timing ECO
--------------

The ECO settings moved from config.mk, which every stage reads, to top.mk, so a change of them
reruns only the ECO and the final stage. The stage now works as follows.

1. The end test reads hold against a margin of 0.03 ns (sign-off read top-flow-27's input port
   0.029 ns below the ECO's own figure), the Liberty slew and capacitance limits, and every SRAM
   input against 0.55 ns. Sign-off holds an SRAM input to the last index of the macro's tables
   (0.595 ns), which the Liberty view does not state, so OpenSTA never flags it. Hold is
   repaired to 0.06 ns.
2. A slow SRAM input gets a stronger driver in place (buf_2 to buf_4), and repair_design runs
   when the Liberty limits are broken.
3. Cells that the round left alone are locked while new and resized cells are legalized, by
   20 um at most. If they do not fit, the unchanged cells may move and only the sized-up ones
   hold their place, as before.
4. Routing only the nets of changed cells was tried again, with the nets on tile, SRAM and die
   pins routed again as well to avoid DRT-1010. The router then stopped with DRT-0206
   (checkConnectivity) on reset and scan-enable nets all over the top whose wires it had kept.
   The stage still routes every signal net again along its guides.

Two faults of the new end test were found on the way. The fanout count
(sta::max_fanout_violation_count) crashed OpenSTA with signal 11 in CheckFanouts, so the end
test leaves fanout to sign-off. And sta::worst_slack_cmd returns seconds, so the first run
compared 5.8e-11 with 0.03, took a met round for a miss and started a second round. That run
was stopped and the margin is now converted with sta::time_ui_sta.

On the routed database, extracted at sign-off's scale, the ECO read:

::

  ECO session 1, extracted timing
  worst slack max 0.127
  worst slack min 0.037
  Slew and capacitance violations: 0, 1
  Clock leaf slow: clknet_3_1__leaf_g_state\[0\].u_state_feeder.control_clk at 0.188 ns
  SRAM input slow: u_sram_s0.u_macro/A_DIN[27] at 0.570 ns
  SRAM input slow: u_sram_s3.u_macro/A_ADDR[1] at 0.555 ns

One round sized the two drivers to buf_4, buffered the slow clock leaf with a buf_8, added 12
buffers on 9 nets by repair_design, resized one cell for setup and added 8 hold buffers. Seven
of the 23 new and resized cells did not fit within 20 um of their places with the rest locked,
so the fallback legalized them with the neighbours free (1,794 um in all, at most 77.4 um). The
next session read setup +0.015 ns, hold +0.058 ns and no other miss, and ended the stage:

::

  ECO session 2, extracted timing
  worst slack max 0.015
  worst slack min 0.058
  Slew and capacitance violations: 0, 0

Routing every net again cost 0.11 ns of setup against the repair's own view, as in earlier
runs. Sign-off read the same figures as the ECO's last session within a picosecond (setup
+0.0145 ns, hold +0.058 ns).

Before and after
----------------

top-flow-27 figures are from the release 1.2 run. top-flow-28 figures are from sign-off on the
layout of this run without drc and lvs, and from the project's own checks on it. The release 1.3
run rebuilt the same layout (run record "Release 1.3").

.. list-table::
   :header-rows: 1

   * - Figure
     - top-flow-27
     - top-flow-28
   * - Setup slack, slow (sign-off)
     - +0.121 ns
     - +0.0145 ns (u_interp.slot1_4 to u_interp.factor_y[9])
   * - Hold slack, fast (sign-off)
     - -0.004 ns (2 endpoints)
     - +0.058 ns
   * - SRAM inputs over 0.595 ns at slow
     - 2 (up to 0.616 ns)
     - none
   * - Flat timing, setup and hold (own check)
     - +0.121 and +0.014 ns
     - +0.015 and +0.029 ns
   * - Skew over the flops alone, slow and fast (flat)
     - 0.425 and 0.199 ns
     - 0.661 and 0.350 ns
   * - Skew over every clk sink, SRAM clock pins included (flat)
     - not measured
     - 1.670 and 0.774 ns
   * - Clock-pin slew, typical
     - 101 ps
     - 101 ps
   * - Cells after synthesis, placed cells
     - 24,002 and 32,167
     - 23,895 and 31,642
   * - Cell area, utilization
     - 599,117 um2, 79.62%
     - 596,239 um2, 79.55%
   * - Wire length
     - 2,702,573 um
     - 2,680,012 um
   * - Excepted endpoints
     - 2,868
     - 2,866
   * - Strict antenna deck, gates over ratio 220
     - six (up to 243.0)
     - one (460.4)

The skew over the flops rose by 0.24 ns at slow. The latest flops are the registers of state
feeder 0's control clock that the ECO's clock-leaf buf_8 now drives (4.581 ns at slow,
2.081 ns at fast), so the buffer that mends their slew makes them late. The skew with the SRAM
clock pins is over the limit because the top's tree hangs each SRAM one stage ahead of its
registers (earliest u_sram_ea A_CLK at 2.910 ns at slow), and is listed as flat_timing.

Excepted endpoints
------------------

The figure is the sum over both modes of the endpoints that each exception covers. In this run
sign-off counts, in func, 3 for the bound on rst_n and 3 for its hold false path, and 30 and 96
for each of the two crossing bounds and their hold false paths (258). In shift it counts 1,178
for each of the rst_n bound and its hold false path, and the same 252 for the crossings
(2,608). The crossing figures follow from the RTL's crossings alone. The shift bound on rst_n
covers the asynchronous clear of every clk register that rst_n reaches through the test_mode
bypass. Our own timing of the final netlist in shift mode finds 1,169 RESET_B pins and the four
tile rst_n pins on paths from rst_n, five fewer than sign-off counts. From the recorded totals
that bound covered 1,174 endpoints in release 1.1 and 1,179 in release 1.2, and it covers 1,178
now.

No exception changed since release 1.0 (the constraints' history), and the flow's synthesis of
the release 1.1 and release 1.2 RTL, rerun for this, gives the same 4,366 registers in both. We
therefore take it that the five endpoints that release 1.2 added came after synthesis, from the
layout, and no exception widened by an edit. Which five they were could not be found, because the layouts of
releases 1.1 and 1.2 are not kept. The three registers of the mend add three clear pins to the
shift bound, and the figure still fell by one against release 1.2, so the count moves by a few
endpoints from one layout to the next. runs/signoff.csv now holds this run's 2,866.

Not done
--------

- The strict antenna deck finds the nor4 _33566_ at ratio 460.4. Its inputs are the tile outputs
  feed_out_dy[17] and [18] and two nets of the displacement feeder. The router's check and
  sign-off's pass it, and the ECO has no repair by the strict rule.
- The skew over every clk sink misses 0.7 ns. No new tree was tried.
- Setup keeps 0.0145 ns at sign-off, and the ECO's reroute loses about 0.11 ns against its own
  repair. Routing only the changed nets, which would keep the repair's parasitics, stops on
  DRT-0206.
- The top's pins are still placed from the netlist, so the LEF's pin positions change from run
  to run.
