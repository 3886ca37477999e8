r15: spare cells in the base, clock taps trimmed, make signoff of both revisions
================================================================================

Release 1.1 (r13, r14) signed off both revisions, but the base carried no
spare cells, so a functional fix after tapeout would have needed new base
layers. r13 also left the rise of the ``clk_core`` skew untraced: 0.254 to
0.381 ns over all registers and 0.141 to 0.217 ns at the port registers,
largest at the ``pay_in`` registers.

Cause and fix
-------------

Spares. ``flow/spares.tcl`` adds 82 groups of 15 spare cells (inverters,
a buffer, NAND, NOR, AND-OR, OR-AND, XOR, XNOR, a multiplexer, two flops
with reset and an antenna diode) with 4 tie cells each, after the logic is
repaired and legalized. The groups stand on a diamond lattice of 420 um
step with one group a site and one more for each further 17,000 um2 of
logic, and 10 more where logic was still out of reach. The specification,
"Spare cells", derives the mix, the 240 um reach and the spread. A review
of the plan found seven faults (DR17 to DR23 of the design review), and
all seven were fixed before this run. The worst was DR17: an ECO round
that repairs would have left every spare and every fixed buffer PLACED.

Skew. The clock stage's own figures on the r13 database showed equal tap
arrival (1.23 to 1.28 ns at the four tile taps), but 0.90 to 1.08 ns from
tap to registers. The tree builder balances each tap's leaves alone, and
below the tile 1 tap it began with a single ``sg13g2_buf_8`` 9 um from the
tap. Its registers sat 3 to 8 levels down (6.4 on average, against 4.4 to
5.1 under the other taps), and 65 of the 165 ``pay_in`` registers hang
there at level 8. The extra level moves between taps with small changes of
placement: in r11 it fell on tile 3. Building each tap's leaves in a call
of its own left the skew of the r11 placement as it was (0.222 against
0.218 ns), and half-tile taps left that of the r13 placement at 0.296 ns. The clock stage now measures each tap's mean
register latency after the leaves are built and adds a buffer at every tap
that is more than 50 ps early, in up to three rounds.

The change was judged at the tree stage on the r13 placement first (skew
0.296 to 0.218 ns, ``pay_in`` offset 0.134 to 0.075 ns, setup and hold
unchanged within 14 ps), then on the layout with spares.

Run
---

