Release 1.0
===========

Release 1.0 is built from commit 8c05041. One ``make signoff`` ran from a clean checkout with
``build/`` a fresh link, and built tile-flow-7 and top-flow-26 from the committed files. Both
levels give SIGNOFF PASS. Every own check passes except partial-load power and the Liberty port
timing of the hand-off, which stand in ``signoff/pending``. So the design is not signed off as
a whole, and the release goes out from this database with those two misses stated.

How the run went
----------------

The checkout was made at 5313c65 (22:45). The tile and the top up to detailed routing were built
there. In the ECO stage, a separate trial of the same stage showed that its database had lost
the router's minimum-area patches (sign-off's routing check failed with Min_Area on Metal2 to
Metal4), because extract_parasitics drops them and the script wrote the database after its last
extraction. The run was stopped in that stage. The checkout was fast-forwarded to baf65e8, which
writes the database before each extraction, and ``make signoff`` was started again at 23:35.
The stage hashes of synthesis to routing were unchanged, so those stages did not run again, and
the ECO stage ran from the start. While it ran, the checkout was fast-forwarded to 8c05041,
which changes only ``runs/signoff.csv`` (the figures recorded from the ECO trial), before the
top's sign-off started.

The rebuilt databases equal the earlier ones byte for byte: the tile's ``6_final.odb`` equals
tile-flow-7's, and the top's ``5_route.odb`` equals top-flow-23's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - thc_tile (tile-flow-7)
     - SIGNOFF PASS, 29 checks passed
   * - thc_top (top-flow-26)
     - SIGNOFF PASS, 31 checks passed (frozen, rebuilt and faults not applicable): setup
       +0.241 ns, hold +0.034 ns, clock-pin slew 79 ps, IR drop 0.16%, DRC, LVS and antennas
       clean, mutants 28 of 30
   * - Flat timing
     - PASS: setup +0.165 ns, hold +0.034 ns, compute-domain skew 0.488 ns at slow
   * - Strict antenna deck
     - PASS: no gate over ratio 220, six between 200 and 220 (up to 219.6)
   * - Clock gating
     - PASS: 99.82% of the design, 99.47% at the worst level
   * - X after reset, scan shift, TopMetal2, floorplan checks of both levels
     - PASS
   * - Power
     - FAIL on partial load: full load 179.1 mW, idle 19.7 mW (11.0%) from reset and 18.6 mW
       (10.4%) after traffic, partial load 161.3 mW (90.1% against 55%)
   * - Hand-off views and read-back
     - FAIL on the Liberty views' port timing alone. GDS, LEF, Liberty, parasitics of both levels
       and SDC read back and pass. Against the hand-off netlist, the views read output hold up
       to 1.881 ns, input hold up to 0.494 ns and input setup up to 0.249 ns optimistic at slow,
       and rst_n 3.896 ns apart, while clock-to-output is within 0.1 ns at every port

``make signoff`` took 2 hours 8 minutes from the restart (23:35 to 01:43), with
``SIGNOFF_JOBS=4``, and about 50 minutes before it. It ends with:

.. code-block:: none

   thc_tile: SIGNOFF PASS
   thc_top: SIGNOFF PASS
   own check check-flat-timing: PASS
   own check check-clock-gating: PASS
   own check check-xprop: PASS
   own check check-scan-shift: PASS
   own check check-topmetal2: PASS
   own check check-antenna-strict: PASS
   own check check-power: FAIL
   own check top-check-floorplan: PASS
   own check tile-check-floorplan: PASS
   own check handoff: FAIL

After the run, ``make handoff-check-bad`` on the release views saw every read-back fail on its
broken copy, the new port-timing comparison included (2 minutes 19 seconds). ``.ci/run`` passed
on a clean checkout of 8c05041 in 7 minutes 27 seconds, with an empty HOME, while the release run
shared the machine.

Second run with the proofs
--------------------------

After the mutant proofs and two new testbench tests (run record "Mutant proofs and new tests"),
``make signoff`` ran again from a clean checkout with ``build/`` a fresh link. It started at
c82226f at 04:28 and was fast-forwarded to 821a896, which only connects the formal harnesses to
the design by name, before its own checks started. The RTL, constraints and flow are those of
the release, and the tile's ``6_final.odb`` and views and the top's ``5_route.odb`` and
``6_final.odb`` came out byte-identical to the release's.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - thc_tile
     - SIGNOFF PASS, 29 checks passed, mutants 30 of 30 and 16 of 20 in control logic
   * - thc_top
     - SIGNOFF PASS, 31 checks passed: setup +0.241 ns, hold +0.034 ns, DRC, LVS and record
       passing, mutants 28 of 30 and 18 of 20 in control logic
   * - Proofs (halo, count, window, row, dn_first) and feed protocol check
     - PASS
   * - Flat timing, strict antenna deck, clock gating, X after reset, scan shift, TopMetal2,
       floorplan checks of both levels
     - PASS
   * - Power
     - FAIL on partial load, with the release's figures: idle 11.0%, blanked 10.4%, partial
       90.1% (limit 55%)
   * - Hand-off views and read-back
     - FAIL on the Liberty views' port timing alone, with the release's figures (output hold
       up to 1.881 ns, input hold 0.494 ns, rst_n 3.896 ns apart at slow); every other
       read-back passes

``make signoff`` took 2 hours 36 minutes with ``SIGNOFF_JOBS=4`` (04:28 to 07:04). ``.ci/run``
passed on a clean checkout of d9441ed in 6 minutes 36 seconds beside it.

Not run
-------

``signoff run --release`` was not run, because the partial-load power miss stands open.
