Saloum-THC specification
========================

Saloum-THC is the thermal placement corrector of the shot-processing path. It keeps a
thermal model of the plate under the 524 um window that follows the beam, and moves every
shot by the thermal expansion that the model predicts at the shot's position. The model is a
32 x 32 grid of nodes, one every 2^15 shot LSBs (16.384 um). Each node holds a resist
temperature R and a substrate temperature S, both 16-bit unsigned with an LSB of 2^-12 K.

Once per time step the grid is swept by four identical tiles, each owning one band of eight
rows. Between sweeps the top level bins the energy of every accepted shot into its nearest
node, and corrects every shot by the displacement of the last completed sweep, interpolated
bilinearly at the shot's position. The compute clock (clk) runs at 137.5 MHz. Coefficients are
written over a 32-bit AHB-Lite slave on the fabric clock (hclk), which is asynchronous to clk.

The port and register tables, and the outcome wherever two requests meet, are given in
Saloum-THC interface.

Arithmetic
----------

All arithmetic is exact integer arithmetic. Intermediate results keep their full width, are
rounded half up once, and are then saturated. ``rnd(v / 2^n)`` means ``floor((v + 2^(n-1)) /
2^n)`` for signed v, which an arithmetic right shift gives. ``sat16`` clamps to [0, 65535],
``sat8s`` to [-128, 127] and ``sat20`` to [0, 1048575].

Coefficients are 12-bit unsigned fractions (value / 4096): a_R and a_S (diffusion), c (coupling
between the layers), k_R and k_S (decay) and g (displacement gain).

Node update
~~~~~~~~~~~

Node (i, j) sits in row i (0 to 31, y = i * 2^15) and column j (0 to 31, x = j * 2^15). Its
north neighbour is (i-1, j), south (i+1, j), west (i, j-1) and east (i, j+1). A neighbour
outside the grid reads as zero on both layers. With E the node's deposited energy in R's LSBs:

.. code-block:: none

   L_R = R(n) + R(s) + R(w) + R(e) - 4 R
   L_S = S(n) + S(s) + S(w) + S(e) - 4 S
   R'  = sat16( rnd( (4096 R + a_R L_R + c (S - R) - k_R R + 4096 E) / 2^12 ) )
   S'  = sat16( rnd( (4096 S + a_S L_S + c (R - S) - k_S S) / 2^12 ) )

The sums need 34 bits signed. Both layers read the old state only.

Displacement
~~~~~~~~~~~~

The displacement of a node is computed from the old substrate layer, in the same sweep:

.. code-block:: none

   dx = sat8s( rnd( g (S(e) - S(w)) / 2^21 ) )
   dy = sat8s( rnd( g (S(s) - S(n)) / 2^21 ) )

dx and dy are signed 8-bit values in 0.125 nm, a quarter of a shot LSB. The scale 2^21 is
2^(12+9): the largest product, 4095 x 65535 / 4096, divided by 2^9 is 127.98, so the full
8-bit range is reached and a difference of 512 LSBs at g = 1 gives one LSB of dx.

Deposit
~~~~~~~

A shot with width w, height h (12 bits each) and dose d (8 bits) deposits

.. code-block:: none

   E_shot = sat16( rnd( w h d / 2^shift ) )        (shift 0 to 31; rnd adds nothing at shift 0)
   E      = sat16( E + E_shot )

into node (i, j) with j = min((x + 2^14) >> 15, 31) and i = min((y + 2^14) >> 15, 31). The
product w h d needs 32 bits.

Interpolation
~~~~~~~~~~~~~

A shot at (x, y) is corrected by the displacement of the four nodes around it:

.. code-block:: none

   j0 = x >> 15,  fx = x mod 2^15,  fx = 0 if j0 = 31
   i0 = y >> 15,  fy = y mod 2^15,  fy = 0 if i0 = 31
   wx0 = 2^15 - fx,  wx1 = fx,  wy0 = 2^15 - fy,  wy1 = fy        (16 bits each)
   sum_x = wy0 (wx0 dx(i0, j0) + wx1 dx(i0, j0+1)) + wy1 (wx0 dx(i0+1, j0) + wx1 dx(i0+1, j0+1))
   x' = sat20( x + rnd(sum_x / 2^32) )

