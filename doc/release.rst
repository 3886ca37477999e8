Releases
========

Release 2.0
-----------

Release 2.0 is a new stepping, laid out anew from RTL that mends seven faults
of release 1.5's design and carries the K4 rule of the fixed stepping in the
RTL itself. It delivers three revisions: the base ``tpoh`` at 100 MHz, its
104 MHz revision ``tpoh_eco`` and the 120 MHz fast grade ``tpoh_fast``, both
made from the routed base by timing ECO rounds. The metal-only K4 fix of
releases 1.3 to 1.5 is not needed, so its scripts and patches in
``eco/fix/`` stay in the tree outside the build and CI, and run at commit
aeb401d. The outline, the floorplan, the pins, the power grid and the clock
structure are those of release 1.5, and the die stays that of RTL freeze.
The records are ``runs/r22_release_2_0.rst``,
``runs/r23_reply_buffer.rst``, ``runs/r24_release_2_0.rst``,
``runs/r25_fast_round2.rst`` and ``runs/r26_clean_signoff.rst``, and the
design review rows DR37 to DR53.

Release 2.0 is signed off in all three revisions. Run r22 laid out the
first form of its RTL, and run r24 lays out the current one, whose
trace-reply buffer writes a reply only with its own VT's write-back (DR50).
Run r24 ran ``make signoff`` at commit 1b17312, and run r25 added the fast
grade's round 2 at commit 3815767 on a copy of r24's build. Run r26 made
all three layouts again from an empty build folder at commit 6d1b062, with
equal DEFs, and ``make signoff`` gave SIGNOFF PASS for each of them again:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk_core``
     - Whole run with the record
     - Release run (r25)
   * - ``tpoh`` (base)
     - 100 MHz
     - SIGNOFF PASS, 30 checks passed (r24)
     - SIGNOFF PASS, 31 checks passed
   * - ``tpoh_eco``
     - 104 MHz
     - SIGNOFF PASS, 31 checks passed, no instance touched by its round
       (r24)
     - SIGNOFF PASS, 32 checks passed
   * - ``tpoh_fast``
     - 120 MHz
     - SIGNOFF PASS, 31 checks passed, 271 instances touched by its two
       rounds (r25)
     - not run

Changes since 1.5
~~~~~~~~~~~~~~~~~

The *Hatchetfish-TPOH interface* and specification state each rule as
built. In short:

* Port B of each lane's VT-context memory. A stored trace reply and a
  queued update of the VT being written back go in the same access as the
  write-back, since the three writers own disjoint fields. Any stored reply
  goes with its own VT's write-back, so a VT that stops never delays
  another, and a reply that has seen 2,048 write-backs without its own is
  dropped and returns its credit. In a word without write-back the queue
  offers any entry whose VT port A does not read, round robin. An update
  that merges into the entry being written is written with it. J2 replies
  are therefore written within the fetch bound however a lane's bytes fall
  and whatever its other VTs do, and a queued update waits only while port
  B has no free word.
* The receive link asks for two free credits only after a VT record
  header, and only in that record's lane. A label write that takes a lane's
  last credit is taken whole, and records for one lane no longer wait for
  another lane's credits.
* Every input of one B3 comes from one reading of ``HO_CFG``. The STS-48c
  fold runs both ways along the band, and each lane adds its own partial.
* Each domain's asynchronous reset pins take only its own reset port. The
  other domain's reset enters through a two-flop synchronizer and acts at a
  clock edge, and the FIFO pointer resets wait until the far side is in
  reset. ``rx_ready`` and ``ret_valid`` change only at ``clk_rx`` edges. A
  reset must now be held for 5 ``clk_rx`` cycles (64.3 ns), and each reset
  port must be driven from its own clock. ``make check-resets`` holds the
  RTL to this.
* K4 carries code ``100`` while ``force_vt_rdi`` is set, in every revision.
* The J2 fetch bound is counted in words taken at ``pay_in``.
* New bench checks: ``reply_first``, ``reply_phase``, ``reply_busy``,
  ``queue_phase``, ``reply_stuck`` and ``merge_turn`` (port B),
  ``reply_stopped`` (VTs that stop with a fetch open),
  ``label_credit`` and ``credit_lanes`` (link credits), ``b3_write`` (B3
  across ``HO_CFG`` writes) and ``reset_edges`` with the link outputs
  checked at each core reset. Each failed on the RTL before its mend.
