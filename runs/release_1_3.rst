Release 1.3
===========

Release 1.3 is built from commit 7701598. Against release 1.2 it mends the configuration
crossing (design review, case 25), adds run reset_pair to the testbench and to the end of run
resets, changes the top's timing ECO stage so that it judges hold against a margin, the Liberty
limits and the SRAM input slew (run record "Top-flow-28"), and counts the SRAM clock pins in
the flat timing check's skew. The tile's RTL, the constraints and the rest of the flow are those
of 1.2. One ``make signoff`` ran from a clean checkout of 7701598 with ``build/`` a fresh link,
started at 07:33 and ended at 10:29, on one commit from start to end.

Results
-------

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - thc_tile (tile-flow-7)
     - SIGNOFF PASS, 28 checks passed: setup +0.165 ns, hold +0.013 ns, IR drop 0.11%,
       mutants 30 of 30 and 16 of 20 in control logic
   * - thc_top (top-flow-28)
     - SIGNOFF PASS, 30 checks passed: setup +0.0145 ns (u_interp.slot1_4 to
       u_interp.factor_y[9]), hold +0.058 ns, IR drop 0.16%, DRC, LVS, electrical, record
       (24 figures within 2%), gate-level simulation of all twelve runs, coverage (lines 99.1%,
       branches 98.7%) and mutants (28 of 30 and 18 of 20 in control logic)
   * - Clock gating, X after reset, scan shift, TopMetal2, floorplan checks of both levels,
       proofs, feed protocol check in the twelve runs, late_start alone, reset_pair alone,
       operating point
     - PASS
   * - Flat timing
     - FAIL on the skew alone: setup +0.015 ns and hold +0.029 ns; skew over every clk sink
       1.670 ns at slow and 0.774 ns at fast against 0.7 ns (over the flops alone 0.661 and
       0.350 ns)
   * - Strict antenna deck
     - FAIL: one gate over ratio 220 (the nor4 _33566_ at 460.4, two markers), two more at
       202.7
   * - Power
     - FAIL on both partial ratios: at the operating point full load 167.4 mW, idle 18.8 mW
       (11.2%) from reset, blanked 18.8 mW (11.3%), partial 94.1 mW (56.2% against 55%); at
       the high-diffusion set full load 179.7 mW and partial 161.7 mW (90.0%)
   * - Hand-off views and read-back
     - FAIL on the Liberty views' port timing alone (at slow output hold up to 1.882 ns at
       ahb_hrdata[7], input hold up to 0.507 ns at scan_in[18], rst_n 3.890 ns apart; output
       setup within 0.089 ns). GDS, LEF, Liberty, parasitics of both levels and SDC read back
       and pass

The lock check reads not applicable in the clean checkout, because no lock stands beside it,
and passes in the project's checkout. The misses of the own checks stand in ``signoff/pending``,
which the run read as committed. The record check compared this run with the figures that
``signoff run --record`` wrote for the same layout before the release (runs without drc and
lvs). Only the power figure differed, 215.94 mW against the 215.38 mW of release 1.1, and it was
written again afterwards from the release build.

``signoff run --release`` ran on the release build after the make, from 09:49, and gave
SIGNOFF PASS at both levels (28 checks on the tile, 30 on the top). It noted that the kit's
extra rules were not run for a release of over 10,000 cells and that density was not checked.

The tile came out byte for byte as tile-flow-7: its ``6_final.odb`` has the SHA-256 of the
release 1.1 and 1.2 records (a5ab11ad...), and its GDS with the dates zeroed has the same
digest (902b4f82...). The top's routed database, ECO database and final database came out
identical to the development run of the same commit's flow (6_final.odb 19801d5d...).

The top's LEF keeps the outline (3902.4 x 1115 um), the obstructions and all 281 pins with
their names, layers and edges. Against release 1.2, 133 pins sit at other positions along their
edges (19 um apart at the median, 244 um at most). Release 1.2's pins were taken from its flow
run again up to placement on a clean checkout of 6c971af, since that flow is deterministic and
the top's pins do not move after placement (top-flow-28's final pins equal its placed pins).

SHA-256
-------

