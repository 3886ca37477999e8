r19: release runs of release 1.4, and the fast grade's surviving mutant traced
==============================================================================

This run finishes release 1.4 on the checkout of its clean run r18 (commit
1b9c359, whose build folder it reuses): the release runs of all five
revisions, a whole run of the fast grade with its mutant miss listed, and a
trace of why the locked testbench lets mutant 27 through at 8.333 ns. No
layout, layout script or limit changed: the layouts and their pictures are
r18's (``img/fast_routed.png`` for the fast grade).

Release runs
------------

``make release`` ran on the r18 checkout as two calls side by side, one
for ``tpoh``, ``tpoh_fix`` and ``tpoh_fast`` and one for the two 104 MHz
revisions (``SIGNOFF_PAIRS`` given on the command line), because the
target at 1b9c359 runs the revisions one after another, which would take
about five hours. The target now runs them two at a time itself, as
``make signoff`` does. The five release runs took 2 hours 3 minutes in
all.

.. code-block:: text

   SIGNOFF PASS tpoh: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tpoh_fix: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS tpoh_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tpoh_eco_fix: 31 passed; not applicable: rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 2067 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL tpoh_fast (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The four revisions of release 1.3 pass the release bars at the commit of
release 1.4, with the ``record`` check among them (every main figure
within 2% of ``runs/signoff.csv``, as r18 recorded it). The fixed base's
run includes its three planted faults of the fix, each caught by the
patched bench (``config`` twice, ``workload`` once). The fast grade passes
every release check but ``mutants``: the same draw as in r18, with the same
five survivors (7, 15, 16, 24 and 27). Seven mutants that r18's whole run
caught by a failing run ended here as hung runs, which the command counts
as caught too; the release runs ran two at a time beside other work. The release bars fail any open item, so the
fast grade cannot pass them while ``tpoh_fast:mutants`` is open.

The release runs leave out the kit's extra DRC rules for designs over
10,000 cells. The whole runs of r18 ran them on the same GDS and passed.

The fast grade with its miss listed
-----------------------------------

The pending row ``tpoh_fast:mutants`` came after r18's commit, so r18's
run could not read the verdict with it. A whole run of the fast grade on a
checkout of 1f97017, which holds the row, read the same layout beside the
two 104 MHz release runs (81 minutes). Every check passed but two:
``mutants`` was open (the same 25 of 30, with the row's reason), and
``record`` failed, because that commit's ``runs/signoff.csv`` had no row
for the fast grade yet (r18's ``--record`` figures were committed later,
in b2116a1):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2246 s
   PASS  drc          3 of 3 items passed, 6049 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tpoh_fast: run once with --record, and commit it
   SIGNOFF FAIL tpoh_fast (not signed off): 29 passed; failed: record; open: mutants; not applicable: rebuilt, levels, faults

The run was therefore repeated on a checkout of 40ae296, which holds both
the row (with the traced cause below) and the recorded figures, again on
r18's layout:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2680 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: the locked testbench misses the bar at 8.333 ns: ...]
   PASS  drc          3 of 3 items passed, 5692 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN tpoh_fast (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

With the row listed, the fast grade's verdict is SIGNOFF OPEN: 30 checks
passed, DRC with the kit's extra rules and the record among them, and
``mutants`` alone is open. It is not signed off. The run took 95 minutes
alone on the machine, and its figures equal r18's (setup +0.090 ns, hold
+0.072 ns, 58.02 mW, 193 instances touched).

The surviving mutant traced
---------------------------

Mutant 27 inverts ``rcvd[82]`` in lane 1's ``sel_rcvd`` (``tpoh_ho_ctx.sv``
line 88), bit 2 of slot 10's received REI total as the G1 REI reads it. Run
with the mutant's own build in the r18 release folder, ``rei_totals``
fails at 10 ns with two errors (G1 ``81`` where ``51`` was expected),
``vt_equal_ptr`` fails at 9.615 ns with one, and both pass at 8.333 ns.

``make rei-trace`` (``tests/rei_trace/``) builds the patched sources and the
locked bench with a monitor bound into every path context, runs the twelve
listed runs at 10, 9.615 and 8.333 ns with the sign-off's seed, and replays
each G1 of lane 1, slot 10 with the bit inverted. The replay first checks
its model of the RTL: the REI and the sent total that it computes must equal
the traced ones at every G1. ``make rei-trace-bad`` changes one traced sent
total and the replay fails, as it must. Excerpt of the 36 rows:

.. code-block:: text

   lane 1, slot 10, bit 2 of the selected received total inverted
   run                                    G1  live  first G1 whose REI differs
   vt_equal_ptr@10                         3     1  none
   rei_totals@10                           6     2  t=102036 ns, REI 5 against 8
   out_stall@10                            3     2  none
   config@10                              17    15  none
   vt_equal_ptr@9.615                      3     1  t=342960 ns, REI 8 against 4
   rei_totals@9.615                        6     2  none
   config@9.615                           17    16  none
   vt_equal_ptr@8.333                      3     1  none
   rei_totals@8.333                        6     2  none
   out_stall@8.333                         3     2  none
   config@8.333                           17    15  none
   runs that would catch it: 2 of 36

("live" counts the G1 words with the slot's known and sync bits set, which
send a REI.) The replay agrees with the mutant runs at all three periods.
The G1 REI is the received total less the sent total, so the inverted bit
cancels unless bit 2 of the two totals differs. The received totals come by
records on ``clk_rx``, whose period does not change, so they reach slot 10
at other points of the core's frames at each period. At 10 ns, in
``rei_totals``, a G1 finds 15 received against 10 sent, where bit 2 differs;
at 8.333 ns the same run's G1 words find 17 against 8 and 18 against 16,
and all 20 live G1 words over the four runs that reach the slot find bit 2
equal. The testbench is locked for the fast grade, so no test is added; the
row ``tpoh_fast:mutants`` in ``tb/pending`` now gives this cause, and the
bench notes list the period-dependent check as a known gap.

Not run or not checked
----------------------

- The whole runs of the four revisions of release 1.3 were not repeated:
  their release runs read r18's layouts, which r18's whole runs judged.
- The trace replays the unchanged design with the bit inverted in a model
  of the REI select. The mutant's own build was run only for
  ``rei_totals`` and ``vt_equal_ptr`` at the three periods, not for all
  twelve runs.
