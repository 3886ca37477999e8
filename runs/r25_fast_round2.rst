r25: the fast grade's round 2 on the layout of release 2.0
==========================================================

Run r24 left the fast grade (``tpoh_fast``, 8.333 ns) with three faults
after its round 1, in the sign-off's timing of that round:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.364082 ns, scan_mode to u_ret_fifo.rd_gray[3] (max delay, recovery)
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.53513 ns (at most 0.5),
        u_trace.g_tile[3].g_j2.u_ram.read_data[42]$_DFF_P_/CLK at 2.849, mean 2.314

Cause
-----

``scan_mode`` and ``rst_core_n`` enter on the west edge and reach the reset
pins at the east end through chains of buffers that the layout flow put
every 100 to 300 um (28 on the worst ``scan_mode`` path). Each costs about
0.12 ns, and the wire between two of them under 10 ps. With the 40% input
budget, 3.33 ns at 8.333 ns, the chain of 4.3 ns misses the recovery check
and the crossing bound of 1.2 periods. At 10 ns the same paths have 0.65 ns
to spare, which is why the base never showed them.

The 24 setup misses were the reply buffers' compare into the lane 2 port B
data register, a chain of ``sg13g2_buf_1`` rebuffers, and tile 3 J2 read
registers whose macro output buffers were ``sg13g2_buf_2`` driving up to
99 fF. The skew miss came from round 1 itself: it sizes its delays before
their nets are routed, and eight routed delay chains of tiles 1 to 3 came
out 10 to 35 ps later than the cap.

A session on round 1 with the sign-off's parasitics read the clock arrival
of the worst register as 2.848 ns against the sign-off's 2.849 ns, so round
2 can set the chains from exact figures. Estimating all nets from the global
routes instead moved the J2 read slacks by up to 0.17 ns, so the round
keeps the sign-off's parasitics and estimates only the changed nets.

Fix
---

Round 2 (``eco/fast_round2.tcl``, commit 3815767) takes buffers off the
two trunks where a driver reaches the loads within its span, steps four
delay chains down under the skew cap, repairs setup to 0.15 ns with every
placed cell kept where it stands, and takes series buffers off the paths
that are still late. The specification describes the steps under "Fast
grade". A first form stepped the one ``sd3`` chain down to ``sd2`` and left
its register 0.09 ns short; the chain table of round 1 with a lone
``buf_1`` below it gave the step to two ``sd1`` instead. A second form left
one tile 3 read at -0.027 ns, behind a rebuffer between the macro's output
buffer and the register, which step 4 now takes out.

The round is repeatable: on a copy of the build folder, ``make fast`` at
commit 3815767 timed the base again, ran both rounds and wrote DEFs equal
byte for byte to those of the trial.

.. list-table:: Sign-off's timing of the fast grade, func mode
   :header-rows: 1

   * - Figure
     - Base at 8.333 ns
     - After round 1
     - After round 2
   * - Setup WNS, slow
     - -0.581 ns (79 J2 reads, 8 port B data)
     - -0.242 ns
     - +0.022 ns (tile 3 J2 read, bit 31)
   * - Recovery and crossing bound, slow
     - -0.359 ns (46)
     - -0.364 ns
     - +0.610 ns
   * - Hold WNS, fast and slow
     - +0.029, +0.125 ns
     - +0.030, +0.128 ns
     - +0.060, +0.223 ns
   * - Port-register skew, slow
     - within 0.5 ns
     - 0.535 ns
     - 0.446 ns
   * - Instances touched (of 1,669)
     - 0
     - 196 added
     - 271 (234 added, 38 resized, 35 moved), 62 base buffers taken out

The sign-off's frozen placement lists the 62 buffers taken out and the 35
resized cells that legalization moved a few sites (``except`` in
``signoff/tpoh_fast.toml``). The project's checks of the fast grade passed
on this build: ``make check-eco-fast`` (271 instances touched, clock tree
above the leaves unchanged, spares unchanged) and its bad case, scan shift
through all 8 chains, the equivalence of both rounds with the RTL and no
TopMetal2 shape. The fast grade's picture failed at first on the three
round 1 cells that round 2 took out again, and ``flow/picture.tcl`` now
skips them.

Sign-off runs
-------------

The fast grade's whole run with the record
(``signoff run signoff/tpoh_fast.toml --record``) ran on this build and
wrote the ``tpoh_fast`` rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       3 of 3 items passed
   figures: ... cell_area_um2=1.3932e+06 power_mw=62.654 period_ns=8.333
     setup_slack_ns=0.022455 hold_slack_ns=0.059786 eco_instances_touched=232
   SIGNOFF PASS tpoh_fast: 31 passed; not applicable: rebuilt, levels, record

The command counts 232 instances touched, the cells added and resized
that remain in the layout. The project's own count of 271 also holds the
35 moved cells and the round 1 cells that round 2 took out again.

The release runs of the base and the 104 MHz revision
(``signoff run --release``) ran on the same build, since make found both
up to date at commit 3815767:

.. code-block:: text

   SIGNOFF PASS tpoh: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS tpoh_eco: 32 passed; not applicable: rebuilt, levels

``make views`` wrote the 12 hand-off views of each revision from this
build, and ``make check-views`` compared the Liberty views of all three
revisions with the sign-off's timing of the whole block: 221 arcs at each
corner, no failure, the largest difference 10 ps against a tolerance of
20 ps. The fast grade's release run was started on this build and stopped
in its first minutes, to give the machine to the whole run r26.

.. image:: img/fast_routed.png
   :width: 600

The fast grade after round 2, with the cells of both rounds and their nets
in green.