* The synthesized design grew by about 15%, to 38,869 cells and 13,468
  flops. The floorplan holds the die of RTL freeze, so the start
  utilization is 54.8% and the placed one 56.9%.

Open items
~~~~~~~~~~

* The fast grade's release run.
* The layer density row of release 1.2.

Weaknesses found and listed are in the testbench notes under "Known gaps".
The reset crossing and the FIFO pointer order rest on ``make
check-resets`` and on the specification's ordering argument, since
zero-delay simulation cannot show them. A core reset asserted within one
edge of the previous release is not held by the pointer wait.

Release 1.5
-----------

Release 1.5 delivers the five revisions of release 1.4, unchanged, with a
testbench whose checks no longer depend on the ratio of ``clk_core`` to
``clk_rx``. With it the fast grade passes the mutant bar at 8.333 ns, so
all five revisions pass the whole sign-off. No RTL, constraint, layout
script or limit changed, and every DEF equals release 1.4's byte for byte.
Its commit is aeb401d, at which one checkout ran ``make signoff`` with
``--record`` for all five, then ``make check-views-all`` and ``make
release`` (run r21). That checkout is r20's, a fresh clone of f9cdd4a that
rebuilt all five layouts from an empty build folder and was then brought
to aeb401d. The records are ``runs/r20_bench_ratio.rst`` and
``runs/r21_clean_signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk_core``
     - Whole run (r21)
     - Release run (r21)
     - Views check (r21)
   * - ``tpoh`` (base)
     - 100 MHz
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
     - every port within 8 ps at all three corners
   * - ``tpoh_eco``
     - 104 MHz
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 32 checks passed
     - every port within 8 ps at all three corners
   * - ``tpoh_fix`` (fixed base)
     - 100 MHz
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 32 checks passed
     - every port within 8 ps at all three corners
   * - ``tpoh_eco_fix``
     - 104 MHz
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 32 checks passed
     - every port within 8 ps at all three corners
   * - ``tpoh_fast`` (fast grade)
     - 120 MHz
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 32 checks passed
     - every port within 8 ps at all three corners

``make release`` ran on the same checkout with nothing beside it, two
revisions at a time, and the ``record`` check compared every main figure
with ``runs/signoff.csv``. Mutant 17 was caught only by a hang in four of
the release runs, as the weaknesses below say.

Changes since 1.4
~~~~~~~~~~~~~~~~~

The testbench notes (``tb/README.rst``) give each test in full.

* ``rei_totals`` ends with a frame-locked part. Each path gets its next
  record on the eighth ``clk_core`` edge after its G1 or V5 is taken at
  ``pay_in``, so every record lands between the same two insertions at any
  clock ratio. The totals flip every bit of the received G1 total of every
  STS-1 slot, and of the V5 total of 16 VTs in each lane, between two
  insertions, so that an inverted or stuck bit changes a REI at 10, 9.615
  and 8.333 ns alike. Bit 7 of a G1 total and bit 3 of a VT total are the
  exception: the design copies the received total into the sent one, so
  their inversion cannot show.
* ``+seed`` moves the start of ``clk_rx`` by a drawn part of its period,
  and the run prints the phase. ``make bench-seeds`` ran every listed run
  at its own seed and at seeds 1 to 3, at the three periods, on both
  benches: 288 of 288 passed (r20).
* The bench fails its own stimulus when two J1 bytes of a path, or two J2
  bytes of a VT, are taken fewer than 8,000 cycles apart.
* The fixed stepping's ``vt_force`` holds V5 and K4 in the output FIFO
  across ``force_vt_rdi`` writes, and times writes queued behind trace
  accesses against the 240 ns bound.
* Five fault copies in ``tests/cases/`` each fail the run they are for at
  all three periods (``make bench-faults``, 24 of 24 fault runs), and each
  revision's sign-off plants those for its period.
