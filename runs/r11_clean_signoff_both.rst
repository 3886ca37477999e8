r11: make signoff of both revisions from a clean checkout
=========================================================

A fresh clone of commit 137837c (RTL of e2e2dcd), with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` once,
with the layout on 8 threads. It synthesized the RTL, built the base to
GDS, extracted it with the sign-off command, ran ECO round 1 and the
revision's GDS, ran the project's own checks on both, and then the whole
sign-off of the base and of the revision, one after the other. It took 129
minutes, most of them in the kit's DRC deck (58 and 68 minutes).

.. code-block:: text

   round1: of 49219 instances (fill cells aside): 0 resized, 0 added, 0 moved, 0 removed
   check_floorplan: passed
   scan-shift: PASS on build/flow/final.v build/flow/placed.v
   xcheck: PASS, no unknown control output after reset
   scan-shift: PASS on build/eco/final.v build/flow/placed.v
   eco: 0 instances touched in 1 rounds, budget 1476
   eco: PASS outline, rows, pins, pin order and instance budget
   eco: bad revision rejected as expected
   layers: PASS no TopMetal2 shape in build/flow/final.gds (34 layers read)
   layers: PASS no TopMetal2 shape in build/eco/final.gds (34 layers read)
   layers: bad layout rejected as expected
   PASS  mutants      2 of 2 items passed, 606 s
   PASS  drc          3 of 3 items passed, 3463 s
   SIGNOFF PASS tpoh: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed, 119 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS tpoh_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The equivalence check of the revision's routed netlist with the RTL
(``make equiv-eco``, with ``scan_en`` held at 0 and ``scan_out`` left out)
ended in a proof. Its verdict line is kept in the tools' notes.

In the revision's run, ``equiv`` proved its routed netlist equal to the
synthesized netlist of the freeze, ``rtl`` matched it to the RTL, and
``frozen`` found no change of ports, logic, netlist or clock tree against
the routed base's netlist (0 cells added, removed or resized).

Both revisions are signed off. Against r08 the base changed only in its
bench, which now catches 26 of the 30 drawn mutants and 18 of the 20 in
control logic (r09 and the bench guide), and in the outline goal of the
specification's limits, which it meets. Every layout figure equals r08's.
The ``record`` check wrote both revisions' figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 100 MHz
     - Revision, 104 MHz
   * - Setup slack, slow corner (``clk_core``, ``clk_rx``)
     - +1.449 ns, +2.444 ns
     - +1.064 ns, +2.444 ns
   * - Hold slack, slow and fast corners
     - +0.270 ns, +0.057 ns
     - +0.270 ns, +0.057 ns
   * - ``shift`` mode at 25 MHz, setup (slow) and hold (fast)
     - +1.796 ns, +0.057 ns
     - +1.796 ns, +0.057 ns
   * - Worst crossing bound, slow corner
     - +2.443 ns (``scan_en`` into ``clk_rx``)
     - +2.135 ns
   * - Clock skew, port skew (slow)
     - 0.254 ns, 0.141 ns
     - 0.254 ns, 0.141 ns
   * - Power on the workload run
     - 47.41 mW
     - 49.10 mW
   * - Static IR drop, VDD and VSS
     - 0.045%, 0.050%
     - 0.047%, 0.052%
   * - Lines and branches covered
     - 99.77%, 99.31%
     - the same
   * - Mutants caught (all, control)
     - 26 of 30, 18 of 20
     - the same
   * - Cells, instances touched by ECO
     - 33,942 synthesized, 49,211 placed
     - the same, 0 of 1,476

Worst paths
-----------

The tables below come from ``make worst-paths`` on the base's sign-off
folder. The script rebuilds each corner's timing session from the
sign-off's own inputs and stops unless its worst slack equals the
sign-off's within 1 ps. The last-but-two column is the macro's clock to
DOUT for the memory reads and the cell delay's share of the data path for
the others. Distance is Manhattan, in um, from the start to the end
instance. The revision's tables, from its own folder, are in
``r11_paths_tpoh_eco.rst``.

.. include:: r11_paths_tpoh.rst

The crossing row covers register to register paths between the clocks.
The bounds that start at ports are tighter: ``scan_en`` into ``clk_rx``
at +2.443 ns, and ``rst_core_n`` into the ``clk_rx`` reset pins at
+2.200 ns of recovery slack.

Why the base ends at +1.449 ns
------------------------------

The plan expected about 0.4 ns of setup slack, because that is the margin
to which the flow repairs setup. That margin is a floor, not a forecast:
repair only works on endpoints below it, and the routed base has none. Its
worst path is the 1024x64 trace read, where the macro's clock to DOUT
takes 7.73 ns of the 7.85 ns data path and the capture register sits 190
um from the pin, with 2 ps of wire. The specification's budget for that
read leaves 1.70 ns at 100 MHz for wire and skew, and 1.449 ns remain. No
repair shortens a macro's own delay. The next paths, the payload outputs
and the VT context read, have +1.905 and +1.914 ns, also far above the
margin.
The 104 MHz revision loses exactly the 0.385 ns of shorter period on that
path, to +1.064 ns, and on every other full-cycle path, so nothing fails
and the first ECO round had nothing to repair. The same margin would take
``clk_core`` to about 1/(10.0 - 1.449) = 117 MHz before this read fails,
if no port budget or other path failed first.

Layout observations
-------------------

Two placements differ from the specification's picture, and both meet
timing. The capture register of the VT context read sits 589 um from the
macro's DOUT pin, where the specification expects one short wire. The
receive link's input buffers and capture registers sit about 1.1 mm west
of their pins on the east edge. The second one makes the Liberty views
lump that wire into the pins' capacitance, as r12 shows.

Not part of this run: layer density (the block carries no fill, pending
row ``density``), the hand-off views and their check (r12), and the release
runs (r12).
