Saloum-THC integration notes
============================

Saloum-THC is delivered as one hard macro, thc_top, of 3,902.4 x 1,115.0 um. It holds the four
hardened tiles (thc_tile) and the ten SRAM macros, and it fits the slot between the shot decoder
to the north and the deflection formatter to the south. Shots come in on the north edge and
leave corrected on the south edge. The compute clock clk runs at 137.5 MHz, and the
coefficients are written over AHB-Lite on the fabric clock hclk at 50 MHz. The port and register
tables are in Saloum-THC interface.

Views
-----

``make handoff`` builds the routed top and the tile views first, then writes every view to
``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - Files
     - Contents
   * - GDS
     - thc_top.gds
     - Layout under the one top cell thc_top, with the four tiles and the ten SRAMs (six
       RM_IHPSG13_1P_256x64_c2_bm_bist, four RM_IHPSG13_1P_256x32_c2_bm_bist) merged in. It
       has no TopMetal2
   * - LEF
     - thc_top.lef
     - Abstract of class BLOCK. Obstructions cover Metal1 to TopMetal1 over the whole block,
       which leaves only TopMetal2 for chip routing over it. Every input pin that the block
       reads carries the gate area of the cells on its net. An output pin carries the diffusion
       area of its drivers and diodes only where the block's wiring of its net stays on the
       pin's layer or below, since a router reads that area as joined on every layer; the
       other outputs carry none, and the chip's router protects the gates that they drive. The
       supply pins are on TopMetal1
   * - Liberty
     - thc_top_slow.lib, thc_top_fast.lib
     - Timing model at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C),
       each written in its own session from the func constraints with the built clock tree
   * - Netlist
     - thc_top.v, thc_tile.v
     - Verilog of both levels. The top has the tiles as instances of thc_tile. Both keep every
       cell but the fill, so the antenna diodes that the parasitics name are there
   * - SPEF
     - thc_top_slow.spef, thc_top_fast.spef, thc_top_typ.spef and the same three of thc_tile
     - Extracted parasitics of both levels, one file per corner
   * - SDC
     - thc_top_func.sdc, thc_top_shift.sdc
     - Constraints of the two modes, with the port budgets of the built tree written out as
       numbers
   * - Power
     - power.txt
     - The three power figures given under Power

The slow and fast SPEF files carry the wire capacitance scaled as sign-off scales its
extraction, by 1.12 at slow and by 0.88 at fast. The typical file is as extracted. Resistance is
not scaled.

The Liberty views are written one corner per session because a session with several corners
loaded gives every view the slow corner's clock-to-output. The kit characterizes its fast SRAM
models at 1.32 V and -55 C and its fast standard cells at 1.32 V and -40 C, and the fast corner
uses the two as supplied. Some ports have no arc in the Liberty views, for the reasons below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arcs in the Liberty views
   * - scan_en, test_mode
     - none, since they are held at 0 in func, from which the views are written
   * - ahb_hreadyout, ahb_hresp
     - none, since the slave ties them
   * - ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:16]
     - none, since the slave never reads them. These inputs have no antenna data in the LEF
   * - rst_n
     - recovery only, because it is released through a synchronizer

Every view is read back by ``make handoff-check``, which ``make handoff`` runs last. Each check
ends in one CHECK line, and ``make handoff-check-bad`` runs them on broken copies, where every
one must fail for its own reason.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Check
     - Read back
     - Broken copy
   * - gds
     - One top cell thc_top, four tiles and ten SRAMs placed and with shapes, SRAMs as in the
       kit, no TopMetal2
     - the tile emptied
   * - lef
     - One macro, signal pins against the RTL port bits and directions, supply only on
       TopMetal1, antenna data on every input that is read, no TopMetal2
     - shot_in_valid taken out
   * - liberty
     - Both views, their voltage and temperature, pins against the RTL, clock pins clk and
       hclk, every arc present
     - hclk no longer a clock in the slow view
   * - parasitics
     - Each of the six SPEF files with its level's netlist in its own session: linked, every
       signal net annotated
     - one net taken out of each slow file
   * - sdc
     - Each mode read cleanly on the netlist, clocks and periods as in the sign-off limits
     - another hclk period in func
   * - port-timing
     - Each port's worst setup and hold slack through the Liberty view in a wrapper against the
       hand-off netlist with its parasitics, under the func SDC, one session per corner and side
     - the arcs of shot_in_valid taken out of the fast view

