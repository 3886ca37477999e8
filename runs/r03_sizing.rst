r03: merge depth 8 and the path fixes
=====================================

``MERGE_DEPTH`` was set to 8, the value nearest the planned size (r01). In
the same round the receive link gained a port register for the accepted
word, the trace engine hands its grant to the decoder from a register, and
out-of-range array reads were guarded.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r03
   * - All cells
     - 36,405
     - 31,514
   * - Logic cells
     - 34,507
     - 30,027
   * - Flops
     - 12,623
     - 11,572
   * - Setup WNS, ideal clocks
     - -0.297 ns
     - +0.125 ns

The worst remaining path runs inside a lane tile, from the merge queue's
valid bits to the reply buffer's read pointer. The 12 bench runs pass on
this RTL and the netlist is proved equivalent to it, with no RTL X allowed
to take any value.
