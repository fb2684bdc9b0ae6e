First sign-off runs of both levels
==================================

Runs ``top-flow-16`` and ``top-flow-17`` (``make top-final``, NUM_CORES 8) and ``tile-flow-5``
(``make tile-abstract``, NUM_CORES 4), each followed by ``signoff run`` with an output folder of
its own. ``top-flow-16`` is the first top layout to go through a full sign-off run.

top-flow-16
-----------

The ten ungated clk registers (synchronizers and reset release) were taken off the tree builder
and hung on the register tree after it, like the SRAM clocks. On ``top-flow-15`` their own branch
had been 41 buffers deep and 0.77 ns later than the gated registers, which gave the hold miss of
-0.21 ns. The flat timing check on the routed layout now reads::

    corner mode   setup_wns  setup_tns  hold_wns   hold_tns    skew  p5_p95  flops
    slow   func      -0.085     -0.085    -0.006     -0.006   0.430   0.264  12271
    fast   func       2.654      0.000    -0.022     -0.292   0.204   0.121  12271

The full sign-off run (``build/so/top16``) ended in SIGNOFF FAIL with 20 checks passed,
DRC among them (3,590 s, with the tiles and SRAMs as black boxes). Its misses and what followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Fix
   * - structure, crossings, equiv
     - the configuration did not list the AHB-Lite pins that carry nothing, the two clock
       crossings or the scan chains inserted in layout
     - entries with their reasons in ``signoff/thc_top.toml``; the three checks then passed on
       the same layout
   * - slack
     - setup -0.099 ns at slow, two interpolator endpoints (``slot1_4`` to ``factor_y``,
       ``high_x_8`` to ``delta_x_9``); the flow's own report had +0.16 ns on the first
     - setup repaired to a 0.2 ns margin, for the max RC corner that sign-off extracts
   * - clocks
     - a clock slew of 1 ns at ``u_deposit.parity``, whose gate stood 1.2 mm away
     - clock gates moved next to their registers before the tree
   * - electrical
     - SRAM ``A_WEN`` slew 0.92 ns against 0.60 ns on ``u_sram_s0``, two drivers over their
       capacitance limit (654 fF, 312 fF)
     - design repair after the tree with repeaters on long nets (see top-flow-17)
   * - gatesim
     - the bench's idle run fails on both netlists in its last step, a shift-mode test that
       expects RTL behaviour where the netlist has scan chains
     - a bench fix
   * - rtl, levels
     - the RTL had changed under the layout (delay line and feeder gating)
     - rebuilt from that RTL
   * - mutants
     - 25 of 30 caught, bar 85%
     - better tests in the bench

Hold met at every corner and mode (+0.009 ns at fast), IR drop, LVS, antenna, routing and the
power grid passed.

tile-flow-5
-----------

The tile with the delay line gated by pairs of positions. Sign-off (``build/so/tile5``)::

    fail setup/func/slow_1p08V_125C: -0.28184 ns (at least 0),
      u_control.south_edge$_DFF_PN0_/Q to u_window.u_gate_window.u_cell/GATE; 1 of 4215 endpoints miss

The enable of the window gate was an OR over the whole stencil window, 176 data bits behind the
edge muxes, and the gate's clock arrives about 0.9 ns before the registers'. The flow read the
same path at +0.10 ns. The enable now comes from the delay line's zero flags and two flags on the
halo input registers, and the tile's setup repair keeps a 0.15 ns margin.

top-flow-17
-----------

With the clock gates moved and the setup margin, the clock slew and hold passed
(``build/so/top17``, slack, clocks and electrical only), but setup got worse::

    fail setup/func/slow_1p08V_125C: -0.60505 ns (at least 0), u_sweep_seq.grid_bank$_DFFE_PN0P_/Q
      to u_disp_feeder.memory_address[27]$_DFFE_PN0P_/D; 27 of 10165 endpoints miss, by 7.353 ns in all
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place14246/X 647.5 fF (at most 600)

The bank select leaves the sequencer at the west end of strip T with a slew of 1.2 ns and reaches
the displacement feeder through a ``buf_1`` at 1.5 ns. Design repair after the tree now puts a
repeater at least every 600 um. This layout was not taken further, since the tile it used had
already been replaced.

top-flow-18 and top-flow-19
---------------------------

``top-flow-18`` put a repeater at least every 600 um after the tree. Design repair added 1,193
buffers on 820 nets, and global routing no longer converged: it ran its 30 extra iterations
again and again, dropping one clock net's spacing rule at a time::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_46_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_interp.stage8_clk