and likewise y' from dy. The four weights add up to exactly 2^30. A neighbour index of 32 has a
weight of zero, so its value never matters. Holding fx at zero when j0 is 31 gives the same
result as reading node 31 in place of node 32, and keeps the memory access pattern of every
other shot. sum_x needs 39 bits signed. The width, height and dose fields leave unchanged.

Time steps
----------

This section defines the results. The reference model implements exactly these rules, and the
testbench compares every corrected shot with it.

Steps are numbered k = 0, 1, 2 and so on from the end of a compute reset. Step k starts in clk
cycle T_k and lasts STEP_k cycles, so T_(k+1) = T_k + STEP_k. Each step uses one active
configuration set (coefficients, step length and shift), which is the latest set that arrived
in the compute domain before cycle T_k. How step 0 starts is given under Resets.

Let X_k be the grid after sweep k, D_k the displacement written by sweep k, and E_k the energy
binned from the shots accepted during step k. Then

.. code-block:: none

   X_(-1) = 0,  E_(-1) = 0,  D_(-1) = 0
   sweep k:  X_k = update(X_(k-1), E_(k-1), set_k)
             D_k = displacement(X_(k-1), g_k)

A shot accepted in cycle t, with T_k <= t < T_(k+1), belongs to step k. It is corrected with
D_(k-1) and its energy is binned into E_k with the shift of set_k. Corrected shots leave in the
order in which they were accepted.

Note that a shot sees the displacement of the grid as it stood two sweeps earlier. That is the
cost of reading one buffer while the other is written.

Skipped sweeps
~~~~~~~~~~~~~~

Two rules skip a sweep when its result is already known. Neither is visible at the ports: the
grid, the displacement and every corrected shot are exactly as if the sweep had run.

- Zero skip. At T_k, if the current state bank is flagged zero and no energy was binned for
  E_(k-1), the sweep is skipped. The banks swap as usual, and the state bank and displacement
  buffer that the sweep would have written are flagged zero. A state bank is flagged zero by a
  compute reset, by a sweep that wrote only zeros, and by a zero skip.
- Steady skip. At T_k, if the last sweep that ran changed no node and read no energy, no
  configuration set has been activated since it ran (T_k included), and no energy was binned
  for E_(k-1), the sweep is skipped. The energy banks swap as usual. The state banks and the
  displacement buffers swap at the first such skip after a sweep, as at any step start, and hold
  at every later one.

The steady skip is needed because rounding leaves small residues that never decay. With a_R =
a_S = c = 32 and k_R = k_S = 8, a lone node at R = S = 15 rounds back to 15 in every sweep (the
sum is 59,400, which is 14.502 after the shift) and its neighbours round to zero. Without the
steady skip such a grid is swept at full power for as long as the beam is blanked.

The swap at the first skip matters. Say sweep m changed nothing and step m+1 is skipped. Shots
in step m+1 must see D_m, which sweep m has just written and which can differ from D_(m-1)
because sweep m-1 may have moved the grid. Swapping makes D_m active. Every later skipped sweep
would have written displacement(X_m) = D_m again, so from then on the buffers hold.

"Energy was binned for E_(k-1)" means that a shot was accepted during step k-1. A pending flop
per energy bank records it at acceptance, so a deposit whose write lands after T_k still stops
the skip.

Memories
--------

All ten memories are the kit's single-port RAMs behind the wrappers thc_sram_256x64 and
thc_sram_256x32. A_DLY is tied high and the BIST inputs are tied inactive.

.. list-table::
   :header-rows: 1

   * - Instance
     - Size
     - Contents
   * - u_sram_s0 to u_sram_s3
     - 256 x 64
     - State of band t in S_t. Bank b at word b*128 + c*4 + r/2 holds rows r and r+1 (r even)
       of column c: bits [15:0] R(r), [31:16] S(r), [47:32] R(r+1), [63:48] S(r+1)
   * - u_sram_ea, u_sram_eb
     - 256 x 64
     - Energy ping-pong. Word c*8 + r holds E of node (8t + r, c) of band t in bits
       [16t+15:16t]. One valid flop per word and bank replaces clearing
   * - u_sram_da0, u_sram_da1, u_sram_db0, u_sram_db1
     - 256 x 32
     - Displacement buffers A (da0, da1) and B (db0, db1). Node (i, c) of band t = i / 8 is in
       macro (c + t) mod 2 of the buffer, word c*8 + (i mod 8), slot t / 2: bits
       [16s+7:16s] dx and [16s+15:16s+8] dy for slot s

