r04: first routed layout
========================

The RTL of r03 went through the whole flow to GDS in about 2.7 minutes on 8
threads: placement, the clock tree with its spine, repair after the tree,
global and detailed routing, antenna repair, fill and the GDS merge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - Placed (estimated wires)
     - 0.000 (``clk_core`` +0.507)
     - 0
     - not timed
   * - After the tree, before repair
     - -0.359
     - -1.230
     - -0.792
   * - After the tree and repair
     - +1.461
     - 0
     - +0.050
   * - Global route
     - +1.458
     - 0
     - -0.337
   * - After global-route repair
     - +1.436
     - 0
     - +0.012
   * - Final, extracted by the flow
     - +1.489
     - 0
     - +0.053

The sign-off command, on groups placement, macros, grid, routing, antenna,
slack, clocks and electrical, passed all eight:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   figures: core_area_um2=4.6923e+06 cell_area_um2=1.1283e+06 setup_slack_ns=1.564 hold_slack_ns=0.07854

Global routing had no overflow. The router's first pass left 16,009
violations and the last none; 42 diodes and 165 bridges cleared the
antennas. The tree reaches 11,084 ``clk_core`` registers with 2.04 ns mean
insertion and 0.28 ns skew at the slow corner, and the four tiles' means lie
within 0.13 ns. The port registers sit within 0.143 ns of the mean, against
the 0.5 ns that sign-off allows with macros.

Without a skew bound the tree builder clocked the memories 0.7 to 0.8 ns
early, and hold repair then needed far fewer delay cells, but against the
plan's balance. The bound was kept: hold repair added 1,390 cells, 1,172 of
them delay cells. Letting the repair use delay cells cut its buffers from
6,393.

Not run in this record: DRC, LVS, power, IR drop (see r05).
