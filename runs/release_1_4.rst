Release 1.4
===========

Release 1.4 is built from commit b63e589. Against release 1.3 it changes the antenna data that
a block's abstract gives its output pins, so that the top's antenna repair and the timing ECO's
end test judge the nets that the tiles' outputs drive as the strict deck does, and the top's
synthesis stage now hashes the tile's LEF (run record "Top-flow-29"). The RTL, the constraints
and the tile's layout are those of 1.3. One ``make signoff`` ran from a clean checkout of
b63e589 with ``build/`` a fresh link, started at 12:46:52 and ended at 15:27:19, on one commit from
start to end.

Results
-------

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - thc_tile (tile-flow-7)
     - SIGNOFF PASS, 28 checks passed: setup +0.165 ns, hold +0.013 ns, IR drop 0.11%,
       mutants 30 of 30 and 16 of 20 in control logic
   * - thc_top (top-flow-29)
     - SIGNOFF PASS, 30 checks passed: setup +0.080 ns (u_tile0/feed_out_valid to the clock
       gate of state feeder 0's low write), hold +0.059 ns, IR drop 0.16%, DRC, LVS,
       antenna, electrical, record (24 figures within 2%), gate-level simulation of all twelve
       runs, coverage (lines 99.1%, branches 98.7%) and mutants (28 of 30 and 18 of 20 in
       control logic)
   * - Strict antenna deck on the merged top
     - PASS: no gate over ratio 220; the two markers of hold16971 (on the input port
       shot_in_data[26]) stand at 202.7
   * - Clock gating, X after reset, scan shift, TopMetal2, floorplan checks of both levels,
       proofs, feed protocol check in the twelve runs, late_start alone, reset_pair alone,
       operating point
     - PASS
   * - Flat timing
     - FAIL on the skew alone: setup +0.106 ns and hold +0.035 ns; skew over every clk sink
       1.654 ns at slow and 0.763 ns at fast against 0.7 ns (over the flops alone 0.650 and
       0.343 ns)
   * - Power
     - FAIL on both partial ratios: at the operating point full load 167.4 mW, idle 18.8 mW
       (11.2%) from reset, blanked 18.8 mW (11.3%), partial 94.1 mW (56.2% against 55%); at
       the high-diffusion set full load 179.7 mW and partial 161.7 mW (90.0%)
   * - Hand-off views and read-back
     - FAIL on the Liberty views' port timing alone (at slow output hold up to 1.915 ns at
       ahb_hrdata[7], input hold up to 0.507 ns at scan_in[18], rst_n 3.887 ns apart; output
       setup within 0.089 ns; at fast 0.694, 0.180 and 1.772 ns). GDS, LEF, Liberty, parasitics
       of both levels and SDC read back and pass

The lock check reads not applicable in the clean checkout, because no lock stands beside it,
and passes in the project's checkout. The misses of the own checks stand in ``signoff/pending``,
which the run read as committed. The record check compared this run with the figures that
``signoff run --record`` wrote for the same layout before the release (runs without drc and
lvs, on the development build of top-flow-29).

``signoff run --release`` ran on the release build beside the make, on the tile from 14:26 to
14:52 and on the top from 15:00 to 15:15, each once that level's sign-off had ended, and gave
SIGNOFF PASS at both levels (28 checks on the tile, 30 on the top). It noted that the kit's
extra rules were not run for a release of over 10,000 cells and that density was not checked.

The tile came out byte for byte as tile-flow-7: its ``6_final.odb`` has the SHA-256 of the
release 1.1 to 1.3 records (a5ab11ad...). The top's final database came out identical to the
development run of top-flow-29 (6_final.odb 0cf2b298...).

A later commit corrects a comment in ``flow/top/antenna_diodes.tcl``, the hook of the global
routing stage, so the top's flow reruns from there. On the development build of top-flow-29
that rerun wrote a routed database with the SHA-256 of the release's (bfcbe48c...), so the ECO
and final stages were not redone.

