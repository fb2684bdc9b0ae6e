Mutant proofs and new tests
===========================

Two mutants of the top's main draw survived the testbench: bit 2 of the row count stuck at 0
in the halo load strobe of tile 3, and the window count of tile 2 without its reset (design
review, cases 17 and 18). Sign-off's own equivalence attempt on the whole top stays undecided
within its minute, and both faults do change a tile's ports for some inputs, so neither can be
settled on one tile with free inputs. Four more survived the control draw of the top and four
that of the tile.

Proofs
------

The proofs run in SymbiYosys with PDR (``make proofs``, ``formal/``). The harness holds two
tiles connected as tiles 2 and 3 of the top, with the same valid and first flags, free data and
coefficients, and scan_en and test_mode at 0. The clock gates become register enables
(``formal/gate_enables.py``), asynchronous resets stay asynchronous, and every register starts
at zero. The flags follow the tile feed protocol of the specification (Tiles): whole columns in
consecutive cycles from a first node, at least 12 idle cycles between sweeps (the design leaves
more than 50), and no valid node during a compute reset.

.. list-table::
   :header-rows: 1

   * - Proof
     - Property
     - Result
     - Bad input (must fail)
   * - halo
     - A shadow of tile 3's halo input registers, loaded by the faulty strobe, equals them in
       every cycle, with four invariants that make it inductive
     - PASS, 14 s
     - shadow on the upper tile: FAIL at step 21
   * - count
     - Between a compute reset and the restart of the count, no valid node at positions 9
       and 10, and at 8 only with the first flag
     - PASS, under 1 s
     - line that drops the first flag: FAIL at step 23
   * - window
     - The arithmetic reads the window registers only in the cycle after the window gate was
       open
     - PASS, under 1 s
     - window strobe without the live flag: FAIL at step 45

The halo proof settles case 17: the faulty design runs through the design's states, because its
halo registers are the shadow and nothing else differs. Count and window settle case 18: the
stale count steers only windows of invalid nodes, and no live node reads what they leave.

Two tile mutants of the control draw are settled the same way (case 23). Proof dn_first shows
that no first node finds the row count at 6, the only case in which ~input_first held at 1 adds
a halo load (bad input: sweeps one idle cycle apart, FAIL at step 32). Proof row shows that no
valid node but a first one reaches the pin register between a compute reset and the next first
node, so a row count without its reset is never read (bad input: a pin register that drops the
first flag, FAIL at step 2). Both pass in under a second.

Without the invariants, PDR on the same pair had not converged when it was stopped at frame 49,
and a miter of the tile against its mutant with free inputs was still open after 20 minutes.

Feed protocol
-------------

The protocol and the tiles' lockstep are not proved for the whole top. PDR on the top with both
clocks (``make proof-top-protocol``, whole RTL, SRAM data free) was still undecided when its
45-minute limit stopped it, at frame 73. The protocol rests on the step timer, a step of 320
cycles at least against a sweep of 286, and that relation between two counters is hard for PDR
to find. Cutting the AHB side off at its registers made the proof fail at once, because a free
step register can program a step shorter than a sweep, which the register's clamp to 320
prevents.

The protocol is therefore checked in simulation: ``make check-feed-protocol`` binds a monitor to
the four tiles' feed flags and runs the twelve testbench runs. No run breaks it, and 611 sweeps
were seen. With the feeders' first flags unconnected (``make check-feed-protocol-bad``) it
reports a break in the first sweep.

New tests
---------

Two control-draw survivors of the top fall to new tests (design review, cases 21 and 22): the
displacement feeder's pair flag without its reset, caught by compute resets in each cycle from
282 to 286 after a step start (run resets), and a deposit bank's valid flag set without a valid
add, caught by lone deposits with empty steps between them (run cold). The simulated time of the
twelve runs rises from 1,872 to 1,985 us.

Of the other six (case 23), two are proved as above, and four change no port for any legal input
by the reasons given there, which are neither proved nor tested.

Sign-off's function checks
--------------------------

``signoff run --only function`` at dd0e623 (the new testbench), on the release layouts
(tile-flow-7, top-flow-26):

.. list-table::
   :header-rows: 1

   * - Check
     - thc_top
     - thc_tile
   * - bench
     - PASS, 16 of 16
     - PASS, 15 of 15
   * - gatesim
     - PASS, 24 of 24
     - PASS, 24 of 24
   * - coverage
     - PASS (lines 99.1%, branches 98.7%)
     - PASS
   * - mutants, main draw
     - 28 of 30 (survivors 27 and 31: cases 17 and 18, proved)
     - 30 of 30
   * - mutants, control draw
     - 18 of 20, was 16 (survivors 93 and 106: case 23, argued)
     - 16 of 20 (survivors 95 and 102: proved; 101 and 104: argued)

The recorded figures (runs/signoff.csv) did not change.