The list is ``build/signoff/sha256.txt`` of the run, with the top's paths written from
``build/``.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/thc_tile/results/6_final.odb``
     - a5ab11ad09678fed93691d74fad72e4fca0082e8731346a8ad5bbea313024d7d
   * - ``build/thc_tile/results/6_final.gds``
     - 09486b08d69afe14ad17a84b537141a7b27ba2920eb18d9d932df23f78dadcbf
   * - ``build/thc_top/results/6_final.odb``
     - 19801d5d268d5902555e61c28ce3ca3cef1032d0d5d6cc4dc8ea5ea60ea08c4c
   * - ``build/thc_top/results/6_final.gds`` and ``build/handoff/thc_top.gds``
     - 7162d61d85b854de1a60c236e65c9b9ed12dec393142a178f6dda59dbdd3c747
   * - ``build/handoff/thc_tile.v``
     - c0d4f36091156b1564c1dce83516a3a4116941c5e2d771daa60d54e2f4ffbfc9
   * - ``build/handoff/thc_tile_fast.spef``
     - bad59e411f658ba69f68a7f0dddb3b80003a7288fc77865bbc241634cd35ba8e
   * - ``build/handoff/thc_tile_slow.spef``
     - 001c352095bedc4c0b83cc11354bc0991ad4cab860ee87b5932d89e794cce316
   * - ``build/handoff/thc_tile_typ.spef``
     - 66644b4e6893bbcea4a333ccbe6031dcd740f467489c3c09da4e3b483c39e3f7
   * - ``build/handoff/thc_top.lef``
     - 4555425cba995f544b0f14b0dad39e80546c298a6ba75fd9109b1c6120b3d3a0
   * - ``build/handoff/thc_top.v``
     - 73ed5bd2970e47561f84b1df34f3c94366f1df2cfd2f96dfdbee70f61695986a
   * - ``build/handoff/thc_top_fast.lib``
     - 4a3e1f26ca62f726655abbc0595641286fa5ae4944cfc82186886eb955f1c660
   * - ``build/handoff/thc_top_slow.lib``
     - 52a3d31e1b98cc3332ce1f63962ec6de2407818ff38a8b1174b5d66e091fbf82
   * - ``build/handoff/thc_top_fast.spef``
     - 1be10e78ff48eabea65e091624480ecdd65841300ee7ef251b5be485cce30a41
   * - ``build/handoff/thc_top_slow.spef``
     - d48f39663860be5cbfad3f5add747b0d6b98cd8e6d54d00303cabeafb7283877
   * - ``build/handoff/thc_top_typ.spef``
     - c6ec975e830b02201ad19c63ed8af51283a95e2bb703bb313e02c1382343668a
   * - ``build/handoff/thc_top_func.sdc``
     - 9bb113729043c40160eb2f651dfe4742028287032006935ff7d166b482996abe
   * - ``build/handoff/thc_top_shift.sdc``
     - d6d24e43354d332e79a92848db36c4226cf0c43c4c3c1c0a435f4f2e5be495e2
   * - build/thc_tile/results/6_final.gds, dates zeroed
     - 902b4f82006b46f3e3f93119f96cdaca5cc9347e433d17c07108b2f16320babc
   * - build/thc_top/results/6_final.gds and build/handoff/thc_top.gds, dates zeroed
     - e4ab35e77670bceb968eae82c8ef8a0a3d29686ba64e45ee14b8874b54cb8722

The tile's netlist is that of releases 1.1 and 1.2. Its hand-off SPEF files and its GDS differ
from the 1.2 list as files, and the GDS with its dates zeroed does not. The SPEF files were not
compared line by line.

How long it took
----------------

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
     - Time
   * - Tile flow and views
     - 07:33
     - 07:47
     - 14 min
   * - Top flow to the routed database
     - 07:47
     - 08:23
     - 36 min
   * - Timing ECO, one round and the judging session
     - 08:23
     - 08:41
     - 18 min
   * - Final report, GDS and parasitics of the top
     - 08:41
     - 08:44
     - 3 min
   * - Top sign-off (DRC the longest at 56 min)
     - 08:44
     - 09:40
     - 56 min
   * - Power check: gate-level simulator build and the six simulations side by side (blanked
       the longest)
     - 08:44
     - 10:25
     - 101 min
   * - Hand-off views and read-back, after the power check
     - 10:25
     - 10:29
     - 4 min

The whole run took 2 hours 56 minutes. A CI run at nice 19 ran beside it from 07:33 to 07:48,
and ``signoff run --release`` on both levels from 09:49 to 10:30.
