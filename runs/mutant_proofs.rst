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
   * - zero_window
     - A window that the gate skips in a line shift has all taps zero, and a valid node whose
       window was skipped has a zero centre and energy (one tile, any inputs)
     - PASS, 8 s
     - window flag without the east neighbour: FAIL at step 19
   * - flag_gate
     - A line group whose gate stays closed in a line shift holds what the shift would load
       (one tile, any inputs)
     - PASS, 15 s
     - zero flags that shift while the line stands: FAIL at step 37
   * - line_gate
     - No valid window tap that the edges leave open, and no centre that the arithmetic
       reads, is a position that the first line gate held open can change (one tile, feed
       protocol)
     - PASS, 2 s
     - positions 1 and 2 never differ: FAIL at step 4
   * - sweep_end
     - In a running sweep the displacement feeder's last write is never seen before the state
       feeder's (sequencer, state feeder 0, tile 0's control, displacement feeder)
     - PASS by k-induction (z3, depth 2), about 10 s; PDR undecided after 15 min
     - last state write at word 0: FAIL at step 61 to 63 (PDR)

The halo proof settles case 17: the faulty design runs through the design's states, because its
halo registers are the shadow and nothing else differs. Count and window settle case 18: the
stale count steers only windows of invalid nodes, and no live node reads what they leave.

Two tile mutants of the control draw are settled the same way (case 23). Proof dn_first shows
that no first node finds the row count at 6, the only case in which ~input_first held at 1 adds
a halo load (bad input: sweeps one idle cycle apart, FAIL at step 32). Proof row shows that no
valid node but a first one reaches the pin register between a compute reset and the next first
node, so a row count without its reset is never read (bad input: a pin register that drops the
first flag, FAIL at step 2). Both pass in under a second.

Three more mutants of case 23 are settled on one tile, in a second harness
(``formal/thc_tile_gate_props.sv``). Each of its proofs first checks that a set zero flag stands
for zero data. The AND inside window_nonzero stuck at 0 (top survivor 106, in tile 2) and the
flag gate's enable inverted (tile survivor 104) both send every window through the arithmetic.
Proof zero_window shows, for any tile inputs, that a window that the gate skips has zero taps
and that its node, once valid at the centre, has a zero centre and energy. The mutant loads
that window from the zero taps, so the arithmetic returns exactly the zeros that the design
forces. With the flag gate inverted the flags also stay clear, so every line group opens at
each line shift, and proof flag_gate shows that a group kept closed in a shift already holds
what the shift would load.

The first line gate held open (tile survivor 101) needed more than the review's reason. A
compute reset stops the line before it has flushed, and the open gate then copies the pin
register into positions 1 and 2 while the design keeps them. Proof line_gate marks positions 1
and 2 after every cycle in which the line stands, unless both are flagged zero, and moves the
marks on with the design's gates, so that every position whose data the mutant can change is
marked. Under the feed protocol, a valid window never reads a marked tap that its edges leave
open, and no marked node reaches the arithmetic. Without the north or the west edge in that
condition the proof fails, so the marked nodes do reach the window. Its bad input states the
review's reason as it stands, that positions 1 and 2 never differ, and fails through a reset in
four steps.

write_last of state feeder 0 raised on every write (top survivor 93) is settled by proof
sweep_end. Its harness (``formal/thc_sweep_props.sv``) holds the sweep sequencer, state feeder
0, tile 0's control and the displacement feeder, with STEP at least 320, set_ready rising once
after a compute reset, and the feed protocol at tile 0. It shows that in a running sweep the
displacement feeder's last write is never seen before the state feeder's, so the sequencer's
finish, which waits for both, never depends on the state side. PDR was still undecided when
a 15-minute limit stopped it, and it also left the step gap alone (no step start within 320
cycles of the last) undecided after 5 minutes on the sequencer by itself. These are the
relations between counters that stopped the proof on the whole top. With the invariants that
tie every valid flag and count to the sweep cycle and the step timer, k-induction on z3 at
depth 2 proves it in about 10 seconds (``make proof-sweep-end``). Its bad input, a last state
write at word 0, fails under PDR at step 61 to 63.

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

The design does not keep the protocol in every case. The sweep counter's clock gate opens at
every step start, so a skipped step start advances the counter and decodes the read strobes
from it, and the sweep that runs next keeps them in its first cycle (design review, case 24).
The harness of sweep_end showed it first: a compute reset followed by a first shot in step 7
gave tile 0 two extra nodes in cycles 5 and 6 of the sweep in step 8, the first of them flagged
first, and the sweep ended two cycles early. None of the twelve runs reaches this case. The new
testbench run late_start starts traffic after 4 to 11 skipped step starts, and
``make check-late-start`` runs it with the monitor bound in:

.. code-block:: none

   feed_protocol: +test=late_start: 58 sweeps, 31699 cycles checked, 5 breaks; bench: BENCH FAIL
   feed_protocol: tile 0 breaks the protocol at 127358000 (valid 0, first 0)
   CHECK late_start FAIL

The testbench also reports corrected shots one LSB away from the model's from step 13 on. The
check stays in as a listed miss, because the RTL is frozen for release 1.1. With the sweep
counter's gate opened only for a sweep that runs, on a copy of the RTL
(``make check-late-start-candidate``), late_start and the twelve runs pass with no break. The
proofs that assume the protocol hold only for the sweeps that case 24 leaves alone.

New tests
---------

Two control-draw survivors of the top fall to new tests (design review, cases 21 and 22): the
displacement feeder's pair flag without its reset, caught by compute resets in each cycle from
282 to 286 after a step start (run resets), and a deposit bank's valid flag set without a valid
add, caught by lone deposits with empty steps between them (run cold). The simulated time of the
twelve runs rises from 1,872 to 1,985 us.

Of the other six (case 23), all six are now proved as above, under the feed protocol where
the table says so.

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
     - 18 of 20, was 16 (survivors 93 and 106: case 23, proved)
     - 16 of 20 (survivors 95, 101, 102 and 104: case 23, proved)

The recorded figures (runs/signoff.csv) did not change.

Release 1.2 fixes case 24 in the RTL and proves the protocol on the whole top (proof
top_protocol, k-induction on z3 at depth 2, run record "Clock-gate enables and decodes after
case 24"). The four survivors of the top's mutant draw in the release 1.2 run are those of
release 1.1 (27, 31, 93 and 106), so the proofs above settle them, now without the condition
that case 24 put on them.
