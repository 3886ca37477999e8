r26: whole sign-off of release 2.0 from one clean checkout
==========================================================

Run r24 made the whole sign-off of the base and the 104 MHz revision, and
run r25 added the fast grade's round 2 on a copy of r24's build. This run
makes every layout again from an empty build folder on a fresh clone of
commit 6d1b062, and runs ``make signoff SIGNOFF_FLAGS=--record`` there. No
RTL, constraint, layout script, ECO script, sign-off configuration or limit
changed since r25 (commit 3815767). The commits between change documents,
records and the picture script.

Checkout and layouts
--------------------

The first call, ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_PAIRS=tpoh,tpoh_eco``, started at 14:36. Synthesis, the layout, the
104 MHz round, the fast grade's start timing and both of its rounds, and all
of the project's own checks took 29 minutes, and the sign-off command
started at 15:05. Every DEF equals those of r24 and r25 byte for byte:

.. code-block:: text

   build/flow/final.def  0a51ddd7d5262321...  equal to r24 and r25
   build/eco/final.def   0a51ddd7d5262321...  equal to r24 and r25
   build/fast/final.def  e6739fbdafb9d419...  equal to r25

The build draws the three layout pictures again. Their compressed streams
differ from the committed ones and their pixels are equal, so the committed
pictures stand. The project's checks passed as in r24: floorplan (56.9%
placed utilization), spares, scan shift through all 8 chains on the base
and the fast grade, the four-state run, the reset check and its bad case,
the equivalence of the 104 MHz round and both fast grade rounds with the
RTL, each ECO revision's outline, pins, spares, clock tree and budget with
its bad case, and no TopMetal2 shape in any GDS.

Sign-off runs
-------------

The base and the 104 MHz revision ran side by side from 15:05 and both
ended with SIGNOFF PASS at 17:46:

.. code-block:: text

   SIGNOFF PASS tpoh: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS tpoh_eco: 31 passed; not applicable: rebuilt, levels, record

``record`` wrote their rows of ``signoff.csv`` again, and every figure
equals r24's (setup +0.649 and +0.418 ns, hold +0.029 ns, 38,861 cells).

A second call for the fast grade started at 16:18 beside the pair, under a
guard that stops it when less than 3 GB of memory is free. It ran the
project's checks again, all passed, and the sign-off command passed 11
checks (lock, design, size, structure, frozen, equiv, placement,
crossings, antenna, grid and lvs). At 17:41, with the pair's planted faults
compiling beside three DRC decks, 2 GB were free and the guard stopped it.
The pair was not touched. A third call for the fast grade started alone at
17:46.

It ran the project's checks again, all passed, and the whole run ended
with SIGNOFF PASS at 20:30:

.. code-block:: text

   SIGNOFF PASS tpoh_fast: 31 passed; not applicable: rebuilt, levels, record

Its ``record`` rewrote the fast grade's rows of ``signoff.csv`` with the
figures of r25 (setup +0.022 ns, hold +0.060 ns, 232 instances touched as
the command counts them). The DRC deck alone took 117 minutes, as beside
the pair. All three revisions of release 2.0 are thereby signed off from
one clean checkout at commit 6d1b062, in three calls of ``make signoff`` on
one build folder that made no stage again after the first.
