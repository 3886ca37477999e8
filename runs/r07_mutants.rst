r07: bench checks for the mutant survivors
==========================================

Run r06 left six survivors in the mutant draw over all modules, two short
of the bar. The bench of commit 97e4dd4 adds a second superframe to the merge_race run,
with queue fills that compare every address bit of every entry both ways
while its own VT is read, the model's same-edge and VT-gap cases, and a
sweep of the single free port B word before a queued V5. The function
checks then ran on their own with ``--only bench,coverage,mutants``.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught

.. list-table::
   :header-rows: 1

   * - Draw
     - r06
     - r07
   * - All modules (bar 26 of 30)
     - 24
     - 25
   * - Control logic (bar 14 of 20)
     - 17
     - 18

The new checks catch the stuck address bit of the merge queue's compare
and, in the control draw, the stuck drain hazard of the same queue. Each
was also planted by hand in a copy of the RTL in other lanes, entries and
bits, and the run failed every time.

The five survivors left change nothing that the ports show. Their reasons
are listed in the bench guide, "Mutant survivors". The command's proof did
not decide them, so the item stays open in the pending list. The twelve
runs took 15.1 s of simulation together in one of these runs, within the
40 s that the command allows.
