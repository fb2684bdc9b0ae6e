Saloum-THC clocking and test
============================

Nearly all of Saloum-THC runs on the compute clock clk at 137.5 MHz: the four tiles, the
feeders, the sweep sequencer, the deposit unit and the interpolator. Only the AHB-Lite slave
and the fabric half of the two crossings run on hclk at 50 MHz, which is asynchronous to clk.
The clk domain spans the whole 3,900 um die, so its tree is the main clocking job.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Setup uncertainty
     - Hold uncertainty
   * - clk
     - 7.272 ns
     - 40 ns
     - 0.2 ns
     - 0.05 ns
   * - hclk
     - 20 ns
     - 40 ns
     - 0.5 ns
     - 0.05 ns

The slow corner (1.08 V, 125 C) sets the period and the fast corner sets hold. Timing is
signed off with extracted parasitics and 5% on-chip variation at both corners, in both modes.

clk tree
~~~~~~~~

clk enters on the west edge and runs east as a trunk in strip F, which lies between the state
macros and the tiles and so is the one strip that every clk sink is near. From the trunk the
tree drops south into each tile's clk pin on its north edge, and north through the gaps
between the state macros into strip T and the north macro row.

The skew limit of 0.7 ns covers the whole clk domain, tiles and top together. Each tile
builds its own tree, and the top balances its sinks against the insertion delay of the tile
seen at the tile's clk pin, so the tile's port registers and the top's registers next to them
see nearly the same edge. The SRAM clocks are taken early, since that helps both the read path
and the hold at the macro inputs. The SRAM clock pins are clk sinks like the flops, so this
puts the skew of the domain over its limit (see below).

The tree builder sees the clock gates and the tile clk pins as plain sinks and does not count
the delay below them, so whole branches came out up to 0.8 ns apart. We therefore shape the tree
in three steps around it.

Before the tree is built, every clock gate that lies more than 100 um from the centre of its
registers is moved there. The placer pulls a gate towards the logic of its enable, and the tree
builder puts no buffer below a gate with a single register, so a gate left 1.2 mm from its flop
gave that flop a clock slew of 1 ns. The SRAM clock pins and the ten registers on clk without a
gate (the synchronizers and the reset release) are taken off the clk net at the same time. Left
on it, those registers got a branch of their own, balanced against the tiles' insertion delay
and about 0.8 ns later than every gated branch.

Once the tree is built, the SRAM clock pins and the ungated registers are hung on the nearest
clock net that feeds registers or gates and still has room under the kit's fanout limit of 8.
Then we judge each clock gate by the flops below it, each hung register by itself, and each
tile by its pin arrival plus the insertion delay in its Liberty view (about 1.4 to 1.6 ns at
the slow corner). Every branch that arrives more than 0.2 ns before the latest top register
gets a buffer in front of it, one round at a time, until none is left.

The skew is measured on the routed layout by the flat timing check, over every clk sink of the
top and the four tiles together: the flops and the ten SRAM clock pins. The clock gates pass
the clock on and are not counted. In run top-flow-29 it is 1.654 ns at the slow corner and
0.763 ns at the fast corner, against the limit of 0.7 ns, which is a listed miss. The earliest
sink is the clock pin of u_sram_ea (2.913 ns at slow) and the latest a state feeder register
(4.567 ns). Over the flops alone the skew is 0.650 ns at slow (0.374 ns from the 5th to the
95th percentile of all sinks) and 0.343 ns at fast. Before the ungated registers were hung
(top-flow-15) the skew over the flops was 0.81 ns.

hclk tree
~~~~~~~~~

hclk is used only at the west end of strip T, by the AHB-Lite slave and the fabric side of the
configuration and status crossings. Its tree is small and local to that corner.

Crossings
~~~~~~~~~

clk and hclk meet only in the configuration crossing and the status crossing. Each carries a
held word behind a request toggle and an acknowledge toggle, and the toggles pass through
thc_sync2. The held word is not sampled until the toggle has passed two flops of the capturing
clock, and the sending side changes it only while the crossing is idle. The held-word paths
are therefore constrained by their maximum delay, to keep the data ahead of its toggle, and
are not timed as synchronous paths.

Resets
------

rst_n is asserted asynchronously and released through a two-flop synchronizer
(thc_reset_sync) on clk. The synchronized reset goes to the top's clk flops and to every tile's
rst_n pin, so its recovery and removal are timed against clk like any other path. In shift
mode test_mode bypasses the synchronizer, so that the reset is controlled from the pin.

hresetn is asserted asynchronously and released synchronously to hclk by the system, as AHB
requires. The slave uses it directly, without a synchronizer, so that a transfer in the first
hclk cycle after hresetn rises is taken. Its recovery and removal are timed against hclk from
the pin.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Use
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - scan load and unload at 25 MHz

Each mode has its own constraints, for the top and for the tile.

Scan
----

Scan is full scan. A chain never mixes clock domains, and every chain has its own pins.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Top ports
     - Flops per chain
   * - Top, 5 chains
     - clk
     - scan_in[4:0], scan_out[4:0]
     - about 720
   * - Top, 1 chain
     - hclk
     - scan_in[5], scan_out[5]
     - the fabric side, a few hundred
   * - Tile t, 4 chains
     - clk
     - scan_in[4t+9:4t+6], scan_out[4t+9:4t+6]
     - a quarter of the tile's flops

The top holds about 3,900 flops (strip T and strip F), of which the five clk chains take about
3,600. In each tile the chains run on the tile's own scan_in[3:0] and scan_out[3:0] pins. The
SRAM macros are not in the chains, and their BIST inputs are tied inactive.

Clock gating
------------

Every register bank has an enable and sits behind a clock gate, so at least 90% of the flops
are gated. The gate is the kit's latch-based sg13g2_slgcp_1 behind thc_clock_gate, and its
test enable is scan_en, which opens every gate during shift.

A gate is placed next to the bank it drives. Its clock pin sees the edge earlier than the bank
by the delay of the subtree below it, so its enable has less than a full cycle. Enables that
come from the sweep sequencer at the west end are therefore registered near their gates
rather than sent along the die in one cycle.

The gating follows the data. A tile leaves its arithmetic stages unclocked for a node whose
window and energy are all zero. A skipped sweep leaves the feeders and the tiles unclocked.
The shot path stages are clocked only for a valid shot. With the beam blanked and the grid
cold or steady, only the step timer, the synchronizers and the clock trunk up to the gates
keep switching.
