Flow against sign-off timing
============================

Sign-off read the routed top of top-flow-20 worse than the flow did: setup -0.013 ns against the
flow's +0.055 ns, hold -0.018 ns at fast in both modes, and the project's flat check found
setup -0.028 ns and hold -0.051 ns. We measured where the analyses part, on that one database,
before changing any margin.

Parasitics
----------

Sign-off extracts with the same OpenRCX rules as the flow and writes the same parasitics, with
one difference: the slow corner's file declares ``*C_UNIT 1.12 PF`` and the fast corner's
``*C_UNIT 0.88 PF``. Its wire capacitance is therefore 516.2 pF at slow, 460.9 pF at typical and
405.6 pF at fast. The flow's final report reads the nominal file at both corners.

``make correlation`` (``flow/correlation.tcl``, ``flow/correlation.py``) times the routed top
with the nominal parasitics and with sign-off's scale, in one session per corner and mode, and
compares the worst 2,000 endpoints of each check one by one. Run on top-flow-20, with
``build/correlation/summary.txt``:

.. code-block:: none

   mode  corner check    nominal   scaled endpoints   worst      p5  median
   func  slow   setup      0.224   -0.013      4168  -0.494  -0.250  -0.078
   func  slow   hold       0.047    0.066      4015  -0.016   0.000   0.014
   func  fast   setup      2.801    2.874      4155  -0.007  -0.001   0.031
   func  fast   hold      -0.035   -0.035      4010  -0.098  -0.058  -0.005
   shift slow   setup     26.120   25.874      4174  -0.494  -0.259  -0.142
   shift slow   hold       0.047    0.066      2850  -0.016  -0.001   0.007
   shift fast   setup     28.137   28.212      4163  -0.007  -0.001   0.055
   shift fast   hold      -0.035   -0.035      2846  -0.029  -0.019  -0.002

With the scale, the worst setup slack is sign-off's own (-0.013 ns). One endpoint in twenty
loses 0.25 ns or more of setup at slow, the worst 0.49 ns, all on long nets with high slew.
Hold at fast loses up to 0.10 ns in func and 0.03 ns in shift. The scaled fast hold (-0.035 ns)
is 0.017 ns worse than sign-off's, which reads the SRAMs from its own copy of their views.

Flat setup on the deposit path
------------------------------

The flat check's setup miss, u_shot_input.write_index to u_deposit.area[22], had no cause in the
parasitics: sign-off passes that endpoint by 0.005 ns with the same files. The flat check read
the standard cells from the kit's Liberty (revision 0.1.4), while the flow and sign-off read the
platform's (revision 0.1.3). The path runs through a sg13g2_buf_1 driving 0.23 pF at 1.47 ns of
slew, where the two revisions differ by 0.25 ns. With the platform's Liberty the flat check gives
setup +0.224 ns and hold -0.016 ns on the same databases, with nominal parasitics.

Changes
-------

- The flat check reads the platform's Liberty, and per-corner copies of the final parasitics
  of both levels with sign-off's scale. The tile's timing views are written from the same copies,
  so the tile-to-top paths are timed at the tiles' clock arrival of each corner.
- top-flow-21 gave the flow's estimates sign-off's scale at each corner (set_layer_rc by corner),
  with a setup margin of 0.1 ns and a hold margin of 0.08 ns. The tree's repair left 0.42 ns of
  setup open, global routing found 151 endpoints short by up to 0.77 ns, and its repair inserted
  333 buffers and 141 hold buffers. The incremental route after that repair stopped with
  GRT-0232 (congestion too high); the first route had needed more Metal3 and Metal5 at the feed
  pins of u_tile1 already. The run was stopped there and the scaled estimates taken out.
- top-flow-22 keeps the nominal estimates with margins taken from the table: setup 0.2 ns,
  between the median (0.08 ns) and the one-in-twenty endpoint (0.25 ns) at slow, and hold
  0.08 ns, above the one-in-twenty endpoint at fast (0.06 ns). The repair after global routing
  works to 25% slew and capacitance margins, since the antenna diodes at the tile pins go in
  just before it.

Not done: the tile keeps its margins (setup 0.15 ns, hold 0.03 ns), with which tile-flow-7 passes
sign-off's timing and electrical checks.
