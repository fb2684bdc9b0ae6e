Top-flow-29: antenna data of the tile's outputs
===============================================

Top-flow-29 is the top of release 1.4, built through the committed flow at commit d9a27b4 (the
flow of the release commit b63e589 is the same). The RTL, the constraints and the tile's layout
are those of release 1.3: tile-flow-7 is unchanged, and only the tile's abstract LEF changed.

The fault
---------

The strict antenna deck found the nor4 ``_33566_`` of the merged top of top-flow-28 at ratio
460.4 (run record "Top-flow-28"). Its input A is on ``feed_out_dy[18]``, which u_tile1's pin
feed_out_dy[2] drives from 537 um away. In top-flow-28's routed database the net runs from the
tile pin on Metal2 over Metal3 (404 um at y 608.16 and 132 um at y 811.02) and down on Metal2
to the gate. The diode that the flow places beside each gate that a tile output drives
(tile_antenna_392, 4.5 um away) joined the net only on Metal4. At Metal3 the gate therefore saw
its long Metal3 wire with no diffusion, which is what the strict deck reports (m3_ratio 449.2,
has_diode 0, sum over Metal1 to Metal3 460.4).

The router's check passed the net because the tile's abstract gave every output pin the
diffusion area of its driver (0.7086 um2 on feed_out_dy[2]), and the router reads that area as
joined on every layer, the pin's own (Metal2) included. Inside the tile the net of feed_out_dy[2]
is routed on Metal1 to Metal5, so its driver joins the pin only once Metal5 is made. Of the
tile's 118 output pins, 45 are routed above their pin's layer inside the tile.

On top-flow-28's routed database, with the four tiles' masters swapped for a copy of the
abstract whose pins carry no diffusion area, ``check_antennas`` finds exactly the strict deck's
gate and no other:

::

  Net: feed_out_dy\[18\]
    Pin:   _33566_/A (sg13g2_nor4_1)
      Layer: Metal3
        Partial area ratio:  448.57
        Cumulative area ratio:  459.26
        Required ratio:  200.00 (Cumulative area) (VIOLATED)
  [INFO ANT-0002] Found 1 net violations.

So the router's own rule judges these nets as the strict deck does once the abstract does not
claim a diffusion that the tile joins only over a higher metal. The same call, which the ECO's
end test now makes, returns 1 on that database: this is the bad input on which the new end
test was seen to fail.

The mend
--------

- ``flow/antenna_lef.tcl``: an output pin keeps its diffusion area only where the block's
  wiring of its net, vias included, stays on the pin's layer or below. The tile's abstract now
  has 47 pins without it: the 45 outputs above and the inputs cfg_g[4] and cfg_g[8], whose
  nets carry a diode inside the tile (both keep their gate area). 266 of 312 signal pins carry
  antenna data. The top's hand-off LEF is
  written by the same rule.
- ``flow/top/eco.tcl``: the ECO's last check fails (FLW-932) if the router's antenna check finds
  any violation after its three repair rounds. Every net that the ECO routes again is judged so.
- ``flow/top/top.mk``: the top's synthesized database holds the tile's abstract as read then.
  Its stage now hashes the tile's LEF, and the floorplan stage hashes the synthesized database;
  before, a new tile LEF reran the floorplan on the old database and nothing after it.

The run
-------

Up to global routing the run repeated top-flow-28: the same 1,057 diodes beside the tiles and the
same repairs after global routing (63, 10 and 4 diodes). Detailed routing's first antenna repair
placed 36 diodes against 35, the new one on the tile output feed_out_dx[23]. The timing ECO
made the same edits as in top-flow-28 (two SRAM drivers sized to buf_4, a buf_8 on the slow clock
leaf, 12 buffers by repair_design, one resize for setup, 8 hold buffers, seven cells legalized
with their neighbours free). After its reroute the router's check, now with the honest
abstract, found 4 nets and then 2, which took 6 and 2 diodes, and then none. In the final
layout the gate's Metal2 stub meets the diode's via stack on Metal3.

::

  ECO session 1, extracted timing
  worst slack max 0.119
  worst slack min 0.037
  ...
  ECO session 2, extracted timing
  worst slack max 0.080
  worst slack min 0.059
  Slew and capacitance violations: 0, 0
  [INFO ANT-0002] Found 0 net violations.

The strict deck on the merged top (``make check-antenna-strict``, 16 minutes):

::

  stands: gate at (2003.18,1008.25) ratio 202.7, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
  stands: gate at (2003.18,1006.285) ratio 202.7, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
  CHECK antenna_strict PASS no gate over ratio 220, 2 within it

The two markers that stand are the two gates of hold16971 on the input port shot_in_data[26],
as in top-flow-28. A port brings no diffusion into the top's layout, so the strict deck counts
none there; the chip's pad or driver is outside this block.

Before and after
----------------

Figures of top-flow-28 are from the release 1.3 run. Figures of top-flow-29 are from sign-off on
the development build without drc, lvs and the function checks, and from the project's own
checks on it; the release 1.4 run (run record "Release 1.4") rebuilt the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-flow-28
     - top-flow-29
   * - Strict antenna deck, gates over ratio 220
     - one (460.4)
     - none
   * - Strict antenna deck, gates between 200 and 220
     - two (202.7)
     - two (202.7, the same gates)
   * - Antenna diodes in the final layout
     - 1,190
     - 1,189
   * - Setup slack, slow (sign-off)
     - +0.0145 ns
     - +0.080 ns
   * - Hold slack, fast (sign-off)
     - +0.058 ns
     - +0.059 ns
   * - Flat timing, setup and hold (own check)
     - +0.015 and +0.029 ns
     - +0.106 and +0.035 ns
   * - Skew over every clk sink, slow and fast (flat)
     - 1.670 and 0.774 ns
     - 1.654 and 0.763 ns
   * - Skew over the flops alone, slow and fast (flat)
     - 0.661 and 0.350 ns
     - 0.650 and 0.343 ns
   * - Cell area
     - 596,239 um2
     - 596,234 um2
   * - Wire length
     - 2,680,012 um
     - 2,680,290 um
   * - Excepted endpoints
     - 2,866
     - 2,866

Setup gained 0.065 ns. The ECO made the same edits from nearly the same routed database, and
its repair read +0.119 ns against +0.127 ns in top-flow-28, so we take it that the gain comes from
the reroute, which the new diodes changed: the reroute lost 0.112 ns against the repair's own
figure in top-flow-28 and 0.039 ns here. The next layout may lose as much as before.

Not done
--------

- The skew over every clk sink still misses 0.7 ns (flat_timing in the pending list).
- The top's input ports carry no diffusion in the top's layout, so a gate behind a long input
  net stands on the chip's own driver; two such gates read 202.7.
