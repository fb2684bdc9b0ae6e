Saloum-THC design review
========================

The plan of Saloum-THC (the specification with its floorplan and clocking) was reviewed before
any design work by reviewers who had no part in it. They worked concrete cases through it, from
ordinary traffic to limits, errors and mode changes, recomputed its budgets, and reported only
faults that they could show with a failing case. The plan was then fixed, and the table below
keeps the result. Cases 11 to 16 were found later by reading the plan, cases 17 to 23 by the
mutation analysis and the power work, case 24 by the harness of a mutant proof, and case 25 by
a reading of the configuration crossing. Case 24 was a fault of releases 1.0 and 1.1 and is
fixed in release 1.2. Case 25 was a fault of releases 1.0 to 1.2 and is fixed in release 1.3.

Every case names the testbench run or flow run that covers it. The testbench runs are workload,
idle, partial, step320, ahb, edges, gaps, cooling, residue, resets, crossing and late_start,
run reset_pair also runs alone (its two cases end run resets), and the power check also runs
blanked (workload traffic, then the beam blanked until the steady skip
holds). Run cooling runs the tests cold and decay one after the other, which the cases below
name on their own. Run late_start sends its first traffic after 5 to 12 skipped step starts
from a compute reset, and resumes traffic after 233 and 487 skipped step starts. The flow runs are the
first top placement (utilization by strip and global-route overflow) and the floorplan check
(pin sides, channels and macro orientation).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A skipped sweep loses a deposit still in flight. With the grid cold and STEP = 320, a
       shot is accepted in cycle 318 of step k and its energy write lands in about cycle 4 of
       step k+1. At the step start no valid bit is set yet, so sweep k+1 is skipped, and the
       bank's valid flops are cleared at step k+2. The energy is never swept.
     - serious
     - A pending flop per energy bank is set at acceptance and cleared with the valid flops.
       The zero skip tests it (specification, Skipped sweeps).
     - Testbench run cold: the first shot after a cold stretch in each of the last eight
       cycles of a step, checked against the model
   * - 2
     - A skip that does not swap keeps a stale state and the older displacement buffer. With
       a_R = 1024 and k_R = 3000, sweep k turns R = 1 into an all-zero bank, and every later
       step is skipped with the old bank still current. A new shot at that node reads its 1 and
       gives 0 where the model gives 1. With k_R = 4095 the active buffer keeps dx = 39 from
       sweep k for good.
     - serious
     - The zero skip swaps the banks as usual and flags the state bank and displacement buffer
       that the sweep would have written as zero.
     - Testbench run decay: the grid is cooled to zero with high decay, then energy is
       deposited again and shots are sent over the old hot spot
   * - 3
     - Row 0 is computed before its north halo arrives, and the south halo is overwritten
       before use. Row 7 of column c in tile 0 reaches the halo_up register of tile 1 in cycle
       8c + 9, but tile 1 computes (0, c) in cycle 8c + 8. Row 0 of tile t+1 arrives in cycle
       8c + 2, is used in 8c + 15 and is overwritten in 8c + 10.
     - serious
     - A node is computed two cycles after its east neighbour arrives, from a delay line of 18
       nodes. Both halo inputs are loaded in cycle 8c + 9, when the north halo has just arrived
       and the south halo is still shown, so one register each serves rows 0 and 7.
     - Testbench run workload, with hot spots on band edges and every node of every band
       compared with the model. Run step320 measures the longer sweep
   * - 4
     - At the last row or column all four interpolation neighbours fall in one displacement
       macro. At x = 2^20 - 1, j0 = 31 and column 32 reads node 31, so (i0, 31) and (i0+1, 31)
       are each read twice from macro (31 + t) mod 2. That needs four reads in two cycles, or
       the parity of 32 sends a read to a node of another band.
     - serious
     - fx is taken as 0 when j0 = 31, and fy as 0 when i0 = 31. The sum is unchanged and the
       access pattern is the usual one.
     - Testbench run edges: full-rate shots at j0 = 31, at i0 = 31 and at the corners of the
       window
   * - 5
     - The interpolation factors need 16 bits. At fx = 0 the factor 2^15 - fx is 2^15, which
       wraps to 0 in 15 bits. Using 32767 - fx instead makes the weights sum to 2^30 - 2^16 + 1,
       so a uniform dx = 2 gives 0.49997 LSB and rounds to 0 where the model gives 1.
     - minor
     - 16-bit factors (2^15 - fx) and fx, so the four weights sum to 2^30.
     - Testbench run edges: fx = fy = 0, and a uniform dx = 2
   * - 6
     - The energy read-modify-write collides on the single port after an odd gap in the shot
       stream. Shot A reads in cycle 2 and writes in cycle 5. The source skips a cycle, and
       shot B, accepted in cycle 3, reads in cycle 5. The port is asked for a read and a write
       in one cycle.
     - serious
     - Reads on even and writes on odd cycles of a free-running parity. A deposit waits at most
       one cycle for its read slot, and a shot on a word whose write is in flight takes the
       pending value by forwarding.
     - Testbench run gaps: gaps of one, two and three cycles, and back-to-back shots on one
       energy word
   * - 7
     - The coefficient crossing is torn by back-to-back writes and by a reset of one side. Two
       writes without wait states change the held data 20 ns after the toggle, while the clk
       side captures between 14.5 and 21.8 ns, so STEP going from 320 to 512 can be activated
       as 0. rst_n alone clears the last toggle seen on the clk side, so after an even number
       of transfers the programmed values are never loaded.
     - serious
     - Held data behind request and acknowledge toggles, from a transfer register that is
       loaded only while the crossing is idle. After rst_n the compute domain asks for the set
       again. The first fix held writes with ahb_hreadyout low, which case 14 replaced.
     - Testbench runs ahb (back-to-back writes and commits) and resets (rst_n alone and
       hresetn alone in each cycle of a crossing, active values checked)
   * - 8
     - Logic strip T is overfull and feeder strip F oversized. T holds about 2,950 flops and
       8,000 other cells, about 305,000 um2 after repair, in 110 x 3,810 um between the two
       macro rows, which is over 100% once the macro halos are taken off. F holds about 940
       flops in 267,000 um2.
     - serious
     - T is about 145 um and F about 45 um high, from their cell area at about 55%. The die
       becomes about 3,900 x 1,115 um.
     - First top placement
   * - 9
     - The shot_out pins do not fit the mouth of a 30 um channel. Only Metal2 and Metal4 are
       free there, with 71 tracks each. 37 pins on one layer with a free track beside each need
       73 tracks, and the 73 output flops would have to sit in the channel too.
     - minor
     - The outputs run down a column of about 220 um at the east end, to a register and the
       pins on the south edge east of tile 3.
     - Floorplan check and first top placement
   * - 10
     - The tile-count rule breaks the outline and the memory maps at 5 or 6 tiles. 32 rows do
       not split into bands of 8 for 5 tiles, the displacement map assumes 4 tiles, and 6 tiles
       in a row give 5.1:1 at a height of 1,100 um.
     - minor
     - Partly taken. The range of 4 to 6 tiles after trial synthesis stays, because it is part
       of the specification's targets. The plan now says what else changes at 5 or 6 tiles,
       and a remaining miss corrects the planned size rather than the design.
     - Cell counts of the first synthesis and the decision taken on them, in the run records
   * - 11
     - Rounding leaves residual heat that never decays. With a_R = a_S = c = 32 and
       k_R = k_S = 8, a lone node at R = S = 15 gives a sum of 59,400, which is 14.502 after
       the shift and rounds back to 15, while its neighbours round to 0. The zero skip never
       engages, and every step sweeps at full power while the beam is blanked.
     - serious
     - The steady skip (specification, Skipped sweeps).
     - Testbench run residue, and the idle power figure measured after shots
   * - 12
     - Shots accepted after rst_n alone would be deposited with the reset value of SHIFT
       before the set sent again is active. At w = h = 200 and dose = 100 the product is
       4,000,000, which is 61 LSBs at shift 16 but saturates at 65,535 with shift 0.
     - serious
     - shot_in_ready stays low, and step 0 waits until the set that answers the request of
       the compute domain has arrived.
     - Testbench run resets
   * - 13
     - An asynchronous hresetn could change the held configuration while clk captures it, so
       STEP = 1024 could be activated as 64 or 0.
     - serious
     - The transfer register has no reset and changes only while the crossing is idle.
     - Testbench run resets (hresetn in each cycle of a crossing) and the clock-domain
       crossing check
   * - 14
     - Two register writes while rst_n is low would stall the fabric for good if the host
       releases rst_n through a register on the same fabric. The second write waits for an
       acknowledge that the compute domain cannot give in reset.
     - serious
     - Writes complete at once. COMMIT marks the set to be sent whenever the crossing is free.
     - Testbench run resets
   * - 15
     - An AHB write in the first cycle after hresetn would be lost, with an OKAY response,
       behind a two-flop synchronizer on hresetn.
     - serious
     - hresetn is released synchronously to hclk, as AHB requires, and is used directly. Its
       recovery and removal are timed.
     - Testbench run resets, with ahb_hready driven apart from ahb_hreadyout, and the timing
       check
   * - 16
     - A step start between register writes would activate a mixed coefficient set. The old
       a_R = 900 with the new c = 3000 (and k_R = 50) gives 4 a_R + c + k_R = 6,650, above
       4,096, so the centre weight is negative and heat grows.
     - serious
     - COMMIT sends the whole set as one transfer.
     - Testbench run ahb
   * - 17
     - Bit 2 of the row count stuck at 0 in the halo load strobe of tile 3 (mutant
       u_tile3.u_control.next_row[2] in halo_in_load) loads both halo input registers again at
       row 4 of every column, in cycle 8c + 13. It survived the testbench.
     - none
     - No fix needed, because the fault changes no output. Tile 2 shows its row 7 of column c
       from 8c + 9 to 8c + 16, and halo_dn_in of tile 3 is tied to zero, so both registers and
       their zero flags load the values they already hold. The same fault in tiles 0 to 2 loads
       row 0 of column c + 1 of the band below and does show.
     - Proof halo: on tiles 2 and 3 under the tile feed protocol, a shadow of the halo input
       registers loaded by the faulty strobe equals them in every cycle, so the faulty design
       passes through the design's states. With the shadow on tile 2 the proof fails, as the
       fault there shows. The protocol holds in all twelve testbench runs (feed protocol
       check) and is proved for the whole top since release 1.2 (proof top_protocol).
       Testbench run workload covers the fault in tiles 0 to 2
   * - 18
     - The window count of tile 2 loses its reset (mutant u_tile2.u_control.window_index never
       reset), so a compute reset in mid-sweep leaves it at a stale value. It survived the
       testbench.
     - none
     - No fix needed, because the fault changes no output. The count also holds an arbitrary
       value between sweeps in normal operation. The first node of every sweep restarts it at
       position 8, one edge before any valid node reaches the window, and the edges decoded
       from the stale count steer only windows of invalid nodes, which load neither the
       arithmetic nor the output registers.
     - Proofs count and window: under the same protocol no valid node stands at positions 9
       and 10, or at 8 without the first flag, between a compute reset and the restart of the
       count, and the arithmetic reads the window registers only in the cycle after a node
       formed them. The stale count therefore steers only windows that nothing reads. The
       protocol is checked as for case 17. Testbench runs resets and crossing reset the
       compute domain at points spread over the sweep
   * - 19
     - The partial-load power window covered the first 36 steps, while residues of the weak
       decay (k_R = 30, k_S = 20) were still spreading. About 660 of the 1,024 nodes were
       nonzero at its end and the count rose by about 6 per step, so the ratio read low against
       a longer load.
     - serious
     - The run counts the nonzero nodes of the reference model after every step and opens the
       window once the last 20 counts lie within 1% of their mean. That is step 123 at the
       bench's seed, with about 995 nodes nonzero. The window lasts 10 steps and must meet the
       same bound, and the run fails if the count has not settled by step 200.
     - Testbench run partial

   * - 20
     - At the testbench's coefficients (the high-diffusion set) the settled partial grid has
       about 995 of 1,024 nodes nonzero and 69% to 97% of each band's nodes change in every
       sweep, so a skip of bands or columns unchanged for two sweeps (evaluated in the reference
       model) would skip none of the settled sweeps, and the partial ratio reads 90.1% against
       55%. That set diffuses about thirty times faster than the plate, and no document said
       at which set the power figures hold.
     - serious
     - The specification states the operating point (section "Operating point"), and the power
       check judges idle, blanked and partial load there. At the operating point the heat stays
       in its quarter of the window and about 35% of the nodes change per sweep. The
       high-diffusion set stays in the check with its own full load, and its partial ratio
       stays in the pending list.
     - Power check, runs blanked, workload, idle and partial at the operating point, and
       hd_workload and hd_partial; make operating-point
   * - 21
     - A compute reset a few cycles before the sweep's last displacement write would leave the
       displacement feeder's pair flag set if the flag lost its reset (mutant
       u_disp_feeder.pair_valid never reset, which survived the testbench). With a reset in
       cycle 284 of a step the next sweep fires its last write at once and ends two cycles
       early, and a shot taken in the first cycle of a step reads a stale capture.
     - none
     - No fix needed, because the flag is reset. The testbench now asserts rst_n once in each
       cycle from 282 to 286 after a step start, with five steps of traffic after each.
     - Testbench run resets
   * - 22
     - A valid flag of deposit bank 0 set without a valid add (mutant add_valid stuck at 1 in
       bank_set, which survived the testbench) sets the last deposited word valid again right
       after the bank is cleared. A shot two steps after another, with an empty step between,
       then adds stale energy.
     - none
     - No fix needed. The testbench now deposits on one node in steps 1, 0, 1, 1, 0, 1, 0, 0
       (0 for a step without any shot), which uses both banks, and probes around the node.
     - Testbench run cold
   * - 23
     - Six mutants of the control draw survive the testbench and, by the reasons below, change
       no port for any legal input. At the top, write_last of state feeder 0 raised on every
       write: its one reader, the sequencer's finish, also waits for the displacement feeder's
       last write, which comes two cycles after the state feeder's. The AND inside
       window_nonzero of tile 2 stuck at 0: every window then goes through the arithmetic, and
       a zero window computes exactly the zero result that the design forces. In the tile,
       ~input_first stuck at 1 in halo_dn_load: it adds a load only for a first node that
       finds line_row at 6. line_row never reset: it is read only with input_valid, and after
       a reset the first valid node is a first node, which restarts it. The first line gate
       held open: the extra loads write zeros over zeros or the value that the flush has
       already put there. The flag gate's enable inverted: the flags stay at their reset
       value, so every gate opens with the line shift and every window is computed, as for
       window_nonzero.
     - none
     - No fix needed. The reason given for the first line gate is incomplete. A compute reset
       stops the line before it has flushed, and the open gate then copies the pin register
       into positions 1 and 2. Those two nodes travel just ahead of the next first node, where
       a valid window reads them only through a north or west edge, which gives zero instead.
     - Proofs dn_first and row under the tile feed protocol (no first node finds line_row at
       6, and no valid node other than a first one reaches the pin register between a compute
       reset and the next first node). A tile started exactly 7 idle cycles after a sweep does
       show the halo_dn_load fault, which the protocol rules out. Proofs zero_window and
       flag_gate for any tile inputs (a window that the gate skips has zero taps and its node a
       zero centre and energy, and a line group kept closed in a line shift holds what the
       shift would load). Proof line_gate under the protocol (no valid window or centre reads a
       position that the open gate can change). Proof sweep_end for write_last of state
       feeder 0 (the displacement feeder's last write is never seen before the state feeder's,
       by k-induction). Up to release 1.1 the protocol did not hold after skipped step starts
       (case 24), so these proofs covered only the sweeps that case 24 left alone. With the fix
       of release 1.2 the protocol holds on the whole top (proof top_protocol)
   * - 24
     - A sweep that follows skipped step starts begins with a stale read. The sweep counter's
       clock gate opens at every step start, so a skipped one advances the counter and decodes
       the read strobes from it, and the sweep that runs next keeps them in its first cycle.
       After a compute reset with the first shot in step 7, the state feeders read word 0 in
       cycle 1 of the sweep in step 8, every tile takes two extra nodes, the first of them
       flagged first, and the sweep ends two cycles early. The state and displacement writes
       then stay two nodes out of place until the next compute reset, and corrected shots leave
       one LSB or more away from the specification's. After a sweep the counter stands near 287
       and wraps after 225 skipped step starts, so shots that resume after 232 to 486 skipped
       steps (about 0.5 to 1.1 ms of blanked beam) hit the same case. Only a state read strobe
       does harm, and it is decoded only at odd counts, so the fault needs an odd number of
       skipped step starts: the first shot in step 7, 9 or 11 after a compute reset, or a
       resume after an odd count from 233 to 487. None of the twelve runs of release 1.1
       reached it.
     - serious
     - Fixed in release 1.2. The sweep counter's clock gate opens only for a sweep that runs
       (run | sweep_active in place of step_start | sweep_active), so a skipped step start
       leaves the counter and the strobes alone. The other clock-gate enables and decodes were
       read for the same kind of fault and none was found (run record "Clock-gate enables and
       decodes after case 24").
     - Testbench run late_start, one of the twelve since release 1.2: on the sequencer of
       release 1.1 its cases step7, resume233 and resume487 fail with corrections one LSB off
       and breaks of the feed protocol, and step6 passes. All pass on the fix. Proof
       top_protocol keeps both read strobes clear between sweeps
   * - 25
     - Two quick compute resets start step 0 with a replaced set. Set A (STEP 400) is active
       and the crossing idle with its request toggle at 0, and set B (STEP 320) is written
       without a COMMIT. rst_n falls, and the fabric side answers need by loading A flagged as
       an answer. A COMMIT 20 clk cycles after the fall makes B the committed set, and rst_n
       rises 8 cycles later, falls again 2 cycles after that and rises after 6 more. The
       compute domain then captures A with its flag, and step 0 runs 400 cycles with A. The
       flag only said that the fabric side had seen need, which stayed high through both
       resets, so an answer to the first reset passed as the answer to the second
     - serious
     - Fixed in release 1.3. A transfer whose request is already open at the release of rst_n
       is captured but never taken as the answer, and the fabric side, still seeing need,
       loads the committed set again. The status crossing already holds its first load for
       eight clk cycles after rst_n, so no word from before the reset is sent as a new one
     - Testbench run reset_pair, and run resets, which ends with the same two cases: on the
       crossing of release 1.2 the case with the toggle at 0 fails (STEP_COUNT first reads 2 in
       cycle 419 of step 0), and the case with the toggle at 1 passes. Both pass on the fix

Budgets that held
-----------------

The review recomputed these and found them sound:

- The displacement write map needs one word per macro per cycle.
- Fill and sweep length add up to about 284 cycles, against 300.
- The shot path takes 11 of its 12 cycles.
- The SRAM read path keeps about 1.26 ns of slack at the slow corner (5.29 ns clock-to-output
  at 34 fF, 5% derate, 0.2 ns uncertainty).
- The tile outline gives 0.52 mm2 at 58%.
- The west and north pin counts fit their edges.
- The static drop split of 1% in the tile and 2% at the top adds up to the 3% allowed.

Known weaknesses
----------------

These were found by reasoning or by probes and have no fix yet.

- An asynchronous hresetn asserted within a gate delay of the hclk edge that loads the
  transfer register can tear that one load, since the committed set clears while it is copied.
  The compute side would capture it and run at most one step with it before the reset-value set
  arrives. It has not been simulated.
- A tile's clock pins arrive at slightly different times after routing, so the halo path from
  tile 1 to tile 2 is the worst hold path in flat timing. Only the flat check sees it.
- The proofs of the tile assume the tile feed protocol (whole columns in consecutive cycles
  from a first node, at least 12 idle cycles between sweeps, the same flags at every tile).
  Proof top_protocol shows it on the whole top by k-induction, but with the SRAMs as free
  inputs, scan off, and every register starting at zero in the base case, so registers without
  a reset are not covered at random power-up values.
- In thc_cfg_sync, need and acknowledge change on the same clk edge but cross in separate
  synchronizers. If they resolve one hclk cycle apart, the fabric side can load a second copy of
  the same set, which at most runs one sweep that the steady skip would have skipped. This was
  argued and has not been simulated.
- Partial-load power follows the spread of heat, not the shot rate. At the high-diffusion set
  the heat of a quarter of the window spreads over the whole grid, about 995 of 1,024 nodes
  are nonzero in the settled window, and the sweep costs about as much at partial load as at
  full load. At the operating point the heat stays in its quarter, but a load whose heat
  spreads further would cost more in the same way.
- The grid takes about 380 steps (0.9 ms at STEP = 320) at the high-diffusion set, and 318
  steps at the operating point, after the beam is blanked before the steady skip holds, and
  sweeps at about full power until then.
- The displacement feeder keeps a copy of the buffer select that it refreshes while a sweep is
  active. This is exact only while the first displacement write of a sweep comes at least two
  cycles after the step start (it comes about twenty cycles after).
- The flow's nominal parasitics read setup up to 0.49 ns better than sign-off's at slow and
  hold up to 0.10 ns better at fast (top-flow-20, endpoint by endpoint), so a path that the
  flow closes can still miss at sign-off. The margins cover one endpoint in twenty.
  The timing ECO after routing repairs the rest on the extracted parasitics.
- The top's Liberty views are written by OpenSTA's write_timing_model, which keeps one delay
  table per arc, taken from the longest path, and no on-chip variation in its setup and hold
  tables. The views therefore read output hold optimistic, and input setup and hold somewhat
  optimistic, against the flat netlist (figures in Saloum-THC integration notes, Accuracy of
  the Liberty views). The chip's hold sign-off needs the netlist and its parasitics.
- The timing ECO routes every signal net of the top again, because the router cannot read back
  some of its own wires at the tile and die pins (DRT-1010). Each round therefore costs a full
  detailed route.
- Only the first ECO round estimates the nets that it changes. On a database that the ECO has
  routed, any estimate_parasitics stops repair_timing with EST-0104, so a later round repairs
  on the extracted parasitics alone and is judged only by the extraction of the next session.
  Each session extracts only once, at its start, because an extraction after a round's routing
  in the same session ended it without a message.