Each state macro is read on even cycles and written on odd cycles of a sweep, so one port
carries one node in and one node out per cycle. In every sweep cycle tiles 0 and 2 write one
displacement macro and tiles 1 and 3 the other. A shot's four neighbours lie at most two in
each displacement macro, so they are read in two cycles.

The energy bank that accumulates belongs to the deposit unit. Its reads use even cycles and its
writes odd cycles of a free-running parity, and a deposit waits at most one cycle for its read
slot. A second shot on a word whose write is still in flight takes the pending value by
forwarding, so back-to-back shots on one word add up exactly. The other energy bank is read by
the sweep, one word per cycle, and an invalid word reads as zero. The valid flops of a bank are
cleared in one cycle when it starts to accumulate.

After a compute reset every state bank and displacement buffer is flagged zero and is not read
until a sweep has written it. A read of a flagged bank or buffer returns zero in its place.

Tiles
-----

thc_tile computes one band, one node per cycle in column-major order: column 0 rows 0 to 7,
then column 1, and so on. All four tiles run in lockstep from the sweep sequencer. Every tile
port is registered next to its pin, so each crossing between the levels is register to
register.

A sweep presents the 256 nodes of the band on feed_in in 256 consecutive cycles, with
feed_in_valid high and feed_in_first high with node (0, 0). The tile returns the result of each
node on feed_out exactly TILE_LATENCY cycles (a package constant) after it was presented,
again in 256 consecutive cycles. feed_out carries the new R and S, the node's dx and dy, and
feed_out_changed, which is high when R' or S' differs from the old value.

A node is computed two cycles after its east neighbour (r, c+1) reaches the tile's input
register, from a delay line of 18 nodes (the input register and 17 more). Columns past 31 read
as zero, so the tile flushes its last column by itself. Halo values cross to the neighbouring
tiles once per column: tile t sends its row 0 to tile t-1 on halo_up_out, and its row 7 to tile
t+1 on halo_dn_out. Both halo inputs are loaded in one cycle per column, 8c + 9 counted from
the sweep's first node, which is the first cycle in which the band above shows its row 7 of
column c and the last in which the band below shows its row 0. One register each then serves
row 0 in cycle 8c + 10 and row 7 in 8c + 17. Tile 0's halo_up_in and tile 3's halo_dn_in are tied to zero.

A node whose window (centre and four neighbours, both layers) and energy are all zero has a
zero result and zero displacement, so the arithmetic stages are not clocked for it and their
operands are held. The tile's coefficient inputs (cfg_*) change only at a step start, and a
sweep never spans a step start.

Schedules
---------

Sweep
~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - SRAM read and capture
     - 2
   * - word split and feed to the tile
     - 2
   * - column window and halo transit
     - 10
   * - arithmetic pipeline
     - 6
   * - output, pairing, SRAM write
     - 3
   * - energy and displacement haul along the row
     - 3
   * - fill, total
     - 30

A sweep ends 286 cycles after its step start (270 plus the tile latency of 16), which must
be within 300. The longest
sweep since the last compute reset is readable in the SWEEP register.

Shot
~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
   * - accepted into the input register
     - 0
   * - node indices, first read address
     - 1
   * - two reads of the active displacement buffer, captured at the macros
     - 2 to 4
   * - bilinear weights and sums, as registered partial products
     - 5 to 8
   * - add, round, saturate
     - 9
   * - output register, then the register at the south edge
     - 10 to 11

The latency is constant. The formatter samples shot_out_valid high at the 12th rising edge of
clk after the edge that took the shot, which is the latest that it allows. The input takes one
shot every two cycles: shot_in_ready is never high in two consecutive cycles. A shot
uses the displacement buffer that is active in the cycle it is accepted, and its energy goes to
the bank that accumulates in that cycle. The sweep writes a displacement buffer only from about
20 cycles after the swap, so a shot's reads never meet a write, and the deposit writes still in
flight to the old energy bank land before the sweep's first energy read.

Configuration crossing
----------------------

The AHB-Lite slave holds the fabric copy of the registers. Every write completes at once, with
no wait state. A write of 1 to COMMIT copies the fabric registers into the committed set and
marks it to be sent. The committed set crosses to clk as held data behind a request toggle
(hclk) and an acknowledge toggle (clk), each through a two-flop synchronizer:

