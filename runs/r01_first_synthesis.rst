r01: first synthesis and sizing
===============================

The full RTL was synthesized at the slow corner (1.08 V, 125 C) against the
``func`` constraints, with ``MERGE_DEPTH`` at the planned 16.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - All cells
     - 36,405
   * - Logic cells (buffers and ties aside)
     - 34,507
   * - Flops
     - 12,623
   * - Clock gates
     - 557
   * - Cell area
     - 867,360 um2
   * - Setup WNS, ideal clocks
     - -0.297 ns (TNS -3.865 ns)

The count is 17% over the planned 31,000 cells, and the flops are 80% over
the first estimate of 7,000. The HO context, the merge queues and the reply
buffers alone hold about 6,000 flops. Scratch syntheses at three depths gave
32,161 cells at 8, 37,075 at 16 and 47,366 at 32, so ``MERGE_DEPTH`` was set
to 8 (see r03).

The worst paths were the trace arbiter into the configuration decoder
(about 34 logic levels) and the receive link's parsing straight off the
``rx_data`` port (about 30 levels). Both were taken into the RTL (r03).

The synthesized netlist was proved equivalent to the RTL. Not run: any
timing with wires.
