Clock-gate enables and decodes after case 24
============================================

Case 24 of the design review was a register that advanced on an event that started no work:
the sweep counter's clock gate opened at every step start, skipped or not, so a skipped step
start decoded the read strobes and the next sweep kept them in its first cycle. Release 1.2
opens that gate only for a sweep that runs (``run | sweep_active``). With the fix in place
(commit 384342a) we read every clock-gate enable and every counter, strobe and address decode
in ``rtl/`` for the same kind of fault. Each was walked through a step start with no shots, a
blanked beam of 1 to 1,000 steps, a set committed between sweeps and during one, a compute reset
and a fabric reset in mid-sweep, and the first step after each reset. No further fault was
found, so the review table gains no new case.

What was run
------------

- Proof top_protocol (``make proofs``): the tile feed protocol on the whole top, by k-induction
  on z3 at depth 2 in about 20 s. Its invariants tie every flag of a running sweep in the
  sequencer, the four state feeders, the displacement feeder and the four tile controls to the
  sweep counter, keep both read strobes and all those flags clear between sweeps, and show that
  a step start never meets a running sweep. On the sequencer of release 1.1 the induction fails
  at exactly the case 24 mechanism (a skipped step start followed by a state read with no sweep),
  but that is an induction trace, not a real one. The shortest real trace is about 2,600 clk
  cycles long, and BMC reached 62 steps in 5 minutes, so the old sequencer gives no
  counterexample here. The bad input of the proof, a state read strobe that leaves reset
  asserted, fails in the base case.
- Proofs strobe and strobe_coef (``make proofs``): in one tile under the feed protocol, every
  valid, first and load strobe, the halo loads, the window edges and the coefficient loads
  match a reference line that numbers the nodes of a sweep. Their bad inputs (a halo load on
  every shift, a coefficient gate that never opens) fail under PDR at steps 16 and 41.
- Simulation, on working copies that are not kept in the repository:

  - the top with a monitor bound in that checks, at every sweep start, that both read strobes
    are low and every feeder is idle, and at every finish a length of 286 cycles with 256
    energy reads, 128 state reads, 256 feeds and 256 displacement writes. It ran in the twelve
    sign-off runs, in late_start and in a blanking run (blanks of 1 to 1,000 steps at a
    fast-decay set and at a residue set, commits and both resets at 1 to 290 cycles into a
    step, 4,109 step starts and 1,776 sweeps) with no error. With the release 1.1 gate it
    reported 4,865 errors in late_start;
  - a tile-side blanking run with the feed protocol monitor: 594 sweeps over 1,115,160 cycles,
    blanks of 1 to 1,000 steps and runs of up to 1,002 skipped step starts, no protocol break
    and no shot off the reference model. Only 286 of its 9,636 shots were moved by the
    correction, so that comparison is a weak detector, and the run ended on its own
    grid-cold check in 4 of 12 stretches, which were set up with sweeps still running.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Gate or decode
     - Finding
   * - thc_sweep_seq
     - u_gate_timer (timer, running, step_start, banks)
     - No fault. A set that arrives before set_ready only moves the timer and set_fresh, and
       both are reloaded at the first boundary
   * - thc_sweep_seq
     - u_gate_set (active set)
     - No fault. It loads only at a boundary, and a step of at least 320 cycles keeps the set
       steady through a sweep of 286
   * - thc_sweep_seq
     - u_gate_decision (zero flags, skip history, sweep_max)
     - No fault. Skipped step starts update these flags on purpose, and a sweep that runs
       clears its own state
   * - thc_sweep_seq
     - u_gate_sweep (counter, read strobes, done flags)
     - The case 24 fault, fixed. The run branch still leaves the strobes as they are, which is
       safe because the decode at the finish edge already gives 0 (proof top_protocol)
   * - thc_sweep_seq
     - u_gate_count (step count)
     - No fault. The status counts every step start by design
   * - thc_state_feeder
     - u_gate_control, capture, feed, pair and write gates; first-word and last-word decodes
     - No fault. Every feeder is idle with its write word at 0 when a sweep starts
   * - thc_energy_feeder, thc_disp_feeder
     - flag, lane, port and data gates; write_node and last-write decodes
     - No fault. Both are idle at every sweep start and count exactly one band
   * - thc_deposit
     - parity, clear, valid and pending gates; pipeline and port gates
     - No fault. An accept in the clearing cycle wins, and the data registers without a reset
       are read only under a valid flag
   * - thc_interp, thc_shot_input, thc_shot_output
     - stage gates, ring pointers, entry and output gates
     - No fault. The pointers advance only for a shot taken, and all flags reset together
   * - thc_ahb_regs, thc_cfg_sync, thc_status_sync
     - address, register, commit, held and captured gates
     - No fault. Every write decode is qualified by a word write, and a set that is left over
       is overwritten at the edge that raises set_ready
   * - thc_tile, thc_tile_control
     - gain and coefficient gates; input, valid, first, live and count gates; halo and window
       strobes
     - No fault. The tile has no step-start input, so a skipped step start reaches it only as
       a longer idle gap. The line counters advance in the nine fill and nine flush shifts of
       a sweep, but the first flag restarts them and every decode is read with a valid flag
       (proof strobe)
   * - thc_tile_window, thc_tile_update, thc_tile_displacement, thc_tile_output
     - input, flag, line, halo, window, stage and output gates
     - No fault. What a closed or idle gate keeps is read only by a valid node (proofs strobe,
       zero_window, line_gate, flag_gate and window)

One weakness was argued and not simulated. In thc_cfg_sync, need and acknowledge change on the
same clk edge but cross in separate synchronizers, so if they resolve one hclk cycle apart the
fabric side can load a second copy of the same set. Its only effect is one extra activation,
which can run a sweep that the steady skip would have skipped and changes no output. A zero-delay
simulation cannot show it.

Not covered: scan-mode entry and exit, and gate-level behaviour.