* Mutant scores: the fast grade went from 25 of 30 (release 1.4) to 26 of
  30, with 18 of 20 in control logic. The other four stay at 26 of 30 and
  18 of 20, with the same survivors.

Open items
~~~~~~~~~~

* The layer density row of release 1.2. It keeps no revision from being
  signed off.

Weaknesses found and listed, none of them failing, are in the testbench
notes under "Known gaps". Those that this release leaves:

* The ``clk_rx`` phase moves only with ``+seed``, which one listed run has.
* The frame-locked part covers 16 VTs in each lane, on one mapping without
  output stalls or pointer moves.
* A held write checks one old byte of its slot, and a write queued behind
  trace accesses is delayed only a little at the link's rate.
* A 64-byte J1 trace never wraps.
* The model counts pauses after a write toward the 8,007-cycle window.
* The message that names a late queued write prints only within the first
  20 printed errors.
* A run whose core domain does not leave reset goes on to its watchdog,
  longer than the sign-off allows a mutant run, so mutant 17 (the
  ``clk_core`` reset synchronizer's first stage inverted) was caught only
  by a hang in the release runs of ``tpoh_eco``, ``tpoh_fix``,
  ``tpoh_eco_fix`` and ``tpoh_fast`` (r21).

The weaknesses of release 1.4 stand, except the fast grade's mutant miss.

Release 1.4
-----------

Release 1.4 adds the fast grade ``tpoh_fast``: the fixed stepping of
release 1.3 with ``clk_core`` at 120 MHz (8.333 ns), made from the routed
fixed base by a timing ECO round under the rules of the 104 MHz revision.
It delivers five revisions. The four of release 1.3 rebuild unchanged (the
base DEF of r18 equals r17's byte for byte, and so do those of the fixed
base and both 104 MHz revisions). Its commit is 1b9c359, from which a clean
checkout ran ``make signoff`` (run r18). The fixed base's whole run was
stopped by the kernel when three whole runs side by side took all of the
machine's memory, and it was run again on the same checkout and build, so
``make signoff`` now runs the revisions two at a time. On the same checkout
``make release`` then ran all five (run r19), as two calls side by side,
since the target at 1b9c359 ran the revisions one after another; it now
runs them two at a time. The records are ``runs/r18_fast_grade.rst`` and
``runs/r19_release_1_4.rst``.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk_core``
     - Whole run (r18)
     - Release run (r19)
   * - ``tpoh`` (base)
     - 100 MHz
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - ``tpoh_eco``
     - 104 MHz
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
   * - ``tpoh_fix`` (fixed base)
     - 100 MHz
     - SIGNOFF PASS, 31 checks passed (run again, see above)
     - SIGNOFF PASS, 32 checks passed
   * - ``tpoh_eco_fix``
     - 104 MHz
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
   * - ``tpoh_fast`` (fast grade)
     - 120 MHz
     - SIGNOFF FAIL, 29 checks passed, failed only ``mutants`` (25 of 30
       caught, bar 85%), which is listed in ``tb/pending``
     - SIGNOFF FAIL, 30 checks passed, failed only ``mutants`` (the same
       25 of 30)

With the miss listed in ``tb/pending``, a whole run of the fast grade on
a checkout of 40ae296 (run r19, r18's layout) gave SIGNOFF OPEN: 30
checks passed and ``mutants`` alone is open. The fast grade is not signed
off.

On the same checkout ``make views`` wrote the views of all five revisions,
the fast grade's with the fixed base's spare list, and ``make
check-views-all`` found every port of all five within 8 ps of the
revision's own sign-off at all three corners.

The fast grade
~~~~~~~~~~~~~~

At 8.333 ns the fixed base missed setup at 113 endpoints, all J2 trace read
registers (worst -0.299 ns in the sign-off's timing), where the macro's
clock to ``A_DOUT`` alone takes 7.734 ns. The round clocks those registers
later instead, since the paths that they launch have 5.7 ns to spare.

* Round 1 (``eco/fast_round1.tcl``) put 96 delays below the leaf buffers
  of the 192 read registers (72 ``sg13g2_dlygate4sd1_1``, 10
  ``sd2_1``, 14 ``sd2_1`` with an ``sg13g2_buf_1``) and 83 delay cells
  before their scan inputs, whose shift hold the later clock would break.
  It added 193 cells of the 1,432 allowed and resized, moved or removed
  none. The clock tree above the leaves, the spares and the pins are
  unchanged (``make check-eco-fast``).
* Each delayed register stays within the sign-off's 500 ps of the mean
  ``clk_core`` arrival that registers on port paths must keep (0.426 ns
  at most).
* Sign-off timing (r18): setup +0.090 ns at the slow corner (J2 read, with
  the VT context read next at +0.112 ns), hold +0.072 ns at the fast corner,
  in both modes. Power 58.02 mW on the workload, IR drop 0.070%, DRC 0,
  LVS clean.
* The round is proved equivalent to the patched RTL, and the scan shift
  runs through all 8 chains of its netlist.
* The locked testbench passes on the patched sources at 8.333 ns, with
  coverage of 99.77% of lines and 99.31% of branches. It catches 25 of 30
  mutants (18 of 20 in control logic), one fewer than at 10 ns, so the
  fast grade is not signed off. The testbench is locked for this release,
  so no test can be added, and the miss is listed with its cause.
* Review: a review of the plan and of the round's first try found five
  faults, DR31 to DR35 of the design review, all fixed before r18.

Open items
~~~~~~~~~~

* ``tpoh_fast:mutants``: 83.3% against 85% with the locked testbench at
  8.333 ns. The survivor that 10 ns catches is mutant 27, ``rcvd[82]``
  inverted in lane 1's ``sel_rcvd``. ``make rei-trace`` traced why (r19):
  at 8.333 ns every G1 of that slot that sends a REI finds bit 2 of the
  received and the sent totals equal, so the inverted bit cancels; the
  bench notes give the trace.
* The layer density row, renewed on the GDS of the fixed base and of the
  fast grade (r18). It keeps no revision from being signed off.
* The fast grade fails the release bars (r19) while ``tpoh_fast:mutants``
  is open. The four revisions of release 1.3 pass them at this commit.

Weaknesses found and listed, none of them failing:

* The router rerouted 352 untouched nets near the new cells, among them
  lane 2's force net of the fixed stepping and one inner net of the tile 2
  clock tree (a 0.96 um jog). Their cells and connections are unchanged.
* The fast grade's slack is thin: +0.090 ns on the J2 reads, which the
  skew bar holds below about +0.1 ns, and +0.112 ns on the VT context read,
  which the round does not touch.
* The round's session reads slow setup 24 ps low after the round, because
  it times the new nets without wire. The round is judged by the
  sign-off's timing, which ``make fast-timing`` runs after it.

Release 1.3
-----------

Release 1.3 adds the fixed stepping: the base of release 1.2, taped out at
100 MHz, with a functional fix of K4 made in the metal and via layers from
Metal1 to Metal3 alone, using the base's spare cells. It delivers four
revisions. The base stepping (``tpoh`` and ``tpoh_eco``) is release 1.2's
and rebuilds unchanged from the RTL of e2e2dcd. The fixed stepping
(``tpoh_fix`` and ``tpoh_eco_fix``) carries the fix, whose RTL, model and
testbench changes are the patches in ``eco/fix/``. Its commit is 6a3277d,
from which a clean checkout ran ``make signoff`` (run r17) and then ``make
views``, ``make check-views-all`` and ``make release``. The record is
``runs/r17_k4_fix.rst``.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk_core``
     - Whole run (r17)
     - Release run (r17)
     - Views check (r17)
   * - ``tpoh`` (base)
     - 100 MHz
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
     - every port within 8 ps at all three corners
   * - ``tpoh_eco``
     - 104 MHz
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
     - every port within 8 ps at all three corners
   * - ``tpoh_fix`` (fixed base)
     - 100 MHz
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 32 checks passed
     - every port within 8 ps at all three corners
   * - ``tpoh_eco_fix``
     - 104 MHz
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
     - every port within 8 ps at all three corners

The fix
~~~~~~~

With ``HO_CFG[s].force_vt_rdi`` set, the base sends V5 RDI 1 with the last
received ERDI code in K4 bits 3:1, so a healthy path's K4 contradicts its V5
under the enhanced RDI coding of ITU-T G.707. The fixed revisions send
``3'b100`` in K4 bits 3:1 while the force is set, the remote defect code
that ``force_rdi`` already sends in G1. The *Hatchetfish-TPOH interface*
gives both rules by revision and says when an HO_CFG write reaches V5 and
K4. A write that lands between a VT's V5 and its K4 makes the two disagree
until the next V5, and no register closes that window.

* RTL: one line in the inserter, at R3, where the slot's controls are
  already held. No register was added.
* Layout: 13 cuts in the base netlist, found and proved by simulation,
  take 18 spares (8 ``mux2_1``, 5 ``nor2_1``, 5 ``inv_1``). 53 nets were
  routed anew, 7,296 um on Metal2 and Metal3, with every other wire held.
  No cell was added, removed, moved or resized.
* Masks changed: Metal1, Via1, Metal2, Via2 and Metal3. Every other mask,
  from the front end to TopMetal2, is the base's. The frozen check of
  ``tpoh_fix`` holds the base layers, pins, pin order, outline, clock tree
  and every layer from Via3 up.
* Worst slack through the patch at 104 MHz: setup +4.718 ns, hold
  +0.216 ns at the fast corner. The sign-off figures of both fixed
  revisions equal the base's within 5 uW of power and 0 ps of slack.
* Equivalence: the fixed layouts are proved against the patched RTL. The
  same proof against the base RTL fails at the 12 D inputs that the fix
  changes.
* Bench: the patched bench adds ``vt_force`` and runs it inside ``config``.
  Three faults planted in the fix's RTL each fail it. On the base RTL the
  patched bench fails, as it must. CI runs the patched bench.
* Review: a review of the fix before the run found seven faults, DR24 to
  DR30 of the design review, all fixed.

Open items
~~~~~~~~~~

The layer density row of release 1.2 stands for all four revisions. The
fix adds 7.3 mm of wire on Metal2 and Metal3 to the r15 figures. It keeps no
revision from being signed off.

Weaknesses found and listed, none of them failing:

* 78 free spares of the base have a tie wire on Via3 or above, and two
  multiplexers have no pin access past the held wires, so a later fix on
  Metal1 to Metal3 reaches every logic cell only within 326 to 350 um, not
  the base plan's 240 um.
* The force registers of lanes 2 and 3 lie 400 to 600 um from their K4
  gates, so the fix's force nets run up to 903 um. They meet timing with
  4.7 ns to spare.
* One spare lies 302 um from one of its cut's cells, because the base
  placed that cut's two cells 184 um apart.
* The command's mutant draw did not land on the fix's new line. The three
  planted faults cover it.
* The patched bench holds the 240 ns bound of an HO_CFG write only in
  ``vt_force`` and only for ``force_vt_rdi``, with no output stall across
  the write.
* The weaknesses of release 1.2 stand.

Release 1.2
-----------

Release 1.2 delivers the same two revisions from the same RTL (frozen at
commit e2e2dcd) on a base that carries a reserve of spare cells, so that a
functional fix after tapeout can be made in the metal and via layers
alone, and whose ``clk_core`` taps are trimmed to equal arrival. Its commit
is cfbf7f3, from which a clean checkout ran ``make signoff`` (run r15). The
same checkout then ran ``make views``, ``make check-views-all`` and
``make release`` (run r16). Records of both runs are in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk_core``
     - Whole run (r15)
     - Release run (r16)
     - Views check (r16)
   * - ``tpoh`` (base)
     - 100 MHz
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
     - every port within 8 ps at all three corners
   * - ``tpoh_eco``
     - 104 MHz
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
     - every port within 8 ps at all three corners

Changes since 1.1
~~~~~~~~~~~~~~~~~

* The base holds 82 groups of spare cells, placed after the logic is
  legalized: two inverters, a buffer, two NAND, two NOR, an AND-OR, an
  OR-AND, an XOR, an XNOR, a multiplexer, two flops with reset and an
  antenna diode, with four tie cells that hold every input low. That is
  1,558 cells and 20,234 um2, 1.83% of the logic area, and every logic cell
  has a spare of each kind within 219 um (the specification's reach is
  240 um). The spare flops hang on the clock tree and are held in reset,
  and they are off the scan chains. The specification, "Spare cells",
  gives the mix, the reach and the spread, and the integration notes say
  how a fix uses them.
* A review of the spare plan found seven faults, and all were fixed
  before the run (DR17 to DR23 of the design review). The ECO round now
  gives every cell that it locks its own placement status back, so a round
  that repairs keeps fixed cells fixed.
* The floorplan check counts each kind, holds every spare input to a tie
  cell and the reach of each kind to 240 um, on the placed layout and again
  on both routed layouts. The ECO check compares each spare with the base
  and holds the budget to 3% of the function's instances (1,432 of
  47,752). Each revision's views carry a spare list, ``tpoh_spares.txt``.
* The r13 skew rise is traced: the tree builder balances each tap's leaves
  alone, and under the tile 1 tap it built a whole extra buffer level. The
  clock stage now trims every tap that ends more than 50 ps early. The
  sign-off's ``clk_core`` skew fell from 0.381 to 0.281 ns and the
  port-register offset from 0.217 to 0.168 ns.
* Setup slack is +1.368 ns at 100 MHz and +0.983 ns at 104 MHz (J2 trace
  read in both). The reset tree from ``rst_core_n`` no longer leads.

What the spares cost: 0.87 mW in the spare flops' clock pins, of 48.55 mW
in the base's workload run, and 0.4 points of utilization. The figures are
in ``runs/r15_spares.rst``.

Open items
~~~~~~~~~~

One item stands in ``signoff/pending``. It is not a check of the sign-off
command, and it keeps no revision from being signed off.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Layer density
     - Activ 31.7%, Metal1 to Metal5 26.6, 16.4, 19.3, 17.3 and 6.5%,
       TopMetal1 13.4%, TopMetal2 0%, against minima of 35% and 25%
     - The block carries no fill. Fill is left to the chip.

Weaknesses found and listed, none of them failing:

* The ECO round's session reads setup 13 ps below the sign-off's at the
  slow corner, and hold within 1 ps.
* The trim measures the taps at the slow corner only. At the fast corner
  the sign-off's port-register offset is 0.078 ns.
* The spare reach is measured between cell centres, not along a route,
  and no fix has yet been made with the spares.
* The port budgets take their reference register from the clock
  arrivals, and in a trial layout of this release the ``clk_rx`` reference
  was a spare flop. Its arrival lay 1 ps from the mean, so the budgets
  did not move, but a spare can set a port budget.

Release 1.1
-----------

Release 1.1 delivers the same two revisions from the same RTL (frozen at
commit e2e2dcd) on a new layout, in which the east-end units stand in
their region and every port's buffer stands at its pin. Its commit is
8cf2070, from which a clean checkout ran ``make signoff`` (run r13). The
same checkout, brought forward over commits that change documents and the
views and path scripts only, then ran ``make release``, ``make views`` and
``make check-views-all`` (run r14). Records of both runs are in
``runs/``.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk_core``
     - Whole run (r13)
     - Release run (r14)
     - Views check (r14)
   * - ``tpoh`` (base)
     - 100 MHz
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
     - every port within 8 ps at all three corners
   * - ``tpoh_eco``
     - 104 MHz
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
     - every port within 8 ps at all three corners

Changes since 1.0
~~~~~~~~~~~~~~~~~

* The links, both crossing FIFOs and their synchronizers, the merge
  dispatch, the configuration decoder and the initialization sweep are
  held in a 492 um region at the east end of the band during global
  placement, as the specification's floorplan places them. The receive and
  return link registers now stand within 294 um of their pins, against up
  to 1,240 um.
* Every port's buffer stands in the outer row or column beside its pin,
  within 13 um, and stays there. The timing views now agree with the
  block's own sign-off within 8 ps at every port, corner and revision,
  against up to 92 ps at 23 inputs in 1.0. The integration notes drop the
  extra hold margin that 1.0 asked for at those inputs.
* The views check compares each port's arcs against its own clock. The
  four crossing bounds from ports into the other clock (``rst_core_n``,
  ``scan_en`` and ``scan_mode`` into ``clk_rx``, ``rst_rx_n`` into
  ``clk_core``), which no timing model carries, are listed with the
  block's slack on every run. The SDC view states how the chip drives both
  reset ports.
* The ECO round times the base with the sign-off's own Liberty files and
  reads its parasitics before the constraints, and the sign-off times the
  routed base under the revision's configuration first. The round's
  session agrees with the sign-off within 1 ps in hold at both corners,
  where 1.0's read 42 to 62 ps low. The round again found nothing failing
  at 9.615 ns and touched 0 of the 1,486 instances that the budget allows.
* The floorplan check holds each port buffer within 20 um of its pin and
  each east-end register inside its part of the band, and its bad case
  fails each of these targets.

What the new layout costs: the worst setup path is now the reset tree from
``rst_core_n`` on the west edge to the configuration decoder at the east
end (+1.229 ns at 100 MHz, against +1.449 ns for the J2 read in 1.0), the
``clk_core`` skew rose from 0.254 to 0.381 ns, and the wire length by 3.2%.
The figures are in ``runs/r13_east_end.rst``.

Open items
~~~~~~~~~~

One item stands in ``signoff/pending``. It is not a check of the sign-off
command, and it keeps no revision from being signed off.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Layer density
     - Activ 31.6%, Metal1 to Metal5 26.6, 16.4, 19.2, 17.3 and 6.6%,
       TopMetal1 13.4%, TopMetal2 0%, against minima of 35% and 25%
     - The block carries no fill. Fill is left to the chip.

Weaknesses found and listed, none of them failing: the ECO round's session
reads the J2 read 15 ps below the sign-off's at the slow corner, because
the sign-off's timer gives the macro's DOUT a slew of 94 ps where the
layout tool's gives 122 ps on the same 25 fF. The ``pay_in`` registers lie
up to 0.218 ns from the mean clock arrival, against 0.072 ns in 1.0, within
the sign-off's 0.5 ns.

Release 1.0
-----------

Release 1.0 of Hatchetfish-TPOH delivers two revisions of the block, built
from one RTL (frozen at commit e2e2dcd) into one routed layout. Its
commit is 137837c, from which a clean checkout ran ``make signoff``
(run r11) and ``make release`` (run r12). Records of both runs are in
``runs/``.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk_core``
     - Sign-off configuration
     - Whole run (r11)
     - Release run (r12)
   * - ``tpoh`` (base)
     - 100 MHz
     - ``signoff/tpoh.toml``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - ``tpoh_eco``
     - 104 MHz
     - ``signoff/tpoh_eco.toml``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed

Both revisions are signed off, and both pass the release bars, under
which any open item of the sign-off command fails. The release runs leave
out the kit's extra DRC rules for a design of this size, and the whole
runs of r11 ran them and passed. The 104 MHz revision is the base's layout
timed at 9.615 ns: its first ECO round found nothing failing and touched
0 of the 1,476 instances that the budget allows. The databases, their
views and what differs between them are described in *Integration notes*,
"Hand-off".

Open items
~~~~~~~~~~

These stand in ``signoff/pending``. Neither is a check of the sign-off
command, and neither keeps a revision from being signed off.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Layer density
     - Activ 31.6%, Metal1 to Metal5 26.5, 16.2, 19.4, 17.1 and 6.3%,
       TopMetal1 13.4%, TopMetal2 0%, against minima of 35% and 25%
     - The block carries no fill. Fill is left to the chip.
   * - Liberty views against the block's own timing
     - ``rst_rx_n`` setup slack up to 1.7 ns better in the view; 21
       receive link inputs and two scan inputs up to 92 ps (setup) and
       76 ps (hold) apart; every other port within 20 ps
     - The timing model leaves out the crossing bound on ``rst_rx_n``, and
       lumps into the pin capacitance the wire of up to 1.2 mm from the
       receive link pins to their input buffers.

The design is about 9.5% above the planned 31,000 cells (33,942), with
``MERGE_DEPTH`` at 8, its lowest accepted value.
