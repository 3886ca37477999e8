r18: 120 MHz fast grade by timing ECO, make signoff of five revisions
=====================================================================

The fast grade ``tpoh_fast`` runs ``clk_core`` at 8.333 ns. It is made from
the routed fixed base of release 1.3 by timing ECO rounds under the rules of
the 104 MHz revision. Unlike every earlier round, this one had real work:
at 8.333 ns the fixed base missed setup.

Where it started
----------------

The sign-off's timing of the fixed base under ``signoff/tpoh_fast.toml``
(``make fast``, first stage) found 113 failing setup endpoints at the slow
corner, all of them J2 trace read registers, and nothing else:

.. code-block:: text

   round1 sign-off func slow: setup WNS -0.299 ns, TNS -12.196 ns, 113 failing; hold WNS 0.223 ns
   round1 sign-off func fast: setup WNS 3.057 ns, TNS 0.000 ns, 0 failing; hold WNS 0.071 ns
   round1 before slow: setup WNS -0.312 ns, TNS -12.737 ns, 117 failing; hold WNS 0.224 ns

The round's own session read 13 ps lower, as in r17. The worst path, bit
32 of the tile 3 J2 macro, spends 7.734 ns in the macro's clock to
``A_DOUT``, 0.178 ns in two inverters and 582 um of wire, and arrives
0.110 ns after its capture clock once the common path is credited. The
specification's "Fast grade" gives the whole budget and why the round
delays the capture clock below the leaves: the read registers launch paths
with 5.7 ns or more to spare, and the macro's output holds their inputs for
2.5 ns at the fast corner.

The locked testbench ran on the patched sources at 8.333 ns before any
layout work (``signoff run signoff/tpoh_fast.toml --only design,bench``),
and all 16 items passed with a frame of 9,720 cycles and a latency of 7.

Tries of round 1
----------------

.. list-table::
   :header-rows: 1

   * - Try
     - Cells added
     - Setup, slow (ns)
     - Hold, fast (ns)
     - What stopped it
   * - 1 (commit 04a78e4)
     - 128: 96 delays (73 ``sd1``, 9 ``sd2``, 14 ``sd3``), 32 scan hold
     - +0.096 (sign-off)
     - +0.035 (sign-off)
     - 26 tile 3 registers behind ``sd3`` sat 0.566 to 0.616 ns from the
       mean clock arrival, against the sign-off's 500 ps for registers on
       port paths (DR31). Fill cells had no supply connection, since a DEF
       keeps no global connection rules (``grid`` failed on 271,856 pins).
   * - 2 (not committed)
     - 179: 96 delays, 83 scan hold
     - -0.017 (session, 5 failing)
     - +0.070 (session)
     - The skew cap compared the late arrival with a mean taken midway
       between early and late, 0.13 ns too tight, so no delay could exceed
       ``sd2``. Stopped before routing was judged.
   * - 3 (commit 1b9c359)
     - 193: 96 delays (72 ``sd1``, 10 ``sd2``, 14 ``sd2`` with ``buf_1``),
       83 scan hold (71 ``sd1``, 12 ``sd2``)
     - +0.090 (sign-off)
     - +0.072 (sign-off)
     - Kept.

A review of the first try found three serious and two minor faults, DR31 to
DR35 of the design review, each fixed in the third try. The round now caps
each register's late arrival at 1.05 times the mean plus 0.47 ns (2.914 ns),
raises the scan-input hold target to 0.10 ns, connects the supplies of new
and fill cells again, and runs the ``clocks`` check in each round's sign-off
timing. The ECO check now traces the tree from the clock ports.

Round 1
-------

.. code-block:: text

   round1: 192 read registers under 0.10 ns, 0 other endpoints left
   round1: 86 leaf nets hold the selected registers
   round1: mean clk_core arrival 2.305 ns at the slow corner, late arrival cap 2.914 ns
   round1: 96 delays inserted below leaf buffers
   round1: sizing pass 0 lengthened 6 delays
   round1: 83 hold cells before scan inputs
   round1: of 47752 instances (fill cells and 1558 spares aside): 0 resized, 193 added, 0 moved, 0 removed

