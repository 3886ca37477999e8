r24: release 2.0 with the reply buffer that writes with its own VT
===================================================================

The trace-reply buffer of release 2.0 offered only its head to port B, so a
VT that stopped with a J2 fetch open held every reply behind it for 512
words and kept its credit (design review DR50, bench part
``reply_stopped``). Run r23 showed that a mend with two address compares in
each of the 32 entries and a round-robin choice of free words does not fit
the frozen outline. This run lays out a third form, made smaller by what it
leaves out: replies are written only with the write-back of their own VT,
never in a free word, so the port A compare, the round robin and the free
word arbitration go away. Each entry keeps one address compare, two index
bits and a two-bit age. The review of the change (DR51 to DR53) came before
the layout and set the two index bits and the figures of the documents.

.. list-table:: Synthesis and placement, slow corner, 10 ns
   :header-rows: 1

   * - Figure
     - Release 2.0 RTL (r23's build folder)
     - r23 first form
     - This RTL
   * - Synthesis cells
     - 36,155
     - 42,487
     - 38,869
   * - Flops
     - 12,914
     - not read
     - 13,468
   * - Placed utilization with spares
     - 55.5%
     - 57.7%
     - 56.9%

Three forms were placed on the way. With one index bit and a ripple
priority chain the synthesis missed 10 ns by 1.701 ns, through the address
compare, two 32-entry priority chains in a row and the credit counter; the
chains became log-depth prefixes and the counter takes a write one edge
late, which left -0.149 ns before the flow's repair. The review then showed
that one index bit lets an old reply land two J2 bytes later (DR51), and the
second bit with the removal of the unmatched entry cost 128 flops, 0.2
points of utilization. The floorplan check passes at 56.9% against 57%::

   check_floorplan: utilization 56.9%, target 53% plus up to 4 points of repair
   check_floorplan: passed

The bench runs of design.json and ``reply_stopped`` passed at 10, 9.615 and
8.333 ns in the project's own build, and the pipeline model with its five
variants passed (``make -C model``). ``make fetch-probe`` measured the
longest J2-to-fetch times given in the specification under "Prefetch
rates" (6,866 words in ``vt_equal_ptr``).

Layout
------

The layout was made from an empty build folder on a fresh clone at commit
3adc297, brought to 0911a65 and 1b17312 with ``git pull``. The first pass
of ``make signoff`` stopped before the sign-off runs, because the base now
has 55,652 function instances and the 104 MHz revision's bad case, which
overspent a fixed budget of 1,520 by 80, fell under the new 3% (1,669)::

   eco: base function instances 55652, 3% is 1669, budget given 1520
   eco: a budget over 3% of the base was not reported

Both budgets are now 1,669, and each bad case overspends its budget by a
fixed margin (commit 0911a65).

.. list-table:: Layout of commit 1b17312
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesis
     - 38,869 cells, 37,244 logic, 13,468 flops
   * - Core, die
     - 4,402.56 x 1,103.76 um, 4,421.76 x 1,118.88 um
   * - Start, placed utilization
     - 54.8%, 56.9%
   * - Function instances, spares
     - 55,652, 1,691
   * - Flow's own timing, 100 MHz, slow
     - setup +0.754 ns, hold -0.011 ns, no router or antenna violation,
       wire 4.09 m
   * - 104 MHz round
     - nothing to repair
   * - Fast grade round 1
     - 196 cells added; after it setup -0.242 ns (24 endpoints), recovery
       -0.364 ns (46), port register skew 0.535 ns over 0.5 ns

The fast grade's round 1 delays the clocks of the J2 trace read registers,
which on this layout start at -0.581 ns. Three things remain after it. The
reset and test ports enter at the west edge and reach the FIFO and link
resets at the east end, 4.3 mm on, against a crossing bound of 1.2
periods (10.0 ns at 8.333 ns), and miss recovery by up to 0.364 ns. The
reply buffers' address compare into the port B data register misses setup
by 0.242 ns in 24 endpoints. The round's delays below the tile 3 leaves
spread the clk_core port registers by 0.535 ns. A second round that
repairs these paths was not written in this run, so the fast grade is not
signed off; ``tb/pending`` lists the three figures.

Sign-off runs
-------------

``make signoff SIGNOFF_FLAGS=--record`` then ran the project's own checks,
which all passed, and the sign-off command's whole runs of the base and the
104 MHz revision side by side, from 19:28. They used at most about 30 GB of
the machine's 47 GB. Both ended with SIGNOFF PASS, at 22:08 and 22:17::

   SIGNOFF PASS tpoh: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS tpoh_eco: 31 passed; not applicable: rebuilt, levels, record

The kit's DRC deck took 137 and 143 minutes, the planted faults (7 items)
about 20 minutes, and ``record`` wrote the revisions' rows of
``signoff.csv``. ``levels`` is not applicable, since no macro is a hardened
block of the project. The fast grade's whole run was stopped at its start,
to land.

.. list-table:: Sign-off command
   :header-rows: 1

   * - Check
     - Base, 100 MHz
     - 104 MHz revision
   * - lock, design, size, structure, rtl, crossings, equiv
     - PASS
     - PASS
   * - bench (16 items), coverage, mutants, gatesim (24 items)
     - PASS
     - PASS
   * - placement, macros, grid, routing, antenna, lvs, power, ir
     - PASS
     - PASS
   * - parasitics, corners, slack (42 items), clocks, electrical
     - PASS
     - PASS
   * - sdc, constrained, exceptions
     - PASS
     - PASS
   * - drc, goals, faults
     - PASS
     - PASS

Worst slacks read from the sign-off's timing tables (``func`` mode):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - 104 MHz revision
   * - Setup, slow
     - +0.972 ns (``scan_mode`` to an HO clock gate)
     - +0.701 ns (J2 trace read, tile 3)
   * - Recovery, slow
     - +0.649 ns (``scan_mode`` to ``u_trace.cfg_up``)
     - +0.418 ns
   * - Hold, slow and fast
     - +0.125 ns, +0.029 ns
     - +0.125 ns, +0.029 ns
   * - Removal, fast
     - +0.234 ns
     - +0.234 ns

Not run in this record: the fast grade's whole run, a second fast round,
``make release``, ``make views`` and ``make check-views-all``.
