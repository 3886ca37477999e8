r08: make signoff from a clean checkout
=======================================

A fresh clone of commit 23ad742 (RTL of e2e2dcd, bench of 97e4dd4), with
an empty build folder, ran ``make signoff`` once. It synthesized the RTL,
built the layout to GDS, ran the project's own checks and then the whole
sign-off command, in 63 minutes on 8 threads, most of them in the kit's
DRC deck.

.. code-block:: text

   check_floorplan: utilization 54.5%, target 53% plus up to 4 points of repair
   check_floorplan: passed
   scan-shift: PASS on build/flow/final.v build/flow/placed.v
   xcheck: PASS, no unknown control output after reset
   clk_core period 9.615 ns, worst slack max 1.046, setup endpoints failing: 0
   PASS  record       17 of 17 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN tpoh (not signed off): 29 passed; open: mutants

Every figure equals that of r06 (setup +1.449 ns, hold +0.057 ns, 33,942
cells, 47.38 mW), and the ``record`` check, which compares the run with
``runs/signoff.csv``, passed. The layout therefore rebuilds from the
committed files alone. The mutant draw gives the 25 of 30 of r07, and it
is the only open item of the command. Layer density was not part of this
run.
