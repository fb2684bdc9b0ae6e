Run late_start on release 1.1 and on the fix
============================================

Case 24 of the design review made a skipped step start advance the sweep counter and decode the
read strobes from it. The next sweep kept them in its first cycle, so the tiles took two extra
nodes and the grid was written two nodes out of place. Only a leftover state read strobe does
harm. It is decoded at an odd count from 7 to 262 (modulo 512), and a sweep ends at count 286.
The fault therefore shows after a compute reset when the first shot comes in step 7, 9, 11 and
so on, and after a sweep when traffic resumes after an odd number of skipped step starts from
233 to 487.

Testbench run late_start takes ``+late_case=stepN`` (first shot in step N after a compute reset)
or ``+late_case=resumeN`` (one sweep over a cold grid, then traffic after N skipped step starts).
Its default, which sign-off runs, is steps 4 to 11 and both resume edges. A resume case checks
that SWEEP reads 286 before it resumes, since the window edges hold only for that length.

Each case ran once with the feed protocol monitor (``checks/feed_protocol.sh``), with the
sequencer of release 1.1 (``git show c8fa5b2:rtl/thc_sweep_seq.sv``, given as the replacement
file) and with the RTL of release 1.2 (commit 384342a):

.. code-block:: text

   FEED_TESTS="+test=late_start,+late_case=step6 +test=late_start,+late_case=step7 \
     +test=late_start,+late_case=resume233 +test=late_start,+late_case=resume487" \
     checks/feed_protocol.sh [thc_sweep_seq.sv of release 1.1]

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.1
     - Protocol breaks
     - Release 1.2
     - Protocol breaks
   * - step6
     - BENCH PASS
     - 0
     - BENCH PASS
     - 0
   * - step7
     - BENCH FAIL, 20 errors
     - 2
     - BENCH PASS
     - 0
   * - resume233
     - BENCH FAIL, 15 errors
     - 2
     - BENCH PASS
     - 0
   * - resume487
     - BENCH FAIL, 14 errors
     - 3
     - BENCH PASS
     - 0

On release 1.1 the testbench fails on its own comparison with the reference model, with shots
one LSB off (for example ``expected ... y 537219 ..., seen ... y 537220``), and tiles 0 to 2
break the protocol in the same cycle. A scan of the counts on release 1.1 passed steps 4, 5, 6,
8 and 10 and resumes after 231, 232, 234, 486, 488 and 489 skipped step starts, and failed steps
7, 9 and 11 and resumes after 233, 485 and 487, as the decode predicts.

On release 1.2 all twelve runs pass with no protocol break (``make check-feed-protocol``), and
``make check-late-start`` passes with 104 sweeps and 284,971 cycles checked. The twelve runs take
26.4 s together at RTL, late_start 13.6 s of it. ``signoff run --only bench,coverage`` passes
with lines at 99.1% and branches at 98.7%, as before.

The copy of the RTL with the candidate fix, which ``make check-late-start-candidate`` built for
release 1.1, is gone, since the fix is now in the RTL.

Weaknesses: a leftover energy read strobe without a state read strobe is seen neither by the
testbench nor by the monitor on release 1.1. The fix removes it, and proof top_protocol now
keeps both strobes clear between sweeps. The resume cases are tied to a sweep of 286 cycles,
which they check.
