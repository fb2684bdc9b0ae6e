Saloum-THC floorplan
====================

Saloum-THC sits in a long slot between the shot decoder to the north and the deflection
formatter to the south, so its outline is 3.5:1 and its data flows from north to south. Shots
enter on the north edge and meet the energy and displacement macros first. The logic below
them bins and corrects the shots, the state macros below that feed the tiles, and the tiles
fill the south half. Corrected shots leave on the south edge at the east end. Clocks, resets,
AHB-Lite and scan enter on the west edge.

The die is about 3,900 x 1,115 um. From north to south it holds five strips.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Strip
     - Height (um)
     - Contents
   * - North macro row
     - 118.8
     - EA and EB in the west half, DA0, DA1, DB0 and DB1 in the east half, all R0 so that
       their pins face south. A 150 um gap between the two groups takes the shot_in pins
   * - Logic strip T
     - about 145
     - Shot input under the gap, deposit unit under EA and EB, interpolator under the
       displacement macros, sweep sequencer and AHB-Lite slave at the west end
   * - State macro row
     - 118.8
     - S_t centred above tile t, R0, pins facing the tiles. The gaps of about 126 um between
       the macros carry the energy, displacement and control traffic
   * - Feeder strip F
     - about 45
     - Capture and write registers of S0 to S3, energy fan-out and displacement gather
       pipelines, and the clk trunk
   * - Tile row
     - 590
     - Tiles 0 to 3 from west to east with their clock and feeder pins on the north edge.
       The row sits against the west end and leaves a column of about 220 um at the east end

The SRAM macros are RM_IHPSG13_1P_256x64_c2_bm_bist (784.5 x 118.8 um) for the state and
energy banks and RM_IHPSG13_1P_256x32_c2_bm_bist (416.6 x 118.8 um) for the displacement
buffers. Every macro keeps a 20 um halo.

Tile
----

A tile holds about 17,000 cells, scan flops included, which is about 260,000 um2. The clock
tree and repair add about 15%, so we plan for about 300,000 um2 of cells. At the
specification's 58% that needs 0.52 mm2.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cell area after tree and repair
     - about 300,000 um2
   * - Utilization
     - 58%
   * - Outline
     - 880 x 590 um (519,200 um2)
   * - Rows
     - 154 rows of 3.78 um (582.12 um of core)
   * - Routing layers
     - Metal1 to Metal5
   * - Channel between tiles
     - 30 um
   * - Tile row
     - 4 x 880 + 3 x 30 = 3,610 um

The width is set by the state macros. With a tile pitch of 910 um, S_t sits centred above tile
t and the gap between two state macros is 910 - 784.5 = 125.5 um, which is room for the
energy, displacement and control traffic that runs down to strip F. The height follows from
the area.

Cells are spread over the whole core. The placer's target density is 0.56, just above the
placed utilization of about 51.5%. At 0.65 (tile-flow-6) the placer packed the cells towards the
feed pins on the north edge and the halo pins on the west and east edges, and left the
south-west quarter empty, so the local density there was well above the planned 58%. With
0.56 (tile-flow-7) only a small patch at the south-west corner stays free, and the routed
utilization is 59.2%.

The four tiles are the same hardened block, placed R0. Tile t sends its row 0 west to tile
t-1 and its row 7 east to tile t+1, so the 30 um channels carry only the halo wires (64 per
channel), supply and no logic.

Tile pins
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Tracks on the edge
   * - North
     - 184 (clock, reset, scan, cfg, feed_in, feed_out)
     - Metal2
     - 2,095 at 0.42 um
   * - West
     - 64 (halo_up_in, halo_up_out)
     - Metal3
     - 1,229 at 0.48 um
   * - East
     - 64 (halo_dn_in, halo_dn_out)
     - Metal3
     - 1,229 at 0.48 um
   * - South
     - none
     -
     -

The halo pins of neighbouring tiles are placed at the same heights, so every halo wire
crosses its channel straight.

Tile boundary
~~~~~~~~~~~~~

Every tile port is registered on both sides, next to the pin inside the tile and next to the
tile in the top (in strip F for the north edge, in the neighbouring tile for the halo). Each
path that crosses the tile boundary is therefore register to register, and the budget of a
tile port is the wire and the clock skew between two flops on either side of it.

We give the outside 60% of the period and the tile 40%. The tile's share covers its pin-to-
register path, setup and uncertainty included. The outside share covers the sending register's
clock-to-output, the wire and the skew between the levels. Minimum delays are zero, so each
tile fixes its own input hold against an outside path of no delay.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Outside (60%)
     - Tile (40%)
   * - func
     - 7.272 ns
     - 4.363 ns
     - 2.909 ns
   * - shift
     - 40 ns
     - 24 ns
     - 16 ns