The top's pins are those of release 1.3: all 281 have the same layer and rectangle in the final
databases of both releases. The hand-off LEF differs from release 1.3's only in 87 ANTENNADIFFAREA statements that are
gone. Its read-back counts 149 input pins, 130 of them with a gate area as before (the 19 unread
inputs have none) and none with a diffusion area, against 12 in release 1.3 (inputs whose nets
carry a diode that the top routes above the pin's layer), and 130 output pins, 55 of them with
a diffusion area, against all 130 in release 1.3.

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
     - 921bacac1895ae0268adf7394e87b3a940a15a164616ad7629ca27613e212db1
   * - ``build/thc_top/results/6_final.odb``
     - 0cf2b298be8eb60248b3020d5cd545ac0464577a884584937c0f38dc7d952cf4
   * - ``build/thc_top/results/6_final.gds`` and ``build/handoff/thc_top.gds``
     - 411982c7872961784bfa517c2baf6dac4f5a9dad926427b77967589f96ed29af
   * - ``build/handoff/thc_tile.v``
     - c0d4f36091156b1564c1dce83516a3a4116941c5e2d771daa60d54e2f4ffbfc9
   * - ``build/handoff/thc_tile_fast.spef``
     - c93e556bf6f4f49eda8e37a6514ad5ecba5806593361c17be7b1743acd0f83ef
   * - ``build/handoff/thc_tile_slow.spef``
     - 46fa061ba9dd6f1dbe2c4b827d26279b2a16e5b7ea69a3d68c7572ce650b9e40
   * - ``build/handoff/thc_tile_typ.spef``
     - 119c911b1a7aef4cf6eda96f122a11322e2e7e1fd68d913d9017ac461c30026a
   * - ``build/handoff/thc_top.lef``
     - ba00bb1bb71da312d245c6a8fc77b3e225f49210590b3b9a1be7bebf6c03895c
   * - ``build/handoff/thc_top.v``
     - fd0b12f169c0fdc47923ac0691fc99e17c8e949536ebe1a45874dd7065242181
   * - ``build/handoff/thc_top_fast.lib``
     - dc898a09bb9f79f44cd02ee51fdde75de3e1f3c126b2d3e1d3218032e0b5f4d7
   * - ``build/handoff/thc_top_slow.lib``
     - 8ea542e9012de6d300c8b55a114f57620912473f809422738c7cbea242eb85ba
   * - ``build/handoff/thc_top_fast.spef``
     - c59ce8c9160ea8b69ece7977ae701953ca91a3fca4081ae551c9700b529c652b
   * - ``build/handoff/thc_top_slow.spef``
     - 7e19f18aa58efa07bd23aa63a2f1ed14bd5f8b8fd6d9dece6ed13d21a1986c95
   * - ``build/handoff/thc_top_typ.spef``
     - 73c5f4a65de726ed3f649de1c37af633ba7f97a377d70f5deafd7524d45eef94
   * - ``build/handoff/thc_top_func.sdc``
     - 711fcf8c77a22811d2a02d270fd68281b1545b8e472c00d64537765eb79d36c3
   * - ``build/handoff/thc_top_shift.sdc``
     - bff2165ea47d1de2c7bb6bd52e90f0ac1e9f44c264d3df91fdd9069dda88169b
   * - build/thc_tile/results/6_final.gds, dates zeroed
     - 902b4f82006b46f3e3f93119f96cdaca5cc9347e433d17c07108b2f16320babc
   * - build/thc_top/results/6_final.gds and build/handoff/thc_top.gds, dates zeroed
     - 53b1f1fa16dc12ed932a3c5239f269d539b207b66060b1f398bb9e8ea8e32be6

The tile's netlist is that of releases 1.1 to 1.3, and its GDS with the dates zeroed has the
digest of the release 1.3 list. Its hand-off SPEF files differ from the 1.3 list as files; they
were not compared line by line.

How long it took
----------------

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
     - Time
   * - Tile flow and views
     - 12:47
     - 13:00
     - 13 min
   * - Top flow to the routed database
     - 13:00
     - 13:39
     - 39 min
   * - Timing ECO, one round and the judging session
     - 13:39
     - 13:58
     - 19 min
   * - Final report, GDS and parasitics of the top
     - 13:58
     - 14:01
     - 3 min
   * - Top sign-off (DRC the longest at 49 min)
     - 14:01
     - 14:50
     - 49 min
   * - Power check: gate-level simulator build and the six simulations side by side (blanked
       the longest)
     - 14:01
     - 15:24
     - 83 min
   * - Hand-off views and read-back, after the power check
     - 15:24
     - 15:27
     - 3 min

The whole run took 2 hours 40 minutes. A CI run at nice 19 ran beside it from 12:52 to 13:07
(runs/ci.rst), and ``signoff run --release`` on the tile from 14:26 to 14:52 and on the top from
15:00 to 15:15.
