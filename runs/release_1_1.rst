Release 1.1
===========

Release 1.1 is built from commit c8fa5b2. Against release 1.0 it changes the specification (the
operating point of the power figures), the testbench (``+power_set=operating``) and the power
check, which judges idle, blanked and partial load at the operating point and full and partial
load at the testbench's high-diffusion set. The RTL, the constraints and the flow are those of
1.0. One ``make signoff`` ran from a clean checkout of c8fa5b2 with ``build/`` a fresh link,
started at 14:14 and ended at 17:37, on one commit from start to end.

Results
-------

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - thc_tile (tile-flow-7)
     - SIGNOFF PASS, 28 checks passed: setup +0.165 ns, hold +0.013 ns, IR drop 0.11%,
       mutants 30 of 30 and 16 of 20 in control logic
   * - thc_top (top-flow-26)
     - SIGNOFF PASS, 30 checks passed: setup +0.241 ns, hold +0.034 ns, DRC, LVS and record
       passing, mutants 28 of 30 and 18 of 20 in control logic
   * - Flat timing, strict antenna deck, clock gating, X after reset, scan shift, TopMetal2,
       floorplan checks of both levels, proofs (halo, count, window, row, dn_first), feed
       protocol check
     - PASS
   * - Operating point
     - PASS: shift 17 saturates in the workload and shift 18 does not (hottest 59,195), with
       the sensitivity table of the run record "Partial-load and idle power". Its estimates
       need the power summary, which a failing power check leaves under another name, so they
       were taken from that file after the run, and the target now reads it
   * - Power
     - FAIL on both partial ratios: at the operating point full load 166.8 mW, idle 19.7 mW
       (11.8%) from reset, blanked 18.6 mW (11.2%), partial 93.6 mW (56.1%
       against 55%); at the high-diffusion set full load 179.1 mW and partial 161.3 mW (90.1%)
   * - Hand-off views and read-back
     - FAIL on the Liberty views' port timing alone, with the figures of release 1.0 (output
       hold up to 1.881 ns, input hold 0.494 ns, rst_n 3.896 ns apart at slow). GDS, LEF,
       Liberty, parasitics of both levels and SDC read back and pass

The lock check reads not applicable in the clean checkout, because no lock stands beside it.
Run in the project's own checkout, ``signoff run --only lock`` passes for both levels, so the
locked limits are the project's.

