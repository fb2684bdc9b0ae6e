First synthesis and the tile count
==================================

Run ``tile-synth-1`` and ``top-synth-1`` (``make tile-synth``, ``make top-synth``), RTL of the
trial netlist. The architecture allows four to six tiles, to be chosen as the count that comes
nearest the planned 83,000 placed cells with their macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Without ABC buffers
     - Placed instances
   * - thc_tile
     - 16,045
     - 15,315
     - 16,675
   * - thc_top (own logic, tiles as macros)
     - 20,594
     - 19,352
     - 26,032

From ``build/thc_tile/reports/synth_stat.txt``::

    16045 2.29E+05 cells
     2057 1.01E+05   sg13g2_dfrbpq_1

With four tiles the placed design holds 4 x 16,675 + 26,032 = 92,732 instances, 12% over the
planned 83,000. Five tiles would give about 109,400 and six about 126,100, both further away, so
the count stays at four. The overshoot is in the top, whose placed count includes about 4,000
repair buffers and the tie cells of flops without a reset. The planned size is therefore read as
about 93,000 placed instances, and no logic is added or removed to meet the old figure.