.. list-table:: Round 1, functional mode (``make fast-timing``)
   :header-rows: 1

   * - Corner and source
     - Setup WNS before
     - Setup WNS after
     - Setup TNS before
     - Failing before
     - Hold WNS before
     - Hold WNS after
   * - slow, sign-off
     - -0.299
     - +0.090
     - -12.196
     - 113
     - +0.223
     - +0.227
   * - slow, session
     - -0.312
     - +0.066
     - -12.737
     - 117
     - +0.224
     - +0.224
   * - fast, sign-off
     - +3.057
     - +3.056
     - 0
     - 0
     - +0.071
     - +0.072
   * - fast, session
     - +3.058
     - +3.058
     - 0
     - 0
     - +0.070
     - +0.070

After the round no endpoint fails. The session reads slow setup 24 ps low
after the round, because it times the new nets without wire. In the shift
mode the sign-off's hold went from +0.071 to +0.072 ns at the fast corner
and from +0.223 to +0.227 ns at the slow one, and setup stays above 2.2 ns.

The ECO check (``make check-eco-fast``):

.. code-block:: text

   eco: base 1558 spare cells; revision 1558, 0 changed
   eco: net clknet_6_7__f_clk_core_tile2_1 above the leaves has other wires, 332.94 um before and 333.90 um after
   eco: clock tree of 3824 cells, 2256 of them leaf buffers, 1570 nets above the leaves; 0 leaf buffers resized, 110 new cells below the leaves
   eco: 352 nets of the base have other wires, such as _00403_
   eco: 1 of the fix's 53 nets have other wires: g_lane\[2\].u_lane.u_inserter.cfg_r3\[10\]
   eco: 193 instances touched in 1 rounds, budget 1432
   eco: PASS outline, rows, pins, pin order, spare cells, clock tree above the leaves and instance budget

The router rerouted 352 untouched nets near the new cells, among them one
inner net of the tile 2 tree (a 0.96 um jog on Metal2) and lane 2's force
net of the fixed stepping. Their cells and connections are unchanged, and
the sign-off times them as routed. ``make check-eco-fast-bad`` failed its
bad copy on all four planted faults: a round over budget, a moved spare, a
smaller trunk buffer and a delay cell ahead of the root.

.. image:: img/fast_routed.png
   :width: 600

The fast grade with the round's 193 cells and their nets in green. They lie
under the three J2 macros of tiles 1 to 3, and east of tile 3, where that
tile's read registers were placed.

Synchronizers
-------------

The settling time left to each synchronizer's first flop is the setup slack
from that flop to the next stage, at the slow corner. Only the ``clk_core``
synchronizers lose time.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - At 10 ns, r17 (ns)
     - At 8.333 ns, r18 (ns)
   * - ``u_core_reset``
     - ``clk_core``
     - 8.985
     - 7.318
   * - ``u_core_link_reset``
     - ``clk_core``
     - 8.981
     - 7.314
   * - ``u_ret_fifo.u_rd_gray_sync``
     - ``clk_core``
     - 8.981
     - 7.314
   * - ``u_rx_fifo.u_wr_gray_sync``
     - ``clk_core``
     - 8.977
     - 7.310
   * - ``u_ret_fifo.u_wr_gray_sync``
     - ``clk_rx``
     - 11.761
     - 11.761
   * - ``u_rx_fifo.u_rd_gray_sync``
     - ``clk_rx``
     - 11.752
     - 11.752
   * - ``u_rx_link.u_core_ready_sync``
     - ``clk_rx``
     - 11.708
     - 11.708
   * - ``u_rx_link.u_credit_sync``
     - ``clk_rx``
     - 11.673
     - 11.673
   * - ``u_rx_link_reset``
     - ``clk_rx``
     - 11.783
     - 11.783
   * - ``u_rx_reset``
     - ``clk_rx``
     - 11.786
     - 11.786

Density
-------

The kit's density deck (``make density`` with ``DENSITY_GDS``) ran on the
GDS of the fixed base and of the fast grade, written from the same DEFs as
the clean run. Both fail every minimum but GatPoly's, as the base of r15
did, since the block carries no fill:

.. list-table::
   :header-rows: 1

   * - Layer
     - Fixed base
     - Fast grade
     - Minimum
   * - Activ
     - 31.69%
     - 31.69%
     - 35%
   * - GatPoly
     - 22.07%
     - 22.05%
     - 15%
   * - Metal1 to Metal5
     - 26.64, 16.41, 19.29, 17.25, 6.50%
     - 26.65, 16.42, 19.29, 17.25, 6.51%
     - 35%
   * - TopMetal1, TopMetal2
     - 13.39, 0%
     - 13.39, 0%
     - 25%

Run
---

