Saloum-THC integration notes
============================

Saloum-THC is delivered as one hard macro, thc_top, of about 3,900 x 1,115 um, with the four
tiles and ten SRAM macros inside. It fits the slot between the shot decoder (north) and the
deflection formatter (south). These notes cover what the chip needs to place, supply, clock
and program it.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Layout of thc_top with the tiles and SRAMs merged
   * - LEF
     - Abstract with pins, obstructions up to TopMetal1 and the supply straps
   * - Liberty
     - Timing model at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C)
   * - Netlist
     - Verilog netlists of thc_top, with the tiles as instances of thc_tile, and of thc_tile.
       Both keep every cell but the fill, so the antenna diodes that the parasitics name are there
   * - SPEF
     - Extracted parasitics of thc_top and of thc_tile
   * - SDC
     - One file per mode, func and shift

``make handoff`` writes all of them to ``build/handoff/``. The constraints there have the port
budgets of the built tree written out as numbers.

The kit characterizes its fast SRAM models at 1.32 V and -55 C, and its fast standard cells at
1.32 V and -40 C. The fast corner uses the two as supplied. The three power figures (full
load, partial load and idle) come with the views.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - North
     - shot_in_valid, shot_in_ready, shot_in_data[71:0], in a 150 um group near the middle
       of the edge
     - 74
   * - South
     - shot_out_valid, shot_out_data[71:0], in the last 220 um at the east end
     - 73
   * - West
     - clk, rst_n, hclk, hresetn, AHB-Lite, scan_en, test_mode, scan_in[21:0],
       scan_out[21:0]
     - 132
   * - East
     - none
     - 0

The port tables and the register map are in Saloum-THC interface. The block was constrained
with the following external delays, which the chip must meet at its side of the pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
   * - shot_in_valid, shot_in_data (in), shot_in_ready (out)
     - clk
     - 2.9 ns
   * - shot_out_valid, shot_out_data (out)
     - clk
     - 3.3 ns
   * - ahb_* (in and out)
     - hclk
     - 11 ns

Supply
------

The block has one supply, VDD and VSS. Its pins are vertical TopMetal1 straps over the whole
block. The block uses no TopMetal2, so the chip grid connects to the straps from TopMetal2.
Inside the block the static IR drop from these pins to any cell is held to 3% per rail (2.0% in
the top grid and 1.0% in the tiles), on top of whatever the chip grid loses.

Clocks and resets
-----------------

clk is 137.5 MHz and hclk 50 MHz, and the two are asynchronous. In shift mode both run at
25 MHz.

rst_n may be asserted and released at any time, and is synchronized inside. hresetn may be
asserted at any time but must be released synchronously to a rising edge of hclk, as AHB
requires, because the slave uses it without a synchronizer. rst_n must stay low for at least 4
clk cycles and hresetn for at least 2 hclk cycles, with both clocks running.

The two resets are independent. After rst_n alone the programmed coefficients are sent again
without any action by the host, and the first step waits for them. After hresetn alone the
registers return to their reset values (all coefficients 0, STEP 320, SHIFT 16), and these
become active in the compute domain at the next step start after they arrive.

Programming
-----------

The coefficients take effect as one set, so a partly written set is never used.

1. Write A_R, A_S, C, K_R, K_S and G, then STEP and SHIFT.
2. Write 1 to COMMIT.
3. The set is active from the first step start after it has crossed. STATUS.COMMIT_BUSY is
   low once the compute domain has captured it.

Writes complete without wait states and are accepted at any time, rst_n low included. Writes
after a COMMIT need a COMMIT of their own. A COMMIT while an earlier set is still crossing is
kept, and only the latest committed set is sent after it.

Scan
----

Scan is full scan, with shift at 25 MHz in the shift mode (scan_en and test_mode both high).
The chains are on scan_in[21:0] and scan_out[21:0]:

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
   * - [4:0]
     - top, clk
   * - [5]
     - top, hclk
   * - [4t+9:4t+6]
     - tile t, clk, for t = 0 to 3

Shots and time steps
--------------------

The input takes at most one shot every two cycles (68.75 M shots/s). Every accepted shot
leaves with a constant latency of at most 12 clk cycles, in the order of acceptance, and
shot_out_valid has no back pressure.

The sweep of step k works on the energy binned in step k-1, and the shots of step k+1 use
its displacement. A shot accepted in step k is corrected with the displacement written by sweep k-1, which was
computed from the grid as it stood after sweep k-2, so a shot sees the displacement of the
grid two sweeps back. Its own energy is swept in step k+1, and it first moves the shots of step
k+3. At STEP = 320 (2.33 us) that is about 7 us later.

The model starts cold after rst_n, and corrects nothing until shots have heated it.