Outline and pins
----------------

The outline is 3,902.4 x 1,115.0 um (3.5:1), placed R0. All 279 signal pins sit on three edges,
and the east edge has none. The north and south pins are on Metal2 and the west pins on Metal3,
each pin 0.72 um deep from the edge. The LEF gives the exact positions.

.. list-table::
   :header-rows: 1
   :widths: 10 8 40 10 32

   * - Edge
     - Pins
     - Ports
     - Layer
     - Place
   * - North
     - 74
     - shot_in_valid, shot_in_ready, shot_in_data[71:0]
     - Metal2
     - In the 150 um gap of the north macro row, inside the macro halos (about x = 1,896 to
       2,007 um)
   * - South
     - 73
     - shot_out_valid, shot_out_data[71:0]
     - Metal2
     - In the column east of tile 3 (about x = 3,666 to 3,897 um)
   * - West
     - 132
     - clk, rst_n, hclk, hresetn (4), the AHB-Lite ports (48 in, 34 out), scan_en, test_mode,
       scan_in[21:0], scan_out[21:0] (46)
     - Metal3
     - Above the tile row, from 20 um over it to 10 um under the north edge (about y = 614
       to 1,104 um)
   * - East
     - 0
     - none
     -
     -

The supply pins are described under Power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, func
     - Period, shift
     - Setup uncertainty
     - Hold uncertainty
   * - clk
     - clk
     - 7.272 ns (137.5 MHz)
     - 40 ns (25 MHz)
     - 0.2 ns
     - 0.05 ns
   * - hclk
     - hclk
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - 0.5 ns
     - 0.05 ns

clk and hclk are asynchronous in both modes, and the chip needs no phase relation between them.
They meet only in the configuration and status crossings, where each path is held to one clk
period (7.272 ns) and hold is not checked. The block was timed with 5% on-chip variation, early
and late, on cells and nets.

hclk may stop while clk runs. The compute domain runs on with its active set, and STATUS and
SWEEP catch up once hclk runs again. Step 0 after a compute reset waits for hclk, because the
fabric side sends its set.

The table below gives the insertion delay of each clock as the median arrival at the top's own
registers, with the range over all of the block's registers in parentheses, measured from the
clock pin on the layout of top-flow-29 with tile-flow-7 by the project's flat timing check
(release 1.4 run). The tiles' medians lie between 4.10 and 4.39 ns at slow and between 1.81
and 1.97 ns at fast. The SRAM clock pins are taken earlier (2.91 to 3.75 ns at slow).
The Liberty arcs count from the clock pins and include the block's tree. The chip's tree should
treat each clock pin as a sink with this delay behind it, to give the chip's registers next to
the block about the same edge as the block's own.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
   * - clk
     - 4.13 ns (registers from 3.92 to 4.57 ns)
     - 1.84 ns (1.73 to 2.07 ns)
   * - hclk
     - 1.08 ns (1.01 to 1.13 ns)
     - 0.47 ns (0.44 to 0.49 ns)

Resets
------

rst_n resets the compute domain and hresetn the fabric domain. Both are active low and are
asserted asynchronously. rst_n may be released at any time, because it passes a two-flop
synchronizer on clk inside. hresetn must be released synchronously to a rising edge of hclk, as
AHB requires, because the slave uses it without a synchronizer and takes a transfer in the first
hclk cycle after it rises. rst_n must stay low for at least 4 clk cycles and hresetn for at least
2 hclk cycles, with both clocks running.

The two resets are independent and may be released in either order. Steps start only once both
are high, since the first step waits for a configuration set that the fabric side sends. At power
up we expect both to be asserted with the clocks running and released after their minimum
lengths. In shift mode test_mode bypasses the rst_n synchronizer, so the reset is controlled
from the pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_n alone
     - The grid, energy, shot pipeline and active set are cleared, and shots in flight are
       dropped. shot_in_ready stays low until the first step starts. The fabric registers keep
       their values, and the committed set is sent again without any action by the host
   * - hresetn alone
     - The fabric registers and the committed set return to their reset values (all
       coefficients 0, STEP 320, SHIFT 16), which are sent to the compute domain. It runs on and
       activates them at the first step start after they arrive
   * - both
     - As rst_n alone, with the committed set at its reset values until the next COMMIT

