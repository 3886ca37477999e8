r14: views, views check and release runs of release 1.1
========================================================

The checkout of r13 ran the release runs at commit 25464b0, and then
``make views``, ``make check-views-all`` and ``make check-views-bad`` at
commit 21adb71. Neither commit changes an input of a layout stage since
8cf2070 (only documents, the views and path scripts and the pictures), so
no stage was rebuilt and both revisions are the layouts of r13. The views
were first written at 25464b0 and checked with the same results. At
21adb71 the functional SDC view opens with what the chip must do at the
reset and test ports, and the views read the parasitics before the
constraints. On the main build, whose layout is the same, the slow Liberty
view came out the same byte for byte after that change.

Views check
-----------

``make views`` wrote each revision's views with the sign-off's Liberty
files and parasitics, one corner a session. ``make check-views-all`` timed
each Liberty view in a one-instance wrapper against the revision's own
sign-off folder of r13. It now compares each port's arcs against its own
clock, and lists apart the crossing bounds from ports into the other clock.
Both revisions pass at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs compared
     - Largest difference, r13 layout (both revisions)
     - r12, on the r11 layout
   * - slow
     - 221
     - 8 ps (``pay_out_data[22]`` setup)
     - 92 ps at 21 inputs, 1.7 ns at ``rst_rx_n``
   * - typical
     - 221
     - 7 ps (``pay_in_tag[13]`` setup)
     - 59 ps, 0.96 ns
   * - fast
     - 221
     - 5 ps (``pay_in_tag[13]`` setup)
     - 36 ps, 0.53 ns

On the r11 layout the same new check still fails at 21 receive link inputs
and two scan inputs (up to 92 ps at the slow corner) and agrees within 1 ps
at ``rst_rx_n``. So the comparison by clock closes the ``rst_rx_n`` item,
and the buffers at the pins close the others.

The four bounds left out, with the block's setup slack at the slow corner
(they have no hold check):

.. code-block:: text

   left out at slow, a crossing bound that no timing model carries: rst_core_n into clk_rx, block setup slack 1.696 ns, hold slack not timed
   left out at slow, a crossing bound that no timing model carries: rst_rx_n into clk_core, block setup slack 1.992 ns, hold slack not timed
   left out at slow, a crossing bound that no timing model carries: scan_en into clk_rx, block setup slack 2.413 ns, hold slack not timed
   left out at slow, a crossing bound that no timing model carries: scan_mode into clk_rx, block setup slack 1.758 ns, hold slack not timed

In the revision the same four have +1.388, +1.684, +2.105 and +1.450 ns.
``make check-views-bad`` added 0.1 ns to the setup constraint of
``pay_in_valid`` in a copy of the base's typical view, and the check failed
there:

.. code-block:: text

   FAIL typ pay_in_valid: setup slack of the view 3.551 ns, of the block 3.650 ns, differs by -0.099 ns
   check-views-bad: passed, the check failed the altered view at pay_in_valid

Release runs
------------

``make release SIGNOFF_JOBS=14`` ran the sign-off of both revisions with
the release bars, under which any open item fails, and the record check
against the figures that r13 wrote to ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tpoh: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 127 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tpoh_eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs leave out the kit's extra DRC rules for a design of over
10,000 cells, as the command notes. The whole runs of r13 ran them, and
they passed on the same GDS. Both revisions pass the release bars.