A fresh clone of commit cfbf7f3 (RTL of e2e2dcd), with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` once,
with the layout on 8 threads. The main build folder, built from the same
files, gave ``final.def`` of both revisions equal byte for byte, and the
pictures and reports of the layout come from it.

.. code-block:: text

   spares: 1100183 um2 of logic in 16930 buckets of 10 um
   spares: 72 groups from 48 lattice sites at a 420 um step, 10 added for reach, farthest bucket 204.6 um
   spares: 82 groups, 1558 cells, 20234 um2, 1.84% of the logic area
   clock tree: trim round 1, tap means tile0 2.154 tile1 2.196 tile2 2.250 tile3 2.200 east 2.186 ns
   clock tree: trim round 2, tap means tile0 2.249 tile1 2.290 tile2 2.250 tile3 2.295 east 2.281 ns
   clock tree: 4 trim buffers
   clock tree: 164 spare flops kept from repair
   final: setup_wns 1.351 setup_tns 0.000 hold_wns 0.041
   cells 47752, spares 1558, fill 136019, router violations 0, antenna violations 0
   check_floorplan: 0 spare inputs not tied
   check_floorplan: spares 20234 um2, 1.83% of 1103391 um2 of logic
   check_floorplan: passed
   PASS  drc          3 of 3 items passed, 3906 s
   SIGNOFF PASS tpoh: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The trim's target is the latest tap of the first round, so the second
round's means may lie above it, as those of tiles 1 and 3 do.

The revision's run followed on the same checkout:

.. code-block:: text

   round1: 1558 spare cells kept out of the repair
   sign-off slow: setup 0.983 ns (0 failing), hold 0.223 ns (0 failing); session off by -0.013 and +0.000 ns
   sign-off fast: setup 3.827 ns (0 failing), hold 0.071 ns (0 failing); session off by -0.042 and -0.001 ns
   round1: of 47752 instances (fill cells and 1558 spares aside): 0 resized, 0 added, 0 moved, 0 removed
   eco: base 1558 spare cells; revision 1558, 0 changed
   eco: base function instances 47752, 3% is 1432, budget given 1432
   eco: PASS outline, rows, pins, pin order, spare cells and instance budget
   PASS  frozen       4 of 4 items passed, 122 s
   PASS  drc          3 of 3 items passed, 3992 s
   SIGNOFF PASS tpoh_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The round again found nothing failing at 9.615 ns and touched none of the
1,432 instances that the budget allows. Its session read slow setup 13 ps
and fast setup 42 ps below the sign-off's, and hold within 1 ps. The
revision's equivalence proof ended in a proof, with the 82 spare antenna
diodes let off as cells that only load a net. The ``record`` check wrote
both revisions' figures to ``runs/signoff.csv``. The whole run took about
145 minutes, most of them in the kit's DRC deck (65 and 67 minutes).

Spares
------

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Farthest logic cell, placed
     - Routed
   * - ``sg13g2_inv_1``
     - 164
     - 212.9 um
     - 212.9 um
   * - ``sg13g2_buf_2``
     - 82
     - 217.6 um
     - 219.0 um
   * - ``sg13g2_nand2_1``
     - 164
     - 208.1 um
     - 209.5 um
   * - ``sg13g2_nor2_1``
     - 164
     - 204.0 um
     - 205.4 um
   * - ``sg13g2_a21oi_1``
     - 82
     - 203.8 um
     - 203.3 um
   * - ``sg13g2_o21ai_1``
     - 82
     - 204.1 um
     - 204.1 um
   * - ``sg13g2_xor2_1``
     - 82
     - 215.3 um
     - 215.3 um
   * - ``sg13g2_xnor2_1``
     - 82
     - 213.4 um
     - 213.4 um
   * - ``sg13g2_mux2_1``
     - 82
     - 213.4 um
     - 214.8 um
   * - ``sg13g2_dfrbpq_1``
     - 164 (10 on ``clk_rx``)
     - 207.6 um
     - 205.9 um
   * - ``sg13g2_antennanp``
     - 82
     - 214.8 um
     - 213.1 um
   * - ``sg13g2_tielo``
     - 328
     - n/a
     - n/a

The reach is measured from every logic cell but the 221 port buffers, and
on the routed layout also without the 3,234 clock tree buffers. The limit
is 240 um. The groups follow the logic: 6.4 to 7.1 groups for each
100,000 um2 of logic in the tiles and 6.2 in the east-end region, and 15
groups in the channels between the macros, where the reach sets the count.

.. image:: img/placed.png
   :width: 600

The placed base, with the spares in cyan and the east-end units in red.

ECO round on a scratch copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~

To exercise DR17's fix, round 1 ran on a copy of the routed base with
0.25 ns of hold uncertainty on ``clk_core``, which made 11,777 endpoints
fail hold at the fast corner. It changed 9,975 cells and rerouted 19,500
nets, and the ECO check then found every spare unchanged and the same
2,040 fixed cells as in the base:

.. code-block:: text

   round1: of 47752 instances (fill cells and 1558 spares aside): resized 113 added 9862 moved 50 removed 0
   eco: base 1558 spare cells; revision 1558, 0 changed
   eco: FAIL budget: the rounds touched 10025 instances, over 1432

The budget failure is the point of the copy's extra hold uncertainty and
belongs to no revision.

Base against r13
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r15
   * - Instances, function (fill aside)
     - 49,542
     - 47,752
   * - Spare cells
     - none
     - 1,558 (1,230 spares, 328 ties), 20,234 um2
   * - Utilization placed, whole core, without and with spares
     - 54.5%
     - 54.5%, 54.9%
   * - Routed, whole core
     - 57.5%
     - 57.3%, 57.7%
   * - Band (cells over the band), placed and routed, with spares
     - 49.5%, 56.1%
     - 50.3%, 56.5%
   * - East-end region, placed and routed, with spares
     - 56.5%, 63.6%
     - 57.3%, 64.0%
   * - Setup slack, slow corner, worst path
     - +1.229 ns (``rst_core_n`` to ``u_cfg``)
     - +1.368 ns (J2 trace read)
   * - Hold slack, slow and fast corners
     - +0.272 ns, +0.083 ns
     - +0.223 ns, +0.071 ns
   * - ``shift`` mode, setup (slow) and hold (fast)
     - +1.696 ns, +0.083 ns
     - +2.218 ns, +0.071 ns
   * - ``clk_core`` skew, sign-off, slow
     - 0.381 ns
     - 0.281 ns
   * - ``clk_core`` skew, clock report, slow and fast
     - 0.374 ns, 0.141 ns
     - 0.249 ns, 0.102 ns
   * - Port-register offset, sign-off, slow
     - 0.217 ns
     - 0.168 ns
   * - Port-register offset, clock report, ``pay_in`` and ``pay_out``, slow
     - 0.218 ns, 0.151 ns
     - 0.078 ns, 0.097 ns
   * - ``clk_core`` insertion delay, sign-off mean, slow
     - 2.235 ns
     - 2.306 ns
   * - ``clk_rx`` insertion delay and skew, clock report, slow
     - 1.939 ns, 0.045 ns
     - 1.933 ns, 0.043 ns
   * - Wire length
     - 3,667 mm
     - 3,656 mm
   * - Power on the workload run (clock power)
     - 47.16 mW (11.99 mW)
     - 48.55 mW (12.55 mW)
   * - Power of the spare cells
     - n/a
     - 0.87 mW
   * - Static IR drop, VDD and VSS
     - 0.045%, 0.042%
     - 0.048%, 0.045%
   * - Routing overflow
     - 0 (15 gcell edges over the adjusted capacity, with free tracks)
     - 0 (12 such edges)
   * - DRC (deck and router), LVS
     - 0, clean
     - 0, clean

The function's instances fell by 1,790 because the tree stage's repair
added fewer buffers on this placement, not because of any change to the
logic. The worst setup path is the J2 read again. The reset tree from
``rst_core_n`` to the decoder now has more than that. The trim adds about
0.07 ns to the mean ``clk_core`` insertion delay, which the port budgets
take out. The sign-off's skew (0.281 ns) is measured over every clock
pin, including the clock gates, and the clock report's (0.249 ns) over the
registers alone.

Hold at the fast corner fell by 12 ps, to +0.071 ns on a ``pay_in_tag``
input. The power rose by 1.39 mW. The spare flops' clock pins take
0.87 mW of it, and the rest comes with this layout's clock tree, trim
buffers and repair.

The revision against r13: setup +0.983 ns against +0.997 ns (J2 trace
read in both), power 50.28 mW against 48.84 mW, static IR drop 0.050% and
0.047% against 0.047% and 0.044%.

Worst paths by group
--------------------

Worst slack of each group of the worst-path tables
(``r15_paths_tpoh.rst`` and ``r15_paths_tpoh_eco.rst``), in ns, setup at the
slow corner and hold at the fast corner. Hold is the same in both
revisions, since they share the layout and the hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, base, r13
     - r15
     - Setup, revision, r13
     - r15
     - Hold, r13
     - r15
   * - J2 trace read
     - 1.382
     - 1.368
     - 0.997
     - 0.983
     - 2.464
     - 2.481
   * - J1 trace read
     - 2.469
     - 2.472
     - 2.084
     - 2.087
     - 2.179
     - 2.207
   * - VT context read
     - 1.863
     - 1.780
     - 1.478
     - 1.395
     - 2.184
     - 2.172
   * - STS-48c fold
     - 7.009
     - 7.143
     - 6.624
     - 6.758
     - 0.148
     - 0.138
   * - Merge-queue compare
     - 5.362
     - 4.756
     - 4.977
     - 4.371
     - 0.391
     - 0.388
   * - Payload input
     - 2.146
     - 2.214
     - 1.915
     - 1.983
     - 0.112
     - 0.071
   * - Payload output
     - 1.963
     - 2.220
     - 1.752
     - 2.008
     - 0.237
     - 0.238
   * - Receive link input
     - 2.314
     - 2.242
     - 2.314
     - 2.242
     - 0.117
     - 0.115
   * - Return link output
     - 5.222
     - 5.255
     - 5.222
     - 5.255
     - 0.140
     - 0.147
   * - Crossing bound
     - 6.080
     - 6.157
     - 5.772
     - 5.849
     - no hold check
     - no hold check
   * - Port crossing bound
     - 1.696
     - 2.218
     - 1.388
     - 1.910
     - no hold check
     - no hold check
   * - Into an SRAM input
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.145
     - 0.136
   * - All paths
     - 1.229
     - 1.368
     - 0.997
     - 0.983
     - 0.083
     - 0.071

The merge-queue compare lost 0.61 ns in both revisions, because the worst
path of this placement runs 451 um against 108 um in r13. The port crossing
bound gained 0.52 ns, and the reset tree from ``rst_core_n`` no longer
leads. Every group keeps at least 0.98 ns of setup slack at 104 MHz.

Not run or not checked
----------------------

The spare reach is measured between cell centres, not along a routed
path. No functional fix was made with the spares, so their use in a
metal-only fix, its routing and its antenna figures are untried. The trim
is judged at the slow corner only; at the fast corner the port-register
offset is 0.078 ns in the sign-off.
