r20: testbench checks that do not depend on the clock ratio
============================================================

Release 1.4 left the fast grade's mutant score at 25 of 30 against the bar of
26 (run r18). Mutant 27, bit 2 of lane 1 slot 10's received REI total
inverted in the G1 select, was caught at 10 and 9.615 ns and passed every
run at 8.333 ns, because the bench sent its REI records at fixed times on
``clk_rx`` and only the core's period moved where they met the G1s (run
r19). This run adds tests whose outcome does not depend on that ratio,
rebuilds the five layouts from a clean checkout, and runs the sign-off's
function checks on the new bench. No RTL, constraint, layout script or
limit changed.

The bench
---------

The testbench notes (``tb/README.rst``) give each change in full.

* ``rei_totals`` ends with a frame-locked part. Each path gets its next
  record on the eighth core edge after its G1 or V5 is taken, so every
  record lands between the same two insertions at every period. All 48
  slots and 16 VTs of each lane step through totals that flip every bit of
  the received total between two insertions, with every RDI and ERDI code.
  The model follows a shadow of each inverted or stuck bit and fails a path
  whose shadows no REI revealed. Bit 7 of a G1 total and bit 3 of a VT
  total cannot show when inverted, because the sent total is copied from
  the received one.
* ``+seed`` now starts ``clk_rx`` a drawn part of its period after
  ``clk_core`` and the run prints it. Without ``+seed`` the clocks start
  together as before.
* A stimulus check fails a run that takes two J1s of a path or two J2s of a
  VT fewer than 8,000 core cycles apart, the fetch time that the interface
  gives. Four listed runs broke it (``config`` 4,320 words, ``rei_totals``
  5,400, ``vt_equal_ptr`` 2,169 cycles, ``vc12_rows`` 3,249) and now pause
  the payload or send transport overhead between their frames, and the
  fixed bench's ``config`` pauses before its VT force checks.
* The fixed bench's ``vt_force`` holds V5 and K4 in the output FIFO across
  ``force_vt_rdi`` writes, and queues writes behind J1 and J2 trace writes
  and reads on the link, each held to the exact 240 ns window.

