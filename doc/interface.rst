Saloum-THC interface
====================

Saloum-THC is seen at the ports and registers of thc_top and at the ports of thc_tile, as
given below, together with the outcome wherever two requests meet on one address or resource.
The arithmetic and the time-step rules that decide every result are given in Saloum-THC
specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Description
   * - clk
     - in
     - 1
     - 
     - west
     - Compute clock, 137.5 MHz
   * - rst_n
     - in
     - 1
     - async
     - west
     - Compute reset, active low
   * - hclk
     - in
     - 1
     - 
     - west
     - Fabric clock, 50 MHz
   * - hresetn
     - in
     - 1
     - hclk
     - west
     - Fabric reset, active low, asserted asynchronously, released synchronously
   * - shot_in_valid
     - in
     - 1
     - clk
     - north
     - A shot is offered
   * - shot_in_ready
     - out
     - 1
     - clk
     - north
     - The shot is taken at this rising edge if shot_in_valid is high too
   * - shot_in_data
     - in
     - 72
     - clk
     - north
     - Shot word
   * - shot_out_valid
     - out
     - 1
     - clk
     - south
     - A corrected shot, for one cycle. There is no back pressure
   * - shot_out_data
     - out
     - 72
     - clk
     - south
     - Corrected shot word. Holds its last value while shot_out_valid is low, and rst_n clears
       it to zero
   * - ahb_hsel, ahb_haddr[7:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     - 
     - hclk
     - west
     - AHB-Lite subordinate inputs
   * - ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     - out
     - 32, 1, 1
     - hclk
     - west
     - AHB-Lite subordinate outputs. ahb_hreadyout is always high and ahb_hresp always OKAY
   * - scan_en
     - in
     - 1
     - 
     - west
     - Scan shift enable, also the clock gates' test enable
   * - test_mode
     - in
     - 1
     - 
     - west
     - Bypasses the rst_n synchronizer
   * - scan_in[21:0], scan_out[21:0]
     - in, out
     - 22
     - clk, hclk
     - west
     - Scan chains. Bits 4:0 are the top's clk chains, bit 5 its hclk chain, bits 4t+9:4t+6
       tile t's chains

Shot word, input and output alike:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Unit
   * - [19:0]
     - x
     - 0.5 nm, unsigned
   * - [39:20]
     - y
     - 0.5 nm, unsigned
   * - [51:40]
     - width
     - unsigned
   * - [63:52]
     - height
     - unsigned
   * - [71:64]
     - dose
     - unsigned

Shot stream
~~~~~~~~~~~

A shot is accepted at a rising edge of clk where shot_in_valid and shot_in_ready are both high.
shot_in_ready is never high in two consecutive cycles, so with a source that offers a shot in
every cycle one shot is taken every two cycles (68.75 M shots/s). shot_in_ready is low while
rst_n is low and until the first step after it has started. shot_in_data is read only at
acceptance.

Each accepted shot leaves on shot_out_data, with shot_out_valid high for one cycle, in the order
of acceptance. The formatter samples shot_out_valid high at the 12th rising edge of clk after the
edge that took the shot.

Registers
---------

Byte offsets on ahb_haddr[7:0], one word per register (ahb_haddr[1:0] are ignored). Fields not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x00
     - A_R
     - RW
     - [11:0]
     - 0
     - Resist diffusion a_R / 4096
   * - 0x04
     - A_S
     - RW
     - [11:0]
     - 0
     - Substrate diffusion a_S / 4096
   * - 0x08
     - C
     - RW
     - [11:0]
     - 0
     - Coupling between the layers c / 4096
   * - 0x0C
     - K_R
     - RW
     - [11:0]
     - 0
     - Resist decay k_R / 4096
   * - 0x10
     - K_S
     - RW
     - [11:0]
     - 0
     - Substrate decay k_S / 4096
   * - 0x14
     - G
     - RW
     - [11:0]
     - 0
     - Displacement gain g / 4096
   * - 0x18
     - STEP
     - RW
     - [15:0]
     - 320
     - Time step in clk cycles. A value below 320 is stored as 320
   * - 0x1C
     - SHIFT
     - RW
     - [4:0]
     - 16
     - Deposit shift
   * - 0x20
     - COMMIT
     - W
     - [0]
     - 0
     - Writing 1 sends the registers above to the compute domain as one set. Reads as 0
   * - 0x24
     - STATUS
     - RO
     - see below
     - 0
     - Compute status, at most 3 clk plus 6 hclk cycles old. After hresetn, RUNNING, GRID_COLD,
       STEP_COUNT and SWEEP read 0 until the first status word arrives, which can be older than
       this bound by up to the length of the reset plus 3 hclk and 3 clk cycles. While rst_n is
       low and until the first status word after its release, STEP_COUNT, GRID_COLD and SWEEP
       may read their values from before the reset. That word arrives 8 clk plus 2 to 3 hclk cycles after the
       synchronized release. RUNNING is forced to 0 from at most 2 hclk cycles after rst_n
       falls until 1 to 2 hclk cycles after step 0's set has arrived, and otherwise comes from
       the status words like the other fields
   * - 0x28
     - SWEEP
     - RO
     - [8:0]
     - 0
     - Longest sweep since the last compute reset, in clk cycles from the step start to the
       sweep's last write

STATUS fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Description
   * - [0]
     - COMMIT_BUSY
     - A committed set has not yet been taken by the compute domain (fabric side, current).
       Set by a write to COMMIT. The reset values that hresetn marks do not set it. It clears
       2 to 3 hclk cycles after the capture, once the acknowledge is back, and stays high
       while the compute domain waits for a set after rst_n
   * - [1]
     - RUNNING
     - Steps are running (the compute domain is out of reset and has its set)
   * - [2]
     - GRID_COLD
     - The current state bank is flagged zero
   * - [31:16]
     - STEP_COUNT
     - Steps started since the last compute reset, modulo 2^16, counted from the second cycle
       of each step

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

A transfer is taken in an address phase where ahb_hsel, ahb_hready and ahb_htrans[1] are
high. The slave never inserts a wait state and always answers OKAY. A write takes effect at
the end of its data phase. A read returns the register as it stands in its data phase.

Only word transfers (ahb_hsize = 2) act: other sizes read as zero and writes of them are
ignored. ahb_haddr[1:0] are ignored. The upper address bits select the register, and an
unmapped address reads as zero and ignores writes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two shots on one energy word, back to back or within the read-modify-write window
     - Both deposits add, in acceptance order, exactly as given under Deposit in Saloum-THC
       specification
   * - A shot accepted in the first cycle of a step
     - It belongs to the new step: it is corrected with the buffer just made active, and its
       energy goes to the bank just made accumulating
   * - A shot accepted in the last cycle of a step
     - It belongs to the old step. Its energy is read by the sweep that starts in the next cycle, and
       its pending flag stops a skip of that sweep
   * - A register write during a sweep
     - Changes only the fabric copy. Nothing reaches the compute domain before COMMIT
   * - COMMIT while an earlier set is still crossing
     - The earlier set completes. The new set is sent after it, and only the latest committed
       set is sent. COMMIT_BUSY stays high until the last one is acknowledged
   * - Register writes after COMMIT and before the set is captured
     - The committed set is unchanged by them. They need a COMMIT of their own
   * - A set that arrives in the cycle of a step start
     - It is activated at the next step start. A set that arrived in an earlier cycle is
       activated at this one
   * - STEP written below 320
     - Stored and read back as 320
   * - An unmapped address, or a size other than a word
     - Reads zero, writes ignored, OKAY
   * - Any register access while rst_n is low
     - Acts normally. Step 0 runs the set committed last before the fabric side loads its
       answer, which it does after the release, so a COMMIT while rst_n is low is the set that
       step 0 runs. A COMMIT that ends after that load and before step 0 starts is active from
       step 1
   * - A register access while hresetn is low
     - Not allowed by AHB. The slave stays in reset and ahb_hreadyout stays high
   * - An AHB transfer in the first hclk cycle after hresetn rises
     - Taken normally
   * - A shot offered while rst_n is low, or before the first step after it
     - Not taken: shot_in_ready is low

Resets
~~~~~~

The effect of each reset alone and of both together, and their minimum lengths, are given in
Saloum-THC specification, under Resets.

Tile ports
----------

All tile ports are on clk. Inputs and outputs are registered inside the tile next to the pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - clk, rst_n
     - in
     - 1
     - north
     - Compute clock and the synchronized compute reset
   * - scan_en, test_mode
     - in
     - 1
     - north
     - Scan controls
   * - scan_in[3:0], scan_out[3:0]
     - in, out
     - 4
     - north
     - Scan chains
   * - cfg_a_r, cfg_a_s, cfg_c, cfg_k_r, cfg_k_s, cfg_g
     - in
     - 12 each
     - north
     - Active coefficients, stable during a sweep
   * - feed_in_valid, feed_in_first
     - in
     - 1
     - north
     - A node is presented. first marks node (0, 0) of a sweep
   * - feed_in_r, feed_in_s, feed_in_energy
     - in
     - 16 each
     - north
     - Old R and S of the node, and its energy (zero when none)
   * - feed_out_valid
     - out
     - 1
     - north
     - A result, TILE_LATENCY cycles after its node was presented
   * - feed_out_r, feed_out_s
     - out
     - 16 each
     - north
     - New R and S
   * - feed_out_dx, feed_out_dy
     - out
     - 8 each
     - north
     - Displacement of the node, signed
   * - feed_out_changed
     - out
     - 1
     - north
     - The new R or S differs from the old
   * - halo_up_in_r, halo_up_in_s
     - in
     - 16 each
     - west
     - Row 7 of the band above, from its halo_dn_out
   * - halo_up_out_r, halo_up_out_s
     - out
     - 16 each
     - west
     - Row 0 of this band, to the band above
   * - halo_dn_in_r, halo_dn_in_s
     - in
     - 16 each
     - east
     - Row 0 of the band below, from its halo_up_out
   * - halo_dn_out_r, halo_dn_out_s
     - out
     - 16 each
     - east
     - Row 7 of this band, to the band below
