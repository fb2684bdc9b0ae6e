Release 1.2
===========

Release 1.2 is built from commit 6c971af. Against release 1.1 it fixes the sweep counter's
clock gate (design review, case 24), adds run late_start to sign-off's twelve runs with cold
and decay merged into run cooling, proves the tile feed protocol on the whole top, and changes
the top's timing ECO stage so that it closes on the new netlist (run record "Top-flow-27"). The
tile's RTL, the constraints and the rest of the flow are those of 1.1. One ``make signoff`` ran
from a clean checkout of 6c971af with ``build/`` a fresh link, started at 21:14 and ended at
00:28, on one commit from start to end.

Results
-------

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - thc_tile (tile-flow-7)
     - SIGNOFF PASS, 28 checks passed: setup +0.165 ns, hold +0.013 ns, IR drop 0.11%,
       mutants 30 of 30 and 16 of 20 in control logic
   * - thc_top (top-flow-27)
     - SIGNOFF FAIL, 27 checks passed and three failed. Slack: hold at fast -0.004 ns at two
       endpoints (shot_in_data[24] to u_shot_input.entry_data[96]); setup +0.121 ns.
       Electrical: slew at slow 0.616 and 0.600 ns on u_sram_s3 A_DIN[24] and A_DIN[22]
       against 0.595 ns. Record: 2,868 excepted endpoints against the 2,858 recorded for
       top-flow-26. DRC, LVS, IR drop (0.16%), gate-level simulation of all twelve runs,
       coverage and mutants (28 of 30 and 18 of 20 in control logic) pass
   * - Flat timing, clock gating, X after reset, scan shift, TopMetal2, floorplan checks of both
       levels, proofs (twelve), feed protocol check in the twelve runs, late_start alone,
       operating point
     - PASS. Flat timing: setup +0.121 ns, hold +0.014 ns, skew 0.425 ns at slow and 0.199 ns
       at fast
   * - Strict antenna deck
     - FAIL: six gates over ratio 220 (243.0, 229.9 and 220.8, two each), where release 1.1
       had none
   * - Power
     - FAIL on both partial ratios: at the operating point full load 167.2 mW, idle 18.8 mW
       (11.3%) from reset, blanked 18.8 mW (11.3%), partial 94.0 mW (56.2% against 55%); at
       the high-diffusion set full load 179.4 mW and partial 161.7 mW (90.1%)
   * - Hand-off views and read-back
     - FAIL on the Liberty views' port timing alone (output hold up to 1.782 ns, input hold up
       to 0.519 ns, rst_n 4.098 ns apart at slow). GDS, LEF, Liberty, parasitics of both levels
       and SDC read back and pass

The lock check reads not applicable in the clean checkout, because no lock stands beside it.
The top's three failed checks come from its timing ECO (run record "Top-flow-27"). They were
added to ``signoff/pending`` after the run, so the run read the list without them.

The tile came out byte for byte as tile-flow-7: its ``6_final.odb`` has the SHA-256 of the
release 1.1 record (a5ab11ad...), and its GDS with the dates zeroed has the same digest as in
1.1 (902b4f82...).

The top's LEF abstract keeps the outline (3902.4 x 1115 um), the obstructions and all 281
pins with their names, layers and edges, but 273 pins sit at other positions along their edges,
and 22 input pins carry other antenna gate areas. The flow places the top's pins from the
netlist, so a new netlist moves them. Chip integration therefore has to take the new LEF as well,
and not only the GDS, netlist, parasitics and timing views. Fixing the pins to the positions of
release 1.1 is left for the next release.