Between two tiles both ends are tile shares, so 20% of the period (1.454 ns in func) is left for
the 30 um channel, which is ample. rst_n reaches the tile already synchronized and is timed as a
clk input on the same budget, so its flops get recovery and removal checks.

Top strips
----------

The strips run about 3,810 um of the 3,900 um die width once the core margin and the halos at
both ends are taken off. Their heights come from their cell area at about 55%, which leaves
room for the long east-west wires that the strips carry.

.. list-table::
   :header-rows: 1

   * - Strip
     - Cells
     - Cell area (um2)
     - Area at 55% (um2)
     - Height (um)
   * - T
     - about 2,950 flops and 8,000 other cells
     - about 305,000 after repair
     - 555,000
     - 555,000 / 3,810 = 146, planned at about 145 (38 rows)
   * - F
     - about 940 flops
     - about 94,000 (65,000 of scan flops at 69 um2, the rest muxes, gates and buffers)
     - 171,000
     - 171,000 / 3,810 = 45 (12 rows)

Die
~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Height (um)
   * - Core margin, north and south
     - 2 x 17.5
   * - North macro row and state macro row
     - 2 x 118.8
   * - Macro halos facing strip T and strip F
     - 3 x 20
   * - Strip T
     - 145
   * - Strip F
     - 45
   * - Tile row
     - 590
   * - Total, rounded up to the row grid
     - 1,115

The width is 3.5 x 1,115 = 3,900 um. The tile row starts at the west core edge and ends at
3,627 um, and the column east of tile 3, 30 um clear of it, is about 220 um wide.

The north macro row takes 2 x 784.5 um for EA and EB, 4 x 416.6 um for the displacement
macros, 40 um between neighbouring macros and the 150 um gap, about 3,550 um of the 3,865 um
core width.

Shot output
~~~~~~~~~~~

The interpolator sits in the east half of strip T. Its outputs run down the east column to a
register and the shot_out pins on the south edge east of tile 3. The channels between the
tiles cannot take them, because only Metal2 and Metal4 are free at a channel mouth (71 tracks
each) and 37 pins on one layer with a free track beside each need 73.

Top pins
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Place
     - Tracks available
   * - North
     - 74 (shot_in_valid, shot_in_ready, shot_in_data)
     - the 150 um gap in the north macro row, Metal2
     - 357 at 0.42 um
   * - South
     - 73 (shot_out_valid, shot_out_data)
     - the 220 um column east of tile 3, Metal2
     - 523 at 0.42 um
   * - West
     - 132 (4 clock and reset, 82 AHB-Lite, 46 scan and test)
     - whole edge, Metal3
     - about 2,300 at 0.48 um
   * - East
     - none
     -
     -

With a free track beside each pin, the north edge needs 148 tracks on one layer and the south
edge 146.

SRAM timing
-----------

The read path of a macro is the tightest path in the top. The macro's clock-to-output time
leaves little of the period, so the capture registers must sit within about 100 um of the
output pins, in the strip that the pins face.

.. list-table::
   :header-rows: 1

   * - Slow corner, 1.08 V, 125 C
     - ns
   * - Clock period
     - 7.272
   * - Setup uncertainty
     - 0.20
   * - Clock to output (slow library)
     - 5.15
   * - Clock to output with 5% derate
     - 5.41
   * - Left for wire, capture setup and skew
     - about 1.6

The macro clocks may be taken early, which helps the read path and the hold at the macro
inputs. The write side has most of a cycle to spare.

The hold requirement of the macro inputs is large at the slow corner: up to 0.85 ns on the
address and 1.05 ns on A_DIN and A_BM. The registers that drive them sit close to the pins, so
hold buffers are expected on these inputs.

Power grid
----------

The supply nets are VDD and VSS. Static IR drop is limited to 3% per rail, split as 1.0% in
the tile and 2.0% at the top, because the two drops add.

In the tile, the cell rows are fed by Metal1 rails, and Metal5 straps carry the supply and
form the tile's supply pins. At the top, vertical TopMetal1 straps run over the whole die,
the tiles and the SRAMs included, and connect down to the tiles' Metal5 straps and to the
cell rows. Metal5 stripes over each SRAM cross its Metal4 supply pins (VDD!, VDDARRAY! and
VSS!) and take them up to TopMetal1. TopMetal2 is not used inside the block and is left to the
chip.