1. When the crossing is idle (the synchronized acknowledge equals the request) and a set is
   marked, or the compute domain asks for one, the committed set is loaded into the transfer
   register and the request toggles.
2. The compute domain captures the transfer register when its synchronized request differs
   from its acknowledge, then toggles the acknowledge. The captured set is activated at the next
   step start, as one set.

On an idle crossing the compute domain captures a set 1 hclk cycle plus 2 to 3 clk cycles after
the hclk edge that ends the COMMIT's data phase, depending on where the request toggle falls
against clk.

After a compute reset the compute domain asks for a set with a level signal (need), which is
high from rst_n until the answer arrives and crosses to hclk through a two-flop synchronizer.
The fabric side marks every set that it loads while it sees need as an answer, with a flag
carried in the transfer register. The compute domain captures every transfer, so that the
toggles stay paired, and takes a flagged set as the answer unless its request was already open
at the release of rst_n (seen at the request synchronizer's first sample after the release).
Such a transfer may have been loaded before rst_n fell, even as the answer to an earlier reset.
The fabric side still sees need when that transfer is acknowledged, so it loads the committed
set again as the answer. The answer raises set_ready and starts step 0. Step 0 therefore runs
the set committed last before the fabric side loads the answer, which always comes after the
release, and a COMMIT that ends after that load but before step 0 starts is active from step 1.

Step 0 starts 6 to 7 clk cycles plus 2 to 3 hclk cycles after the synchronized release of
rst_n. The transfer open at the release is captured 3 clk cycles after it, the fabric side
loads the answer 2 to 3 hclk cycles later, and the answer is captured 2 to 3 clk cycles after
that and starts step 0 one clk cycle later. A transfer is always open at the release once rst_n
has been low for 3 hclk cycles while hresetn is high. After a shorter reset none may be open,
and step 0 can then start as early as 5 clk cycles after the release.

The transfer register changes only while the crossing is idle, and it has no reset, so neither
a write, a commit nor an hresetn can change it while the compute domain captures it. Commits
that follow each other while a transfer is in flight send only the latest set. A step start
between register writes cannot activate a mixed set, because nothing moves before COMMIT.

Status crosses back the same way: the compute domain loads a held status word (step count,
running, grid cold, longest sweep) whenever its crossing is idle, and the fabric side captures
it into STATUS and SWEEP.

Resets
------

rst_n resets the compute domain and hresetn the fabric domain. rst_n is asserted
asynchronously and released through a two-flop synchronizer. hresetn is asserted
asynchronously and must be released synchronously to a rising edge of hclk, as AHB requires,
so the slave uses it directly and accepts a transfer in the first cycle after it rises.
test_mode bypasses the rst_n synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_n alone
     - The grid, energy, displacement flags, shot pipeline, active set, step count and
       longest-sweep figure are cleared, and shots in flight are dropped. shot_in_ready is low.
       After the release the fabric side answers the compute domain's request with the
       committed set, and the first step starts in the cycle after the answer arrives, with
       that set active. shot_in_ready rises in that cycle. Step 0 runs the set committed last
       before the answer is loaded, so a COMMIT while rst_n is low is the set that step 0 runs.
       The fabric registers keep their values
   * - hresetn alone
     - The fabric registers and the committed set return to their reset values, which are
       marked to be sent. The transfer register keeps its value. The compute domain runs on and
       activates the reset values at the first step start after they arrive
   * - both
     - As rst_n alone, with the committed set at its reset values until the next COMMIT
   * - minimum length
     - rst_n low for at least 4 clk cycles, hresetn low for at least 2 hclk cycles, both clocks
       running. These cover the two-flop synchronizers, the crossing toggles and the longest
       pipeline, which all reset asynchronously

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, func
     - Period, shift
   * - clk
     - clk
     - 7.272 ns (137.5 MHz)
     - 40 ns
   * - hclk
     - hclk
     - 20 ns (50 MHz), asynchronous to clk
     - 40 ns

The modes are func (scan_en = 0, test_mode = 0) and shift (scan_en = 1, test_mode = 1). Scan
is full scan. Chains never mix clock domains. The top has six chains (five on clk, one on hclk)
on scan_in[5:0] and scan_out[5:0], and tile t has four, on scan_in[4t+9:4t+6] and
scan_out[4t+9:4t+6] of the top. Clock gates are the kit's sg13g2_slgcp_1 behind
thc_clock_gate, with the test enable on scan_en.

Power
-----

Every register bank has an enable and sits behind a clock gate, so at least 90% of the flops
are gated. In the tile a zero window leaves the arithmetic unclocked. A zero flag moves with
every position of the delay line, and each pair of positions is clocked only while it or the
position before it holds a nonzero node, so a sparse grid clocks only the pairs that carry
heat. The halo output registers and the output registers hold their clock while they carry
only zeros. A skipped sweep leaves
the feeders and tiles unclocked. The shot path stages are clocked only for a valid shot. With
the beam blanked and the grid cold or steady, only the step timer, the synchronizers and the
clock trunk up to the gates remain active.

Operating point
---------------

The power figures of this specification hold at one configuration set, the operating point. The
testbench's other runs use other sets, chosen to exercise the arithmetic; the set of its
workload, idle, blanked and partial runs, a_R = 900, a_S = 700, c = 600, k_R = 30, k_S = 20,
shift 17, is the high-diffusion set, which diffuses about thirty times faster than the plate.

.. list-table::
   :header-rows: 1

   * - a_R
     - a_S
     - c
     - k_R
     - k_S
     - g
     - step
     - shift
   * - 30
     - 30
     - 120
     - 0
     - 120
     - 4095
     - 320
     - 18

Material. The plate is fused silica. Its thermal conductivity is taken as 1.38 W/(m K), its
density as 2,200 kg/m^3 and its specific heat as 740 J/(kg K): typical room-temperature values
for synthetic fused silica from manufacturers' data sheets and handbooks, which quote the
specific heat between about 700 and 770 J/(kg K). The diffusivity is then alpha = 1.38 /
(2200 x 740) = 0.848 mm^2/s, within about 5%.

Diffusion. With the explicit five-point update a coefficient is a fraction 4096 a of a step's
exchange, with a = alpha dt / dx^2. The step is dt = 320 x 7.272 ns = 2.327 us and the node
pitch dx = 16.384 um, so a = 0.848e-6 x 2.327e-6 / (16.384e-6)^2 = 0.00735 and 4096 a = 30.1:
a_R = a_S = 30. Both layers are fused silica. The resist and the absorber film above them are
well under a micrometre thick and carry no lateral heat that counts at this pitch.

Layers. The update moves c (S - R) into R and c (R - S) into S, which conserves heat only when
both layers hold the same heat per kelvin, so the two layers have the same depth h. R stands
for the top h of the plate and S for the next h. h is taken as 8.192 um, half the node pitch,
as the depth in which a 50 kV beam leaves most of its energy in fused silica (the electron range
there is about 20 um, and the energy is deposited mostly in its first half). Heat crosses
between the layer centres, h apart: c = 4096 alpha dt / h^2 = 4 x 30.1 = 120.

Losses. Below S the plate is taken to stay at the reference temperature from one layer depth
under the centre of S, so S loses k_S = 4096 alpha dt / h^2 = 120. The top surface faces vacuum.
Radiation (emissivity 0.9 at 300 K, about 6 W/(m^2 K)) gives 4096 x 6 dt / (2200 x 740 x h) =
0.004. Heat also leaves the grid as the window moves on. At the workload's mean shot area
(0.15 um^2) and one shot every two cycles the beam covers 10.5 mm^2/s, so the 524 um window
moves on at about 20 mm/s and v dt / 524 um = 8.9e-5 of its heat leaves per step, 0.36 in
register units. Both terms round to zero: k_R = 0, and k_S keeps its 120.

Shift. The shift is the smallest at which no node saturates in the testbench's full-load
workload at this set, which gives the highest temperatures that the range allows and so the
least favourable case for power. At shift 17 a node reaches 65535 in the workload's step 17; at
shift 18 the hottest value over the run is 59,195 (``make operating-point``).

g keeps the value of the high-diffusion set. It scales the displacement only and does not
change the sweep's work.

Uncertain assumptions, from the most to the least uncertain: the layer depth h, on which c and
k_S depend as 1 / h^2; the sink under S, which makes k_S an upper bound, since the plate below
warms up; the window's speed, which depends on the pattern's density and shot size and could
make k_R a few LSBs; the material figures, within about 5%. The step, the pitch and the
clock are exact. ``make operating-point`` runs the partial load of the testbench at this set
and with each uncertain coefficient halved and doubled, and reports the share of nodes that
change per sweep in the settled partial window.
