r16: views, views check and release runs of release 1.2
========================================================

The checkout of r15 (commit cfbf7f3) ran ``make views``,
``make check-views-all``, ``make check-views-bad`` and ``make release``
after its whole sign-off. No stage was rebuilt, so both revisions are the
layouts of r15.

Views
-----

``make views`` wrote each revision's views with the sign-off's Liberty
files and parasitics, one corner a session, and now also the spare list
``tpoh_spares.txt`` from each revision's DEF. Both lists hold the same
1,558 cells in 82 groups, since the ECO round left the spares as the base
placed them:

.. code-block:: text

   spare_list: 1558 spares in 82 groups written to build/views/tpoh/tpoh_spares.txt
   spare_list: 1558 spares in 82 groups written to build/views/tpoh_eco/tpoh_spares.txt
   spare_0_a21oi_1_0        0      sg13g2_a21oi_1        21.84     489.51 FS     A1=spare_0_low_1 A2=spare_0_low_1 B1=spare_0_low_1

Views check
-----------

``make check-views-all`` timed each Liberty view in a one-instance wrapper
against the revision's own sign-off folder of r15. Both revisions pass at
every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs compared
     - Largest difference, r15 (both revisions)
     - r14, on the r13 layout
   * - slow
     - 221
     - 8 ps (``pay_in_tag[13]`` setup)
     - 8 ps
   * - typical
     - 221
     - 6 ps (``pay_in_tag[13]`` setup)
     - 7 ps
   * - fast
     - 221
     - 5 ps (``pay_in_tag[14]`` setup)
     - 5 ps

The four bounds left out, with the block's setup slack at the slow corner
(they have no hold check):

.. code-block:: text

   left out at slow, a crossing bound that no timing model carries: rst_core_n into clk_rx, block setup slack 2.218 ns, hold slack not timed
   left out at slow, a crossing bound that no timing model carries: rst_rx_n into clk_core, block setup slack 2.390 ns, hold slack not timed
   left out at slow, a crossing bound that no timing model carries: scan_en into clk_rx, block setup slack 2.932 ns, hold slack not timed
   left out at slow, a crossing bound that no timing model carries: scan_mode into clk_rx, block setup slack 2.248 ns, hold slack not timed

In the revision the same four have +1.910, +2.082, +2.624 and +1.940 ns,
against +1.388, +1.684, +2.105 and +1.450 ns in r14.
``make check-views-bad`` added 0.1 ns to the setup constraint of
``pay_in_valid`` in a copy of the base's typical view, and the check failed
there:

.. code-block:: text

   FAIL typ pay_in_valid: setup slack of the view 3.716 ns, of the block 3.814 ns, differs by -0.099 ns
   check-views-bad: passed, the check failed the altered view at pay_in_valid

Release runs
------------

``make release SIGNOFF_JOBS=10`` ran the sign-off of both revisions with
the release bars, under which any open item fails, and the record check
against the figures that r15 wrote to ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 924 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tpoh: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 121 s
   PASS  drc          3 of 3 items passed, 941 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tpoh_eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs leave out the kit's extra DRC rules for a design of over
10,000 cells, as the command notes. The whole runs of r15 ran them, and
they passed on the same GDS. Both revisions pass the release bars. The
views check and the release runs shared the machine.
