r09: the mutant proof with more patience
========================================

The draw of r07 left five survivors among the 30 mutants over all modules
and two among the 20 in control logic. The command replaces a survivor
when its proof shows that the mutant changes no output, and sets one aside
when all it changes is reads of a memory that no output uses. Both were
undecided in r07. This run set ``patience = 20`` in the sign-off
configuration, which multiplies every time-out of the command by 20, and
ran ``--only mutants`` with its own output folder on the RTL of e2e2dcd
and the bench of 97e4dd4. It took 360 s on 6 cores.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 359 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   figures: mutants_percent=83.333 control_mutants_percent=90

The proofs ended as they had at the stock time-out, each within 0.1 s of
solver time:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Exact change
     - Outcome of the proof
   * - 7 (all)
     - ``a_men`` of lane 2's context memory stuck at 1: port A reads in
       every cycle, also when no VT byte is at R1
     - "Output 0 of miter was asserted in frame 0, networks are not
       equivalent" (0.01 s). The memory's pins are outputs of the proof,
       so the extra reads differ at once. No set-aside verdict was given.
   * - 11 (all)
     - The J2 read range of the configuration decoder raised from vt < 28
       to vt < 29, so a read of vt 28 goes to the memory
     - "No output failed in 7 frames, reached limit on the number of
       timeframes (8)" (0.04 s)
   * - 15 (all)
     - Lane 0's output FIFO keeps ``room_ok`` up to 15 words instead of 14
     - the same frame limit (0.03 s)
   * - 16 (all)
     - Lane 3's trace-request carrier captures a request while it is busy
     - the same frame limit (0.06 s)
   * - 24 (all)
     - Entry 22 of lane 2's trace-reply buffer is loaded whenever the
       write pointer points at it, with or without a reply
     - the same frame limit (0.00 s)
   * - 105 (control)
     - ``a_men`` of lane 0's context memory has no reset
     - "asserted in frame 7, networks are not equivalent" (0.00 s)
   * - 107 (control)
     - Bit 1 of lane 3's request pacing counter stuck at 0, so the
       counter runs out in about half of its 16 cycles
     - the same frame limit (0.06 s)

The proof is bounded by its number of time frames, not by time, so more
patience changes nothing. Mutants 7 and 105 only add reads of a context
memory that no output uses, which the command documents as a case that it
sets aside, and mutant 24 is a clock-gate enable whose extra loads nothing
reads, which it documents as a case that its proof replaces. Neither
analysis gave a verdict on this design, so the pending row names these
three with a reason that starts with 'tool:'. The configuration keeps
``patience = 2`` as margin for a slower machine.

Mutant 11 is seen at the ports, in the cycle in which the answer to a read
of vt 28 appears. The ``config`` run now checks that cycle, and a copy of
the RTL with the change fails it.