With these, the sign-off's bench check of the base took 31.6 s for the twelve
runs at 10 ns on an idle machine (25.7 s in r18's whole run).

Faults and seeds
----------------

``make bench-faults`` plants each fault of ``tests/cases/bench_faults.tsv``
in a copy of the sources, builds the bench and runs the fault's run at 10,
9.615 and 8.333 ns. It must fail and print the fault's pattern. All 24 fault
runs were caught (the queued-write fault's three runs in a second call, after
its pattern was changed to the late figure that the run prints, since its
own message comes after the 20 errors that the bench prints):

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench
     - Run
     - Caught at 10, 9.615 and 8.333 ns by
   * - ``rei_g1_lane1_slot10_bit2`` (mutant 27's change)
     - base and fixed
     - ``rei_totals``
     - 14 G1 errors of slot 41
   * - ``rei_g1_lane3_slot23_bit5``
     - base and fixed
     - ``rei_totals``
     - 13 G1 errors of slot 23
   * - ``rei_v5_lane2_bit1``
     - base and fixed
     - ``rei_totals``
     - V5 errors of lane 2 (20 printed)
   * - ``fix_stall_force_at_output``
     - fixed
     - ``vt_force``
     - 4 held K4 bytes with the new code
   * - ``fix_queue_cfg_behind_trace`` (24 cycles)
     - fixed
     - ``vt_force``
     - queued writes' latest old word 387.3, 364.4 and 322.0 ns after
       the write

The first version of the queued-write fault held the write 12 cycles. It
failed at 10 and 9.615 ns and passed at 8.333 ns, where its writes still
reached the line within 240 ns (197.8 ns), so the fault was made 24 cycles
long. Both stepping faults pass the release 1.4 bench. ``make
bench-faults-bad``, the runner's bad case, plants a fault that changes only
a comment, and reported it as missed (0 of 1 caught).

``make bench-seeds`` ran every listed run at its own seed and at ``+seed``
1, 2 and 3, at the three periods, on both benches: 288 of 288 passed. The
``clk_rx`` phases were 0 (no seed), 0.6174, 0.2356, 0.8538 and 0.0894
(``vc12_rows``, seed 5) of its period. ``make bench-seeds-bad`` reported
``merge_race`` with VT bytes 5 words apart as failing.

Layouts
-------

A clean checkout of f9cdd4a rebuilt all five layouts in 28 minutes (``make
signoff`` with no revision to run). Every DEF equals r18's byte for byte.
The GDS files differ from r18's only in the time stamps of the library and
structure headers (4,256 bytes of the base's GDS). The checkout was then
brought to the commits of this release by ``git pull``. The ECO stages read
the revisions' sign-off files, which gained the planted faults, so the start
timing of both 104 MHz revisions and the fast grade's round with its timing
and equivalence proof ran again. They gave the same DEFs. ``make views``
wrote the views of all five on this build.

Sign-off
--------

``make signoff SIGNOFF_PAIRS=tpoh_fast,tpoh_fix`` ran the whole sign-off of
the fast grade and the fixed base side by side on r20's checkout (commit
062060b), from 09:23 to 11:28. Their bench, coverage, mutant and
gate-level checks had finished when other work started beside them: ``make
rei-trace`` from 10:22 and the function checks of both 104 MHz revisions
from 10:52, while the DRC decks and the planted faults ran. The pending list
no longer held the fast grade's mutant row.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2713 s
   PASS  faults       3 of 3 items passed, 940 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tpoh_fast: 32 passed; not applicable: rebuilt, levels
   PASS  faults       5 of 5 items passed, 1089 s
   SIGNOFF PASS tpoh_fix: 32 passed; not applicable: rebuilt, levels

The fast grade is signed off for the first time. Its draw is the one of
r18, and its survivors are now 7, 15, 16 and 24 (all) and 105 and 107
(control), the same as the other revisions': mutant 27 is caught. Its three
planted faults (mutant 27's change and the two force timing faults) each
failed the bench at 8.333 ns. The fixed base passed with the three faults of
the fix and the two force timing faults (5 of 5), mutants at 26 of 30 and
18 of 20, setup +1.368 ns, hold +0.071 ns, power 48.55 mW, IR drop 0.048%
and DRC 0. For the fast grade, every other figure equals r18's or lies within
the record's 2%: setup +0.090 ns, hold +0.072 ns, power 58.02 mW, IR drop
0.070%, DRC 0 with the kit's extra rules, coverage 99.77% of lines and
99.31% of branches. The twelve runs took 34.6 s in the bench check. ``make
check-views`` on the views of this build found every port of the fast grade
and of the fixed base within 8, 6 and 5 ps of the revision's sign-off at the
slow, typical and fast corners.

The base (``r20_tpoh_function``, alone on the machine) and both 104 MHz
revisions (``r20_tpoh_eco_function`` and ``r20_tpoh_eco_fix_function``,
side by side while the fixed base's DRC ran) had only the function checks
(``--only bench,coverage,mutants``, and ``faults`` where the revision plants
them):

.. list-table::
   :header-rows: 1

   * - Revision
     - Bench, twelve runs
     - Lines, branches
     - Mutants
     - Planted faults
   * - ``tpoh``
     - pass, 31.6 s
     - 99.77%, 99.31%
     - 26 of 30, 18 of 20
     - not run in this call
   * - ``tpoh_eco``
     - pass, 28.8 s
     - 99.77%, 99.31%
     - 26 of 30, 18 of 20
     - 1 of 1
   * - ``tpoh_eco_fix``
     - pass, 34.1 s
     - 99.77%, 99.31%
     - 26 of 30, 18 of 20
     - 2 of 2

``make rei-trace`` ran on the new bench at the three periods. Bit 2 of
lane 1 slot 10 inverted now changes a G1 REI in ``rei_totals`` at 10, 9.615
and 8.333 ns, and in ``vt_equal_ptr`` at 9.615 ns. At 8.333 ns the first
change already comes before the frame-locked part, since the pauses of the
fetch spacing moved where the earlier records land; the frame-locked part
changes a REI of the slot at every period by design.

Mutant scores before and after
------------------------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Period
     - Before (r18)
     - After (r20)
   * - ``tpoh``
     - 10 ns
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20 (same survivors 7, 15, 16, 24 and 105, 107)
   * - ``tpoh_eco``
     - 9.615 ns
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - ``tpoh_fix``
     - 10 ns
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20 (whole run)
   * - ``tpoh_eco_fix``
     - 9.615 ns
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - ``tpoh_fast``
     - 8.333 ns
     - 25 of 30, 18 of 20
     - 26 of 30, 18 of 20 (whole run)

Not run
-------

* The whole sign-off of ``tpoh``, ``tpoh_eco`` and ``tpoh_eco_fix`` on the
  new bench, and the base's planted faults.
* ``make signoff`` of all five from one clean checkout at the commit of
  release 1.5, with ``--record``, and ``make release``.
* ``make check-views-all`` after a whole run of each revision. Only the
  fast grade's and the fixed base's views were checked on this build.
* ``make density`` on this build's GDS, whose DEFs equal r18's.