Port budgets
------------

Every external delay counts from the clock edge as it arrives on average at the block's
registers, not from the clock pin. An input delay is the time after that edge at which the chip
delivers the data at the pin. An output delay is the time that the chip keeps, from the pin to
its own register, before the next such edge. The hand-off constraints name a register clock pin
at the mean arrival as the reference of each budget. For example, a clk arrival of 1.5 ns at the
registers gives shot_in_data until 4.4 ns after the edge at the clk pin.

Minimum delays are zero throughout, so the block meets hold at its inputs for a chip path of no
delay, and its outputs change no earlier than its registers' edge. The block was timed with an
sg13g2_buf_4 driving every input and 20 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 44 10 23 23

   * - Ports (func)
     - Clock
     - Input delay, max
     - Output delay, max
   * - shot_in_valid, shot_in_data
     - clk
     - 2.9 ns
     -
   * - shot_in_ready
     - clk
     -
     - 2.9 ns
   * - shot_out_valid, shot_out_data
     - clk
     -
     - 3.3 ns
   * - ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, hresetn
     - hclk
     - 11.0 ns
     -
   * - ahb_hrdata, ahb_hreadyout, ahb_hresp
     - hclk
     -
     - 11.0 ns
   * - scan_en, test_mode, scan_in[4:0], scan_in[21:6]
     - clk
     - 1.818 ns (a quarter period)
     -
   * - scan_out[4:0], scan_out[21:6]
     - clk
     -
     - 1.818 ns (a quarter period)
   * - scan_in[5], scan_out[5]
     - hclk
     - 5.0 ns (a quarter period)
     - 5.0 ns (a quarter period)

hresetn is timed like the bus, and its release gets recovery and removal checks against hclk.
rst_n has no clocked budget. Its path from the pin to the registers is held to one clk period
(7.272 ns in func, 40 ns in shift) and has no hold check. In shift mode every other port has
10 ns of input or output delay against its own clock, hclk for the AHB-Lite ports, hresetn and
bit 5 of the scan ports, and clk for the rest.

Power
-----

The block has one supply, VDD and VSS. Its supply pins are vertical TopMetal1 straps over the
whole block, the tiles and SRAMs included.

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - Layer
     - Straps
   * - VDD
     - power
     - TopMetal1
     - 3.0 um wide, vertical, every 50.16 um
   * - VSS
     - ground
     - TopMetal1
     - 3.0 um wide, vertical, every 50.16 um, 25.08 um from the VDD straps

The block uses no TopMetal2. The chip grid connects to the straps from TopMetal2, with vias
where its straps cross them. TopMetal2 straps over the block must keep the kit's rule TM2.bR,
which asks for 5 um between two TopMetal2 lines where one of them is wider than 5 um and they
run side by side for more than 50 um.

Inside the block the static IR drop from the TopMetal1 pins to any cell is held to 3% per rail,
2% in the top grid and 1% in the tiles. The drop in the chip grid comes on top of that.

The three power figures cover the standard cells only, at full load, partial load and idle.
They hold at the operating point of the specification (section "Operating point": a_R = a_S =
30, c = 120, k_R = 0, k_S = 120, shift 18, STEP = 320), and come from the project's own power
check on the routed netlists at the typical corner.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - Of full load
     - Limit
   * - Full load (workload run)
     - 167.4 mW
     - 
     - 
   * - Idle, from reset
     - 18.8 mW
     - 11.2%
     - 15%
   * - Idle, after traffic (blanked run)
     - 18.8 mW
     - 11.3%
     - 15%
   * - Partial load, settled window
     - 94.1 mW
     - 56.2%
     - 55%

The same check runs full and partial load at the testbench's high-diffusion set (a_R = 900,
a_S = 700, c = 600, k_R = 30, k_S = 20, shift 17), which spreads heat about thirty times faster
than the plate. There the full load draws 179.7 mW and partial load 161.7 mW,
90.0% of it, because the heat of the quarter window reaches the whole grid and the sweep
works about as hard as at full load. A coefficient set that spreads heat further than the
operating point therefore costs partial-load power in the same way.