The run was stopped there. ``top-flow-19`` took the limit to 1,200 um (349 buffers on 319 nets)
and routed with no overflow and no router violation, but the bank select still arrived late::

    flow report    setup -0.16 ns, hold +0.004 ns
    flat timing    setup -0.325 ns (grid_bank to u_disp_feeder.memory_address), hold -0.037 ns,
                   skew 0.462 ns at slow (0.310 ns from the 5th to the 95th percentile)

The select leaves a scan flop with a 1.2 ns slew and passes a ``buf_1`` driving 0.24 pF on
its way across strip T. It changes only at a step start, about twenty cycles before the
sweep's first displacement write, so the displacement feeder now keeps its own copy, taken
while the sweep is active (``top-flow-20``).

tile-flow-6 and top-flow-20
---------------------------

``tile-flow-6`` is the tile with the window gate enabled from the zero flags. Its sign-off run
with the final bench (``build/so/tile6b``) ends in::

    SIGNOFF PASS thc_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-flow-5
     - tile-flow-6
   * - Setup slack, slow
     - -0.282 ns
     - +0.183 ns
   * - Hold slack, fast
     - +0.018 ns
     - +0.039 ns
   * - Utilization
     - 59.1%
     - 58.7%
   * - Static IR drop
     - 
     - 0.14% (limit 1%)
   * - Mutants caught
     - 
     - 30 of 30
   * - Line and branch coverage
     - 
     - 100% and 100%

``top-flow-20`` is the top with the displacement feeder's own copy of the buffer select, placed
with the views of ``tile-flow-6``. Its sign-off run (``build/so/top20``, with ``--record``) misses
little::

    fail setup/func/slow_1p08V_125C: -0.013475 ns (at least 0), g_state[2].u_state_feeder.capture[34]$_DFF_P_/Q
      to g_state[2].u_state_feeder.u_gate_feed_data.u_cell/GATE; 1 of 10167 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.01786 ns (at least 0), u_interp.ring[280]$_DFF_P_/Q
      to g_state[3].u_state_feeder.capture[16]$_DFF_P_/SCD; 1 of 10041 endpoints miss
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_sram_s0.u_macro/A_ADDR[6] 0.8528 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst g_state[1].u_state_feeder.capture[41]$_DFF_P_/Q
      364.1 fF (at most 300)

The setup miss and the overloaded flops are the state feeders' capture registers, whose outputs
now also feed the zero test of the feed register. The hold miss is a scan shift path. Gate-level
simulation passes on both netlists with the final bench (24 of 24), as do mutants (28 of 30),
coverage, equivalence, crossings, IR drop, LVS and antenna. Flat timing over both levels gives
setup -0.028 ns, hold -0.051 ns and a skew of 0.527 ns at slow. No later top run fits in this
pass, so these misses stand in ``signoff/pending``.

Power on top-flow-20 and tile-flow-6
------------------------------------

``make check-power`` on the routed netlists with their parasitics, typical corner, activity from
gate-level simulation of the bench's runs::

    run        standard cells     sequential  combinational          clock         macros
    workload       177.962 mW      65.325 mW      28.703 mW      83.938 mW      38.137 mW
    idle            18.534 mW       1.230 mW       0.322 mW      16.985 mW       2.559 mW
    partial        104.785 mW      35.662 mW      13.952 mW      55.179 mW      27.988 mW
    idle / workload: 10.4% (limit 15%)
    partial / workload: 58.9% (limit 55%)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-flow-15, tile-flow-4
     - top-flow-20, tile-flow-6
   * - Partial load, share of full load
     - 61.1%
     - 58.9%
   * - Tile 3 delay line at partial load, share of its full-load power
     - 76%
     - 13%
   * - Tile 0 delay line at partial load
     - 91%
     - 72%
   * - Top clock tree, at every load
     - 9.9 mW
     - 10.7 mW

The pairs of positions took the delay line down where the grid is cold (tile 3), but 77% to 84%
of the nodes of bands 0 to 2 hold small residues by the end of the run, so their tiles still
run at about 70% of full load. The partial-load target stays open.

An ECO that repaired hold on the routed database and routed only the changed nets again was tried
on ``top-flow-16``. The router stopped reading the existing wires with ``DRT-1010 Unsupported
non-orthogonal wire`` on twelve nets at the tile pins, so no ECO stage is in the flow.
