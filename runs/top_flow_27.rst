Top-flow-27: the top on the fixed RTL
=====================================

Top-flow-27 is the top of release 1.2, built through the committed flow from the RTL with the
fix of case 24 (the sweep counter's clock gate opened only for a sweep that runs). The tile is
tile-flow-7 unchanged. The flow up to the routed database ran as before. The timing ECO on the
routed database did not, and its stage needed three fixes before it closed.

The timing ECO
--------------

The worst path after routing is the clock-gate enable of state feeder 3 (u_gate_feed_data),
which starts at captured_zero and runs through a chain of four placement buffers, a NOR and
NAND tree and two AND-OR gates. Extracted at sign-off's scale it read -0.335 ns at slow, against
-0.357 ns on the same path in top-flow-26.

In top-flow-26 one ECO round closed it. Here the first round reached only +0.015 ns in its own
view and -0.112 ns after routing, and the second round stopped in repair_timing with EST-0104
(inconsistent parasitics state). Runs of the ECO stage alone on the same routed database
showed four causes, and the stage was changed for each.

1. On a database that the ECO had routed, any estimate_parasitics, from placement or from global
   routes, made the next repair_timing stop with EST-0104. A fresh session did the same, so the
   state is in the database and not in the session. Without the estimate the repair ran, so a
   later round repairs on the extracted parasitics alone.
2. In the session that had read a round's first parasitics, an extraction after the round's
   routing ended the session without a message. Each round is now a session of its own that
   extracts only at its start, and one more session judges the last round.
3. With those two changes the rounds ran, but each came out of routing 0.12 to 0.14 ns below
   what its repair had reached: -0.335, -0.112, -0.034 and -0.017 ns over three rounds at the
   setup margin of 0.1 ns. The legalizer had moved a sized-up NOR gate on the path 57 um out of a
   packed region next to the state feeders. Holding sized-up cells in place while their
   neighbours move took the first round to -0.103 ns instead of -0.112 ns.
4. The repair also swapped pins on the path in every round. After a swap the net's extracted
   parasitics still end at the old pin, which we take to be why the repair read the path too
   well. A setup margin of 0.25 ns did not help: the first round then touched twelve endpoints
   and came out at -0.339 ns, and the second stopped with RSZ-0074 when it rebuffered a net
   that had no global-route estimate. The stage now repairs without pin swaps, and a later
   round only resizes, at the margin of 0.1 ns.

With these the ECO closed in two rounds on the same routed database: -0.335 ns before it,
-0.149 ns after the first round and +0.121 ns after the second, with hold at +0.025 ns. The
first round still read +0.034 ns in its own view, so the gap between the repair's view and the
routed result is not explained in full.

Before and after
----------------

The table compares top-flow-26 (release 1.1) with top-flow-27 (release 1.2), both from a clean
``make signoff`` and both with tile-flow-7.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-flow-26
     - top-flow-27
   * - Setup slack, slow (sign-off)
     - +0.241 ns
     - +0.121 ns
   * - Hold slack, fast (sign-off)
     - +0.034 ns
     - -0.004 ns (2 endpoints, input shot_in_data[24])
   * - Flat timing, setup and hold (own check)
     - +0.165 and +0.034 ns
     - +0.121 and +0.014 ns
   * - Skew, compute domain, slow and fast (flat)
     - 0.488 and 0.202 ns
     - 0.425 and 0.199 ns
   * - Clock-pin slew, typical
     - 79 ps
     - 101 ps
   * - Data-pin slew over the limit, slow
     - none
     - u_sram_s3 A_DIN[24] and A_DIN[22], 0.616 and 0.600 ns against 0.595 ns
   * - Cells after synthesis, placed cells
     - 24,002 and 31,637
     - 24,002 and 32,167
   * - Cell area, utilization
     - 594,123 um2, 79.50%
     - 599,117 um2, 79.62%
   * - Wire length
     - 2,661,841 um
     - 2,702,573 um
   * - Static IR drop (sign-off)
     - 0.16%
     - 0.16%
   * - Strict antenna deck, gates over ratio 220
     - none
     - six (up to 243.0)
   * - Power at the operating point, full load
     - 166.8 mW
     - 167.2 mW
   * - Idle from reset, blanked after traffic
     - 19.7 mW (11.8%), 18.6 mW (11.2%)
     - 18.8 mW (11.3%), 18.8 mW (11.3%)
   * - Partial load at the operating point
     - 93.6 mW (56.1%)
     - 94.0 mW (56.2%)
   * - High-diffusion set, full and partial load
     - 179.1 mW, 161.3 mW (90.1%)
     - 179.4 mW, 161.7 mW (90.1%)
   * - SRAM power in the idle run
     - 2.559 mW
     - 0.002 mW

Power moved by less than 0.5 mW at every load but idle from reset, which fell by 0.93 mW and
took the SRAMs with it. In release 1.1 the skipped step starts after reset advanced the sweep
counter into its energy read window, so energy_request stayed high between step starts and the
deposit kept one energy SRAM reading through the whole idle run (top deposit 1.234 mW then,
0.075 mW now). The fix of case 24 removes that, so idle from reset now costs what blanked
after traffic costs.

The hold miss and the slew misses were not seen by the ECO. Its end test reads hold on the
flow's constraints with a margin of 0.02 ns, where the port path read +0.025 ns, and it reads no
slew. The two slow SRAM pins hang on long nets driven by buf_2 placement buffers (place15418 and
place15420), which the ECO's legalization moved by about 10 um before the nets were routed
again.

Not done: the ECO's end test does not yet read slew, nor hold under sign-off's constraints, and
the strict antenna deck is not part of it. Those are the next changes to the stage, and they need
a new run of the top and a new release.