These are from the release 1.4 run of ``make signoff`` on top-flow-29 with tile-flow-7. The
SRAMs add 37.9 mW at full load.

Scan
----

Scan is full scan over 22 chains with their own pins on the west edge. A chain never mixes
clock domains, and the SRAMs are not in the chains (their BIST inputs are tied inactive).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - Top, 5 chains
     - clk
     - scan_in[4:0], scan_out[4:0]
   * - Top, 1 chain
     - hclk
     - scan_in[5], scan_out[5]
   * - Tile t (0 to 3), 4 chains
     - clk
     - scan_in[4t+9:4t+6], scan_out[4t+9:4t+6]

The five clk chains of the top take equal shares of its clk flops in bands from north to south,
and the hclk chain takes the fabric flops at the west end. Each tile cuts its flops into four
equal slices from west to east, and its chains pass through the top on scan_in[21:6] and
scan_out[21:6]. The chain lengths, as the flow stitched them in the layout of this release,
are as follows. At 25 MHz the longest chain shifts in 32.3 us.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
   * - Top, clk, scan_in[3:0]
     - 807 each
   * - Top, clk, scan_in[4]
     - 806
   * - Top, hclk, scan_in[5]
     - 320
   * - Tile t, scan_in[4t+6] to scan_in[4t+8]
     - 523 each
   * - Tile t, scan_in[4t+9]
     - 522

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - func
     - 0
     - 0
     - clk 137.5 MHz, hclk 50 MHz
   * - shift
     - 1
     - 1
     - both 25 MHz

scan_en is also the test enable of every clock gate and opens all of them during shift. In func
the chip must hold scan_en and test_mode low, since the Liberty views give them no arcs.

Configuration
-------------

The coefficients take effect as one set, so a partly written set is never used. Writes complete
without wait states and are accepted at any time, with rst_n low too.

1. Write A_R, A_S, C, K_R, K_S and G, then STEP and SHIFT.
2. Write 1 to COMMIT.
3. The set becomes active at the first step start after it has crossed to clk.
   STATUS.COMMIT_BUSY is low once the compute domain has acknowledged it.

Writes after a COMMIT change only the fabric copy and need a COMMIT of their own. A COMMIT while
an earlier set is still crossing is kept, and only the latest committed set is sent after it.
STEP below 320 is stored and read back as 320.

After rst_n alone nothing needs to be written again, because the compute domain asks for the
committed set and the first step waits for it. After hresetn the reset values become active at
the next step start after they arrive, and the host must write its set and COMMIT again. With
all coefficients at 0 the block passes shots through uncorrected.

Shots and time steps
--------------------

The input takes at most one shot every two cycles (68.75 M shots/s), since shot_in_ready is
never high in two consecutive cycles. Every accepted shot leaves 12 clk cycles later, in the
order of acceptance, and shot_out_valid has no back pressure.

A shot accepted in step k is corrected with the displacement written by sweep k-1, which was
computed from the grid as it stood after sweep k-2. Its own energy enters the resist layer in
sweep k+1 and the substrate in sweep k+2, and it first moves the shots of step k+4. At STEP =
320 (2.33 us) that is 7.0 to 9.3 us later. The model starts cold after rst_n and corrects nothing
until shots have heated it.

Accuracy of the Liberty views
-----------------------------

Each view was checked by timing it in a wrapper, whose ports carry the block's pin names, under
the block's func SDC, against the hand-off netlist with its parasitics under the same SDC. The
netlist reads the ports as sign-off does (scan_out[20], the one port that both report at slow,
differs by 0.015 ns). The table gives the difference of the view's slack from the netlist's on
the database of release 1.1 (top-flow-26), where a positive figure means that the view is
optimistic. The table was not redone for later releases. On top-flow-29 the read-back of the
release 1.4 run found the largest differences at slow in output hold (ahb_hrdata[7], +1.915 ns),
input hold (scan_in[18], +0.507 ns) and rst_n (+3.887 ns), with output setup within 0.089 ns,
and at fast +0.694, +0.180 and +1.772 ns. rst_n is bounded by its set_max_delay, as below.