A fresh clone of commit 1b9c359, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5``. The sign-off command ran
the base, the fixed base and the fast grade side by side, then the two
104 MHz revisions. With three whole runs side by side the machine ran out
of memory 45 minutes in, and the kernel stopped the fixed base's run while
its DRC decks were loading. That run was started again on the same
checkout and build, alone beside the 104 MHz pair, and its result is the
one given here. The ``make signoff`` target now runs the revisions two at
a time, as in r17, and the fast grade after the others. The base, fixed base and 104 MHz
DEFs of r18 equal r17's byte for byte, and the fast grade's equals that of
the main build folder.

.. code-block:: text

   SIGNOFF PASS tpoh: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tpoh_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS tpoh_fix: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS tpoh_eco_fix: 30 passed; not applicable: rebuilt, levels, faults, record
   FAIL  mutants      1 of 2 items passed, 4317 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL tpoh_fast (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record

The fast grade passed every check but ``mutants``: the frozen check from the
fixed base's DEF (ports, logic, placement, pins, pin order, outline), the
instance budget goal (193 of 1,432), timing in both modes at all corners,
the clock checks (port registers within 0.426 ns of the mean), DRC with the
kit's extra rules, LVS, the grid and IR drop. At 8.333 ns the locked
testbench catches 25 of the 30 drawn mutants. Mutant 27 (``tpoh_ho_ctx.sv``
line 88, ``rcvd[82]`` inverted in lane 1's ``sel_rcvd``) was caught at
10 ns by ``rei_totals`` and at 9.615 ns by ``vt_equal_ptr``, and survives
every run at 8.333 ns. The receive records are paced by ``clk_rx``, which
does not change, so they meet the core's frames at other points, and by
reasoning (not traced) no run then reads that bit at an output. The
testbench is locked for the fast grade, so the miss is listed in
``tb/pending`` as ``tpoh_fast:mutants``. The row was added after r18, and
no whole run has read the verdict with it yet.

The worst paths of the fast grade by group are in
``r18_paths_tpoh_fast.rst``. The J2 read ends at +0.090 ns and the VT
context read, which the round does not touch, at +0.112 ns.

.. list-table:: The fast grade against the fixed 104 MHz revision
   :header-rows: 1

   * - Figure
     - ``tpoh_eco_fix``, 9.615 ns (r17)
     - ``tpoh_fast``, 8.333 ns (r18)
   * - Setup, slow corner
     - +0.983 ns
     - +0.090 ns
   * - Hold, fast and slow corners
     - +0.071 ns, +0.223 ns
     - +0.072 ns, +0.227 ns
   * - Port registers against the mean arrival
     - 0.168 ns
     - 0.426 ns
   * - ``clk_core`` skew over all registers
     - 0.281 ns
     - 0.598 ns
   * - Power on the workload run
     - 50.29 mW
     - 58.02 mW
   * - Static IR drop, worst rail
     - 0.050%
     - 0.070%
   * - Wire length
     - 3,661,371 um
     - 3,665,845 um
   * - Placed cells, cell area
     - 49,302, 1,260,906 um2
     - 49,495, 1,263,606 um2
   * - DRC, LVS
     - 0, clean
     - 0, clean

The clock skew over all registers rises by the delays of the read
registers, which is their purpose. Power rises with the clock rate.

Views
-----

On the same checkout, ``make views`` wrote the views of all five
revisions, the fast grade's with the fixed base's spare list (18 used), and
``make check-views-all`` timed each Liberty view against its revision's own
sign-off. Every port of every revision is within 8, 6 and 5 ps at the slow,
typical and fast corners, against a tolerance of 20 ps. ``make
check-views-bad`` on the fast grade failed its altered view as it must:

.. code-block:: text

   largest difference -0.008 ns (pay_in_tag[13] setup), tolerance 0.020 ns
   check_views: slow: 221 arcs compared, 4 crossing bounds left out, 0 failures
   FAIL typ pay_in_valid: setup slack of the view 2.713 ns, of the block 2.811 ns, differs by -0.099 ns
   check-views-bad: passed, the check failed the altered view at pay_in_valid

``make release`` was not run in this session; r19 ran it on this checkout
(``r19_release_1_4.rst``).

Not run or not checked
----------------------

- The slack through the K4 fix was not timed apart at 8.333 ns. The
  sign-off times every path of the fast grade, the fix's among them.
- No whole run has read the fast grade's verdict with the
  ``tpoh_fast:mutants`` row in place (r19 did: SIGNOFF OPEN).
- The cause given for mutant 27's survival at 8.333 ns is reasoning, not a
  traced run (r19 traced it with ``make rei-trace``).