The tile's and the top's ``6_final.odb`` are byte for byte those of an earlier clean
``make signoff`` of 58c2b31, which has the RTL, constraints and flow of release 1.0 (SHA-256
a5ab11ad... and 3bceab61...). Their GDS files are not: a GDS stores its write time in every library and
structure header, so no two streams of one database match byte for byte. The run record
therefore also lists each GDS's SHA-256 with those dates zeroed (``flow/gds_digest.py``, which
``make signoff`` now runs at its end). No GDS of release 1.0 is kept, so the GDS is compared
through its database only.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/thc_tile/results/6_final.odb``
     - a5ab11ad09678fed93691d74fad72e4fca0082e8731346a8ad5bbea313024d7d
   * - ``build/thc_tile/results/6_final.gds``
     - c98bdba3c79a7f454e770270f72ce57ffd2ce4513c3e8e35132b69443a535a8f
   * - ``build/thc_top/results/6_final.odb``
     - 3bceab618538ea2e3ee6db93dbc259486108569b1c0b24fc20749296561bd3df
   * - ``build/thc_top/results/6_final.gds``
     - 63ec3c74e986fa89583b4755c79aa7f2c7ad59f46232c7472aacf861d29b7f5c
   * - ``build/handoff/thc_tile.v``
     - c0d4f36091156b1564c1dce83516a3a4116941c5e2d771daa60d54e2f4ffbfc9
   * - ``build/handoff/thc_tile_fast.spef``
     - 147cdd434d05a279a17791b9d2c8d5a106692eeedebac49da64fbbf5041568c7
   * - ``build/handoff/thc_tile_slow.spef``
     - badc5e25629b654093f781d14226294c44a2b7d7d57df63444df37aeb2d9f597
   * - ``build/handoff/thc_tile_typ.spef``
     - eec3f2a68fe06d7bd7da557f77f31f2471b8de828323d93b2bafefb0a95e7cf4
   * - ``build/handoff/thc_top.gds``
     - 63ec3c74e986fa89583b4755c79aa7f2c7ad59f46232c7472aacf861d29b7f5c
   * - ``build/handoff/thc_top.lef``
     - 9c74c70c44d8bbfc8338fed8b04dafe5dde25a90e0fa43ee6cdb05e672479197
   * - ``build/handoff/thc_top.v``
     - e4757c51015388ee0c5971d04c6d1981fe1829de2b28478f453c22302ef97270
   * - ``build/handoff/thc_top_fast.lib``
     - e2079215cecd76ac332c26a7fcf8655910fcff8f0671086ae7090e2acb36b5f7
   * - ``build/handoff/thc_top_fast.spef``
     - f021d95c0c45e8da0c1a4c5c00f2b9f71870c6ccd397ace5c217e5c83e131118
   * - ``build/handoff/thc_top_func.sdc``
     - 885f472cefb47d3a2f5d30746c25fddf50c59653e9f169bf4ca96aa58d4ea39b
   * - ``build/handoff/thc_top_shift.sdc``
     - 6c87d1b1ca72e9d654bc7f50e2061d87653cd18987ef3a35fda1b4c57ea5b866
   * - ``build/handoff/thc_top_slow.lib``
     - 89e41ead961aaff7710c1d9e3af119166d40dc5f79965792035efc3d9c93f7d4
   * - ``build/handoff/thc_top_slow.spef``
     - 79a3fec90a0c75e283dc9eb59fc6dee55232e74d77c7dbcab112273a0c9f4624
   * - ``build/handoff/thc_top_typ.spef``
     - 8a45457760db132a96bd123e6568c442033a9a97b0936c7bc0e8ee3c41ab5864
   * - build/thc_tile/results/6_final.gds, dates zeroed
     - 902b4f82006b46f3e3f93119f96cdaca5cc9347e433d17c07108b2f16320babc
   * - build/thc_top/results/6_final.gds and build/handoff/thc_top.gds, dates zeroed
     - b8a6c14af8081fd0c62246203ee7d0fe001b7c6eb86c80d04d409f448a48b94b

How long it took
----------------

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
     - Time
   * - Tile flow and views
     - 14:14
     - 14:27
     - 13 min
   * - Top flow to the final database (synthesis to the timing ECO and extraction)
     - 14:27
     - 15:32
     - 65 min
   * - Top sign-off (``signoff run``, DRC the longest at 58 min)
     - 15:32
     - 16:30
     - 58 min
   * - Power check: gate-level simulator build
     - 15:32
     - 16:10
     - 38 min
   * - Power check: the six simulations side by side (blanked the longest)
     - 16:10
     - 17:33
     - 83 min
   * - Hand-off views and read-back, after the power check
     - 17:33
     - 17:37
     - 4 min

The whole run took 3 hours 23 minutes. That earlier clean run of 58c2b31 took 6 hours
8 minutes on the same 15 cores, with the power simulations starting an hour after the top's
final database, because they shared the sign-off parts' four job slots. Here the power check starts first once the top is
final and runs its simulations in a make of its own, so they overlap the top's sign-off. The
gate-level simulator build still takes 38 minutes, most of it Verilator's own elaboration: a
build with the slow files compiled at -O0 as well took 30 minutes beside the simulations, so it
was left as it is. The blanked run sets the end. At the operating point it heats the grid for
10 steps, waits 318 steps for the steady skip and then measures 12, which makes 794 us of
simulated time at gate level.

Two CI runs (``.ci/run`` at c8fa5b2 and 3cb11a4) and the checks of run late_start ran beside
it.

Not run
-------

``signoff run --release`` was not run, because case 24, both partial ratios and the Liberty
port timing stand open.