.. list-table::
   :header-rows: 1

   * - Check
     - Slow corner
     - Fast corner
   * - Output setup (clock-to-output)
     - -0.006 to +0.091 ns, all 128 within 0.1 ns
     - -0.024 to +0.031 ns, all within 0.1 ns
   * - Output hold
     - up to +1.881 ns (ahb_hrdata[5]), 32 of 128 over 0.1 ns
     - up to +0.674 ns, 32 over 0.1 ns
   * - Input setup
     - -0.163 to +0.249 ns (scan_in[4]) at the other 125 inputs, 87 optimistic by more than
       0.1 ns and 9 pessimistic; rst_n +3.896 ns
     - -0.010 to +0.149 ns, 78 over 0.1 ns; rst_n +1.781 ns
   * - Input hold
     - +0.139 to +0.494 ns (scan_in[18]), all 125
     - +0.051 to +0.171 ns, 90 over 0.1 ns

The views come from OpenSTA's write_timing_model. It keeps one delay table per arc, taken from
the longest path, so an output whose shortest path is much shorter reads optimistic for hold.
Its setup and hold tables carry no on-chip variation, while the netlist sees 5% of the 4.19 ns
clock insertion (0.21 ns at slow) against each input, so the input checks read optimistic by
about that much. rst_n is bounded by a set_max_delay in the SDC, which the view turns into a
recovery arc. The clock ports are written without the SDC's driving cell, since the chip's own
clock network drives them.

The views are therefore fit for floorplanning and setup at the chip level, where clock-to-output
is within 0.1 ns, but not for hold or for input timing at sign-off. The chip team should time the
block's ports flat from the hand-off netlist and its parasitics, or keep at least 0.5 ns of
margin on input setup, 0.6 ns on input hold and 2.0 ns on output hold when using the views. The port
timing read-back of ``make handoff-check`` fails for these differences, and they stand in the
pending list of the sign-off configuration.

Changes in releases 1.4 and 1.3
-------------------------------

Release 1.4 changes only the layout of thc_top, for the antenna rule: the nets that the tiles'
outputs drive are protected at every metal, with no gate over ratio 220 under the strict deck.
The function, ports, registers, timing budgets, outline and pin positions are those of release
1.3, and the tile is byte for byte the same. The chip swaps the GDS, netlist, parasitics and
timing views of thc_top, and takes its new LEF, whose output pins now carry diffusion area only
where the block joins the driver on the pin's layer or below (LEF row under Views).

Release 1.3 fixes a wrong result of releases 1.0 to 1.2 (design review, case 25). When rst_n
was asserted twice within a few clk cycles and COMMIT was written while it was low the first
time, step 0 could run the set that the COMMIT had replaced, for one step, and bin that step's
shots with its shift. Step 0 now runs the set committed last before the fabric side loads its
answer after the release (interface, "Where requests meet"). When a transfer is open at the
release, step 0 starts 6 to 7 clk cycles plus 2 to 3 hclk cycles after it, one more round trip
of the crossing than before.

The ports, registers, timing budgets and outline are unchanged, and the tile is byte for byte
that of releases 1.1 and 1.2. The chip swaps the GDS, netlist, parasitics and timing views of
thc_top, and takes its new LEF too, because the flow places the top's pins from the netlist and
a new netlist moves them along their edges. Against release 1.2, 133 of the 281 pins sit at
other positions (19 um apart at the median, 244 um at most), each on its old layer and edge.
The routes of the chip to the block's pins must therefore be checked again.

Release 1.2 fixed a fault of releases 1.0 and 1.1 (design review, case 24): after a compute
reset with the first shot in step 7, 9, 11 or later, or when traffic resumed after an odd number
of skipped step starts from 233 to 487, the grid was written two nodes out of place until the
next compute reset.

Not run and not signed off
--------------------------

In the release 1.4 run both levels pass sign-off (tile-flow-7 and top-flow-29), and
``signoff run --release`` passes at both. Three
of the project's own checks fail and stand open: the skew of the compute domain counted with
the SRAM clock pins (1.654 ns at slow against 0.7 ns, see the clocking notes), partial-load
power at both sets of the power check, and the Liberty views' port timing as given under
Accuracy of the Liberty views. The hand-off views come from the release
run. The SRAMs are checked for DRC and LVS as the kit's black boxes. The power figures rest on
the typical corner and on the SRAMs' typical model, so they are estimates.
