r05: first whole sign-off run
=============================

The routed layout of r04 (RTL of commit 78ee995, flow of commit c4e9266)
went through the whole sign-off command once, in both modes and at the
slow, typical and fast corners. It took 78 minutes on 8 cores, 77 of them in
the kit's DRC deck.

.. code-block:: text

   PASS  lock, design, size, placement, antenna, grid, electrical, corners,
         slack, exceptions, constrained, clocks, sdc, coverage, macros,
         routing, lvs, drc, goals
   FAIL  bench        16 of 17 items passed
   FAIL  mutants      1 of 2 items passed
   FAIL  parasitics   0 of 3 items passed
   ERROR gatesim, equiv, rtl, structure, crossings, power, ir
   ERROR record       runs/signoff.csv has no row for tpoh

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (worst mode and corner)
     - +1.564 ns
   * - Hold slack
     - +0.079 ns
   * - Clock skew, port skew
     - 0.258 ns, 0.140 ns
   * - Lines and branches covered
     - 99.8%, 99.3%
   * - Mutants caught
     - 25 of 30 (bar 26), 17 of 20 in control logic (bar 14)
   * - DRC and router violations
     - 0, 0 (density not checked by the command)
   * - Utilization
     - 57.0%

Every error but ``record`` had one cause: the clock spine's buffers had the
names of the nets they drive (``clk_core_east_1``), and the netlist reader
refuses a cell and a net of one name. The same names left 22 spine nets
without parasitics. The spine buffers are now named apart from their nets.

On a rebuilt layout (``build/flow2``, flow with that fix and the RTL with
``pay_out_sof`` qualified by valid) the checks that had stopped were run on
their own: structure, equivalence with the synthesized netlist, the RTL
comparison, parasitics, power and the IR drop passed, and crossings passed
once the crossing list was written. Power is 46.3 mW on the workload run
(clock 11.7 mW, memories 9.2 mW), and the static drop is 0.48 mV (0.04%)
on each rail with feed points where an assumed 100 um chip TopMetal2
pitch crosses the block's TopMetal1 straps.

The bench failure is the listed miss of the VC-12 run at seed 5, and it
also fails gate-level simulation on both netlists. The mutant draw is one
catch short. ``record`` needs a run with ``--record``.

Timed at 9.615 ns (``make report-period``), the rebuilt layout has a worst
setup slack of +1.068 ns and no failing endpoint, so the 104 MHz revision
starts with margin.