SHA-256
-------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/thc_tile/results/6_final.odb``
     - a5ab11ad09678fed93691d74fad72e4fca0082e8731346a8ad5bbea313024d7d
   * - ``build/thc_tile/results/6_final.gds``
     - adb1c02d03d0813bb1ba553e0c618df83dae627af60a3c0a484dffdc87f52a1d
   * - ``build/thc_top/results/6_final.odb``
     - 0e07f02b23e234e270cc57f8d418e5652aa5e46d1d9847355e314fbe87eea992
   * - ``build/thc_top/results/6_final.gds`` and ``build/handoff/thc_top.gds``
     - cce5b77a22bb4ef100361f0dee9e9a570db936b06df70258ae954719a9f9124f
   * - ``build/handoff/thc_tile.v``
     - c0d4f36091156b1564c1dce83516a3a4116941c5e2d771daa60d54e2f4ffbfc9
   * - ``build/handoff/thc_tile_fast.spef``
     - df823565236aa8e5ceae93014cc3b9c452cd27f7d73ea381a5210e40a17ebd61
   * - ``build/handoff/thc_tile_slow.spef``
     - af0e7936c45c3d746bea5e4e8b5f86e20906797683067ec35ffae8f8a9fef553
   * - ``build/handoff/thc_tile_typ.spef``
     - c03c7e6c66f62e953a2f40f6f425d58b09e9834e8e16847fe6fd36e6a0e04e09
   * - ``build/handoff/thc_top.lef``
     - 676e0c87de9e6bdb7dd74dcdcde0573a5bd421af34dfd47e6e25fa9a46cbc84b
   * - ``build/handoff/thc_top.v``
     - d578cd81e78ea19a3609df24066aba261e9a98b7be84f7d4e49a17a4e2850dc5
   * - ``build/handoff/thc_top_fast.lib``
     - a88aa896eeea2fffa8856d1ba8f7cb0c1336b18abcaf66fc0c21621265058d9d
   * - ``build/handoff/thc_top_slow.lib``
     - 9882f4402e12296c5f84d91a619da3b494c4963a74f95143a73851ebc84062ca
   * - ``build/handoff/thc_top_fast.spef``
     - 9382f5c5f5a0faa060b334ff729981643eeec4bcb1e00fa0d4c6b29b228ca1a0
   * - ``build/handoff/thc_top_slow.spef``
     - 1cfcce9c490cc3394c0aa21d6fe9efe7b9391dbaace49f1a78267b44603b9474
   * - ``build/handoff/thc_top_typ.spef``
     - 66dcfa25c73def45f98b95088226186c17c498f7bb7a91141029ca6dba4d98b8
   * - ``build/handoff/thc_top_func.sdc``
     - 265826fd6e0c4e6edc36cc745548cf745720c4df78889a9bf7d7b0e04751a93a
   * - ``build/handoff/thc_top_shift.sdc``
     - 68cceee716aad0779e9d5ac7c1b3dcb60477a3d2d360b7eca41ca490baeb8e66
   * - build/thc_tile/results/6_final.gds, dates zeroed
     - 902b4f82006b46f3e3f93119f96cdaca5cc9347e433d17c07108b2f16320babc
   * - build/thc_top/results/6_final.gds and build/handoff/thc_top.gds, dates zeroed
     - a32b1397098d9d245a30c2ce43eb9251109558a784b997d49b8717d79470d472

The tile's netlist is that of release 1.1, but its hand-off SPEF files differ from the 1.1 list.
They were not compared line by line.

How long it took
----------------

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
     - Time
   * - Tile flow and views
     - 21:14
     - 21:25
     - 11 min
   * - Top flow to the routed database
     - 21:25
     - 21:59
     - 34 min
   * - Timing ECO, two rounds and the judging session
     - 21:59
     - 22:28
     - 29 min
   * - Final report, GDS and parasitics of the top
     - 22:28
     - 22:34
     - 6 min
   * - Top sign-off (DRC the longest at 49 min)
     - 22:34
     - 23:23
     - 49 min
   * - Power check: gate-level simulator build
     - 22:34
     - 23:02
     - 28 min
   * - Power check: the six simulations side by side (blanked the longest)
     - 23:02
     - 00:24
     - 82 min
   * - Hand-off views and read-back, after the power check
     - 00:24
     - 00:28
     - 4 min

The whole run took 3 hours 14 minutes. A development run of the ECO stage alone and a CI run at
nice 19 ran beside it for part of the time.

Earlier attempts
----------------

Four earlier runs of ``make signoff`` were started on commits 3e03504, 429e788, cd4dbc7 and
e1b5d58 and stopped by hand once a run of the ECO stage alone on the same routed database had
shown that their ECO would stop or miss (run record "Top-flow-27"). None of them reached sign-off.
