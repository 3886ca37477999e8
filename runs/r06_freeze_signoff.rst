r06: whole sign-off at RTL freeze
=================================

The RTL of commit e2e2dcd, which doubles each lane's trace-reply buffer to 32
entries, was rebuilt from synthesis to GDS with ``make final`` (flow of
commit e14297e) and then went through the whole sign-off command once, with
``--record``, in both modes and at the slow, typical and fast corners. It
took 76 minutes on 8 cores, most of it in the kit's DRC deck.

.. code-block:: text

   PASS  lock, design, size, structure, placement, crossings, antenna, grid,
         coverage, bench, equiv, parasitics, electrical, corners, slack,
         exceptions, constrained, clocks, sdc, power, routing, rtl, macros,
         gatesim, ir, lvs, drc, goals
   OPEN  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught
   SIGNOFF OPEN tpoh (not signed off): 28 passed; open: mutants

Against r05, the larger buffers add 2,436 cells, widen the core from
4,325.28 to 4,402.56 um and add a column of TopMetal1 straps. Timing and
the clocks barely move.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Synthesized cells (buffers and ties aside)
     - 31,514 (30,027)
     - 33,942 (32,344)
   * - Flops
     - 11,572
     - 12,744
   * - Core (um)
     - 4,325.28 x 1,084.86
     - 4,402.56 x 1,103.76
   * - Utilization, routed
     - 57.0%
     - 57.4%
   * - Setup slack, slow corner
     - +1.564 ns
     - +1.449 ns
   * - Hold slack, fast corner
     - +0.079 ns
     - +0.057 ns
   * - Clock skew, port skew (slow)
     - 0.258, 0.140 ns
     - 0.254, 0.141 ns
   * - Power on the workload run (typical)
     - 46.3 mW
     - 47.4 mW
   * - Static IR drop, VDD and VSS
     - 0.04%
     - 0.045%, 0.050%
   * - Lines and branches covered
     - 99.8%, 99.3%
     - 99.8%, 99.3%
   * - Mutants caught (all, control)
     - 25 of 30, 17 of 20
     - 24 of 30, passed
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

Every check that the naming fault of r05 had stopped now runs and passes:
structure, equivalence of the routed with the synthesized netlist (12,744
registers), the RTL comparison, parasitics, crossings, gate-level
simulation of all 12 runs on both netlists, power and the IR drop. The
VC-12 run at seed 5 passes on the RTL and both netlists.

Global routing left 13 gcell edges over the adjusted capacity, each with
free tracks, so no overflow. Antenna repair added 28 diodes and 202
bridges, and the router ended with no violation.

The mutant draw is the only open item. The change to the reply buffer moved
the draw, and six survivors remain: an address bit of the merge queue's
compare, the context RAM's port A enable (two), the J2 range check of the
configuration decoder, the output FIFO's room limit, the trace-request
capture, and one reply-buffer entry's enable. They call for sharper bench
checks, not design changes.

The project's own checks on the same layout passed: the floorplan check
(54.5% placed, 4 to 1), the scan shift through all 8 chains on the placed
and routed netlists, and the four-state run with no unknown control output
after reset. Timed at 9.615 ns, the routed layout has +1.046 ns of setup
slack and no failing endpoint.

Not checked: metal density (the command's DRC note says so, and fill is
left to the chip), and the inside of the SRAM macros, which DRC and LVS
take as black boxes.
