r21: whole sign-off of all five revisions on the release 1.5 bench
==================================================================

Run r20 brought the testbench of release 1.5 and the first whole runs on
it, of the fast grade and the fixed base. This run makes the whole sign-off
of all five revisions at one commit, aeb401d, on one checkout, with
``--record``, checks the views of all five against those runs, and makes
the release runs of all five on the same checkout. No RTL,
constraint, layout script, sign-off configuration or limit changed since
r20's whole runs (commit 062060b); the commits between change documents,
records and the pattern list of ``make bench-faults``.

Checkout and layouts
--------------------

The checkout is r20's: a fresh clone of f9cdd4a that rebuilt all five
layouts from an empty build folder (DEFs equal to r18's byte for byte),
brought to aeb401d by ``git pull``. Before the run, ``git status`` showed
only the four layout pictures, which that build had drawn again, and these
were restored from the commit. The pull touched ``tb/README.rst``, so make
copied the fixed stepping's sources again and ran the fast grade's start
timing and its round once more. Every DEF still equals r18's:

.. code-block:: text

   build/flow/final.def     7f94b7331ef6ab70...   equal to r18
   build/eco/final.def      7f94b7331ef6ab70...   equal to r18
   build/fix/final.def      90891d63599ac233...   equal to r18
   build/eco_fix/final.def  1ba94609a9cc546c...   equal to r18
   build/fast/final.def     ed57967b0a54765a...   equal to r18

The build draws the layout pictures again. The fast grade's new picture
differs from the committed one in its compressed stream, and its pixels
are equal, so the committed pictures of r18 stand (``img/routed.png``,
``img/eco_routed.png``, ``img/fix_routed.png`` and
``img/fast_routed.png``).

The runs
--------

Every run is ``make signoff SIGNOFF_FLAGS=--record`` with ``SIGNOFF_PAIRS``
given on the command line, so that each call runs the target's whole list
of the project's own checks and then the sign-off command. The base and
the fixed base ran as a pair, which used at most 33.6 GB of the machine's
47 GB (sampled each minute), and r18 lost a run to the kernel with three
whole runs side by side. Each later revision was started once the running
ones had passed their simulations and the start of their DRC decks, the
parts that need most memory. The most seen was 36.0 GB, with the pair's
last DRC decks beside the 104 MHz revision's simulations. The project's own
checks passed in all four calls, and no stage was made again after the
first call.

.. list-table::
   :header-rows: 1

   * - Call
     - Revisions
     - Sign-off command
     - Verdict
   * - 1
     - ``tpoh``, ``tpoh_fix``
     - 12:32 to 14:04 (base) and to 14:15 (fixed base)
     - SIGNOFF PASS, 30 checks; SIGNOFF PASS, 31 checks
   * - 2
     - ``tpoh_eco``
     - 13:43 to 15:01
     - SIGNOFF PASS, 31 checks
   * - 3
     - ``tpoh_eco_fix``
     - 14:18 to 15:35
     - SIGNOFF PASS, 31 checks
   * - 4
     - ``tpoh_fast``
     - 15:18 to 16:25
     - SIGNOFF PASS, 31 checks

.. code-block:: text

   SIGNOFF PASS tpoh: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS tpoh_fix: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS tpoh_eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS tpoh_eco_fix: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS tpoh_fast: 31 passed; not applicable: rebuilt, levels, record

With ``--record`` the ``record`` check writes the run's main figures to
``runs/signoff.csv`` and compares none, so it stands as not applicable.
Every figure written equals the one that r18 recorded, and the file is
unchanged. The release runs, which compare them, are still to be made.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup, hold (ns)
     - Power (mW)
     - Bench, twelve runs
     - Lines, branches
     - Mutants
     - Planted faults
   * - ``tpoh``
     - +1.368, +0.071
     - 48.55
     - pass, 35.0 s
     - 99.77%, 99.31%
     - 26 of 30, 18 of 20
     - 2 of 2
   * - ``tpoh_eco``
     - +0.983, +0.071
     - 50.28
     - pass, 34.0 s
     - 99.77%, 99.31%
     - 26 of 30, 18 of 20
     - 1 of 1
   * - ``tpoh_fix``
     - +1.368, +0.071
     - 48.55
     - pass, 36.8 s
     - 99.77%, 99.31%
     - 26 of 30, 18 of 20
     - 5 of 5
   * - ``tpoh_eco_fix``
     - +0.983, +0.071
     - 50.29
     - pass, 38.3 s
     - 99.77%, 99.31%
     - 26 of 30, 18 of 20
     - 2 of 2
   * - ``tpoh_fast``
     - +0.090, +0.072
     - 58.02
     - pass, 21.5 s
     - 99.77%, 99.31%
     - 26 of 30, 18 of 20
     - 3 of 3

The bench time is the sum of the simulator's wall times of the twelve
listed runs in the bench check, while other runs used the machine.
Every revision's survivors are mutants 7, 15, 16 and 24 (all) and 105 and
107 (control), as in r20. IR drop is below 0.08% on both rails and DRC,
with the kit's extra rules, finds no violation in any revision.

How the planted faults were caught:

.. list-table::
   :header-rows: 1

   * - Revision
     - Fault
     - Failing run
   * - ``tpoh``
     - ``rei_g1_lane3_slot23_bit5``, ``rei_v5_lane2_bit1``
     - ``rei_totals`` (15 and 81 errors)
   * - ``tpoh_eco``
     - ``rei_g1_lane1_slot10_bit2``
     - ``vt_equal_ptr`` (1 error, G1 of slot 41 in lane 1)
   * - ``tpoh_fix``
     - the three faults of the fix, ``fix_stall_force_at_output``,
       ``fix_queue_cfg_behind_trace``
     - ``workload`` (select inverted), ``config`` (the other four)
   * - ``tpoh_eco_fix``
     - ``fix_stall_force_at_output``, ``fix_queue_cfg_behind_trace``
     - ``config`` (11 and 66 errors)
   * - ``tpoh_fast``
     - ``rei_g1_lane1_slot10_bit2`` (mutant 27's change),
       ``fix_stall_force_at_output``, ``fix_queue_cfg_behind_trace``
     - ``rei_totals`` (16 errors), ``config`` (11 and 52 errors)

Mutant scores of the same draw, before the new bench (r18, release 1.4)
and on it (r21):

.. list-table::
   :header-rows: 1

   * - Revision
     - Period
     - r18
     - r21
   * - ``tpoh``
     - 10 ns
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - ``tpoh_eco``
     - 9.615 ns
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - ``tpoh_fix``
     - 10 ns
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - ``tpoh_eco_fix``
     - 9.615 ns
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - ``tpoh_fast``
     - 8.333 ns
     - 25 of 30, 18 of 20
     - 26 of 30, 18 of 20

The seeds and clock phases that ran, and what each new test caught on the
fault copies, are in r20's record, whose bench this is.

Views
-----

The views are those that ``make views`` wrote on this build in r20, from
the same layouts. ``make check-views-all`` ran on them against this run's
sign-off timing, in 20 minutes, and reached the fast grade after its run
had ended. Every port of all five is within 8 ps of the revision's
sign-off at the slow corner, 6 ps at the typical and 5 ps at the fast one,
against the check's 20 ps, with 221 arcs compared and 0 failures at each
corner.

.. code-block:: text

   check_views: slow: 221 arcs compared, 4 crossing bounds left out, 0 failures, table in build/views/tpoh_fast/check_views_slow.txt
   largest difference -0.008 ns (pay_in_tag[13] setup), tolerance 0.020 ns

Release runs
------------

``make release`` then ran on the same checkout with nothing else on the
machine, as two calls one after the other: the base and the fixed base
(``SIGNOFF_PAIRS=tpoh,tpoh_fix``, started while the records of this run
were written), then the other three (``SIGNOFF_PAIRS="tpoh_eco,tpoh_eco_fix
tpoh_fast"``). Each call runs its pairs one after another and the
revisions of a pair side by side, as the target does. The release bars
fail any open item, and ``record`` compares the main figures with
``runs/signoff.csv``. All five passed, ``record`` among the checks, in 1 h
32 min in all (16:42 to 17:15 and 17:16 to 18:15).

.. code-block:: text

   release: tpoh: SIGNOFF PASS tpoh: 31 passed; not applicable: frozen, rebuilt, levels
   release: tpoh_fix: SIGNOFF PASS tpoh_fix: 32 passed; not applicable: rebuilt, levels
   release: tpoh_eco: SIGNOFF PASS tpoh_eco: 32 passed; not applicable: rebuilt, levels
   release: tpoh_eco_fix: SIGNOFF PASS tpoh_eco_fix: 32 passed; not applicable: rebuilt, levels
   release: tpoh_fast: SIGNOFF PASS tpoh_fast: 32 passed; not applicable: rebuilt, levels

How the mutants were caught. A run that the command stops for taking too
long counts as a hang, and a hang counts as caught.

.. list-table::
   :header-rows: 1

   * - Revision
     - Whole run (r21)
     - Release run
   * - ``tpoh``
     - 35 by a failing run, 9 by a hang (6, 9, 13, 17, 20, 91, 102, 106,
       108, all in ``resets_rx``)
     - 44 by a failing run
   * - ``tpoh_eco``
     - 39 by a failing run, 5 by a hang (6, 9, 17, 20, 102, in
       ``resets_rx``)
     - 43 by a failing run, 1 by a hang (17, in ``resets_rx``)
   * - ``tpoh_fix``
     - 43 by a failing run, 1 by a hang (17, in ``resets_rx``)
     - 43 by a failing run, 1 by a hang (17, in ``resets_rx``)
   * - ``tpoh_eco_fix``
     - 44 by a failing run
     - 43 by a failing run, 1 by a hang (17, in ``resets_rx``)
   * - ``tpoh_fast``
     - 44 by a failing run
     - 43 by a failing run, 1 by a hang (17, in ``resets_rx``)

The extra hangs of the whole runs came while two or three whole runs
shared the machine, and the release runs caught each of those mutants by a
failing run, except mutant 17. Mutant 17 inverts the first stage of the
``clk_core`` reset synchronizer, so the core domain does not leave reset.
In the release runs of ``tpoh_eco``, ``tpoh_fix``, ``tpoh_eco_fix`` and
``tpoh_fast``, and in the whole runs of the base and of the first two, the command tried
``resets_rx`` on it first, and that run printed nothing before it was
stopped. The bench's
``wait_ready`` reports a reset that does not end, but the run goes on, and
the later waits for link words have no limit of their own, so it lasts
until its watchdog at 2 ms of simulated time, longer than the command
allows a mutant run (the clean run ends at 180 us, in 0.6 s). This is
reasoning from the bench, not a traced run. Where the command tried
``ret_backpressure`` first (the base's release run and the whole runs of
``tpoh_eco_fix`` and ``tpoh_fast``), mutant 17 failed it. So in the release
runs of four revisions mutant 17 was caught only by a hang. The bench
notes list this as a known gap.

Not run
-------

* ``make density`` on this build's GDS, whose DEFs equal r18's.
* A traced run of mutant 17 in ``resets_rx``: why it runs past the
  command's limit is reasoned from the bench above.
