Runs
====

Each run that decided something has a record beside this page. The file
``signoff.csv`` holds the main figures of the last whole sign-off run of
each revision (``tpoh``, ``tpoh_eco``, ``tpoh_fix``, ``tpoh_eco_fix`` and ``tpoh_fast``), as
``make signoff SIGNOFF_FLAGS=--record`` writes them, and the command's ``record`` check
compares later runs with it. Run r24 wrote the rows of ``tpoh`` and
``tpoh_eco``, run r25 those of ``tpoh_fast``, run r26 all three again
with equal figures, and the rows of the fixed
revisions still hold release 1.5's figures. Slack is at
the slow corner (setup) and the fast corner (hold) with 5% OCV and the
specification's uncertainty, in the ``func`` mode. Area is the standard-cell
area without fill, and the macros add 1,544,541 um2 to every row.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - 2839956
     - synthesis
     - -0.297 (ideal)
     - -3.865
     - not timed
     - n/a
     - n/a
     - 36,405
     - 867,360
   * - `r02 <r02_first_placement.rst>`_
     - 2839956 and a draft of the rx port register
     - global placement
     - -1.762
     - -1,730.9
     - not timed
     - n/a
     - n/a
     - 48,631
     - 1,144,592
   * - `r03 <r03_sizing.rst>`_
     - 78ee995
     - synthesis
     - +0.125 (ideal)
     - 0
     - not timed
     - n/a
     - n/a
     - 31,514
     - 774,095
   * - `r04 <r04_first_route.rst>`_
     - 78ee995
     - GDS
     - +1.564
     - 0
     - +0.079
     - 0
     - 0 (router)
     - 44,308
     - 1,128,300
   * - `r05 <r05_first_signoff.rst>`_
     - 78ee995
     - whole sign-off
     - +1.564
     - 0
     - +0.079
     - 0
     - 0 (deck and router)
     - 44,300
     - 1,128,266
   * - `r06 <r06_freeze_signoff.rst>`_
     - e2e2dcd
     - whole sign-off
     - +1.449
     - 0
     - +0.057
     - 0
     - 0 (deck and router)
     - 49,211
     - 1,245,698
   * - `r07 <r07_mutants.rst>`_
     - e2e2dcd, bench of 97e4dd4
     - bench, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r08 <r08_clean_signoff.rst>`_
     - e2e2dcd, from a clean checkout
     - whole sign-off
     - +1.449
     - 0
     - +0.057
     - 0
     - 0 (deck and router)
     - 49,211
     - 1,245,698
   * - `r09 <r09_mutant_proof.rst>`_
     - e2e2dcd, bench of 97e4dd4
     - mutants, patience 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r10 <r10_eco_round1.rst>`_
     - e2e2dcd, 104 MHz revision
     - ECO round 1 and timing checks
     - +1.064
     - 0
     - +0.057
     - n/a
     - n/a (layout of r08)
     - 49,211
     - 1,245,698
   * - `r11 <r11_clean_signoff_both.rst>`_
     - e2e2dcd, base, from a clean checkout
     - whole sign-off, PASS
     - +1.449
     - 0
     - +0.057
     - 0
     - 0 (deck and router)
     - 49,211
     - 1,245,698
   * - `r11 <r11_clean_signoff_both.rst>`__
     - e2e2dcd, 104 MHz revision, same checkout
     - whole sign-off, PASS
     - +1.064
     - 0
     - +0.057
     - 0
     - 0 (deck and router)
     - 49,211
     - 1,245,698
   * - `r12 <r12_views_release.rst>`_
     - e2e2dcd, both revisions, same checkout
     - views, views check, release runs, PASS
     - +1.449, +1.064
     - 0
     - +0.057
     - 0
     - 0 (deck and router)
     - 49,211
     - 1,245,698
   * - `r13 <r13_east_end.rst>`_
     - e2e2dcd, base, clean checkout of 8cf2070
     - whole sign-off, PASS
     - +1.229
     - 0
     - +0.083
     - 0
     - 0 (deck and router)
     - 49,534
     - 1,250,610
   * - `r13 <r13_east_end.rst>`__
     - e2e2dcd, 104 MHz revision, same checkout
     - whole sign-off, PASS
     - +0.997
     - 0
     - +0.083
     - 0
     - 0 (deck and router)
     - 49,534
     - 1,250,610
   * - `r14 <r14_views_release.rst>`_
     - e2e2dcd, both revisions, same checkout
     - views, views check, release runs, PASS
     - +1.229, +0.997
     - 0
     - +0.083
     - 0
     - 0 (deck and router)
     - 49,534
     - 1,250,610
   * - `r15 <r15_spares.rst>`_
     - e2e2dcd, base, clean checkout of cfbf7f3
     - whole sign-off, PASS
     - +1.368
     - 0
     - +0.071
     - 0
     - 0 (deck and router)
     - 49,302 (1,558 of them spares)
     - 1,260,906 (20,234 of it spares)
   * - `r15 <r15_spares.rst>`__
     - e2e2dcd, 104 MHz revision, same checkout
     - whole sign-off, PASS
     - +0.983
     - 0
     - +0.071
     - 0
     - 0 (deck and router)
     - 49,302 (1,558 of them spares)
     - 1,260,906 (20,234 of it spares)
   * - `r16 <r16_views_release.rst>`_
     - e2e2dcd, both revisions, same checkout
     - views, views check, release runs, PASS
     - +1.368, +0.983
     - 0
     - +0.071
     - 0
     - 0 (deck and router)
     - 49,302 (1,558 of them spares)
     - 1,260,906 (20,234 of it spares)
   * - `r17 <r17_k4_fix.rst>`_
     - e2e2dcd, base, clean checkout of 6a3277d
     - whole sign-off, PASS
     - +1.368
     - 0
     - +0.071
     - 0
     - 0 (deck and router)
     - 49,302 (1,558 of them spares)
     - 1,260,906 (20,234 of it spares)
   * - `r17 <r17_k4_fix.rst>`__
     - e2e2dcd, 104 MHz revision, same checkout
     - whole sign-off, PASS
     - +0.983
     - 0
     - +0.071
     - 0
     - 0 (deck and router)
     - 49,302 (1,558 of them spares)
     - 1,260,906 (20,234 of it spares)
   * - `r17 <r17_k4_fix.rst>`__
     - e2e2dcd with the K4 patch, fixed base, same checkout
     - K4 fix in metal, whole sign-off, PASS
     - +1.368
     - 0
     - +0.071
     - 0
     - 0 (deck and router)
     - 49,302 (18 of the 1,558 spares in use)
     - 1,260,906 (20,234 of it spares)
   * - `r17 <r17_k4_fix.rst>`__
     - e2e2dcd with the K4 patch, fixed 104 MHz revision, same checkout
     - whole sign-off, PASS
     - +0.983
     - 0
     - +0.071
     - 0
     - 0 (deck and router)
     - 49,302 (18 of the 1,558 spares in use)
     - 1,260,906 (20,234 of it spares)
   * - `r17 <r17_k4_fix.rst>`__
     - all four revisions, same checkout
     - views, views check, release runs, PASS
     - +1.368, +0.983
     - 0
     - +0.071
     - 0
     - 0 (deck and router)
     - 49,302 (18 of the 1,558 spares in use in the fixed stepping)
     - 1,260,906 (20,234 of it spares)
   * - `r18 <r18_fast_grade.rst>`_
     - e2e2dcd with the K4 patch, fast grade at 8.333 ns, round 1 first
       try (04a78e4)
     - round 1, sign-off timing only; port skew 0.616 ns and unconnected
       fill supplies found after
     - +0.096
     - 0
     - +0.035
     - 0
     - 0 (router)
     - 49,430 (128 added)
     - not measured
   * - `r18 <r18_fast_grade.rst>`__
     - e2e2dcd, base, clean checkout of 1b9c359
     - whole sign-off, PASS
     - +1.368
     - 0
     - +0.071
     - 0
     - 0 (deck and router)
     - 49,302 (1,558 of them spares)
     - 1,260,906 (20,234 of it spares)
   * - `r18 <r18_fast_grade.rst>`__
     - e2e2dcd, 104 MHz revision, same checkout
     - whole sign-off, PASS
     - +0.983
     - 0
     - +0.071
     - 0
     - 0 (deck and router)
     - 49,302 (1,558 of them spares)
     - 1,260,906 (20,234 of it spares)
   * - `r18 <r18_fast_grade.rst>`__
     - e2e2dcd with the K4 patch, fixed base, same checkout
     - whole sign-off, PASS (run again after the machine ran out of
       memory)
     - +1.368
     - 0
     - +0.071
     - 0
     - 0 (deck and router)
     - 49,302 (18 of the 1,558 spares in use)
     - 1,260,906 (20,234 of it spares)
   * - `r18 <r18_fast_grade.rst>`__
     - e2e2dcd with the K4 patch, fixed 104 MHz revision, same checkout
     - whole sign-off, PASS
     - +0.983
     - 0
     - +0.071
     - 0
     - 0 (deck and router)
     - 49,302 (18 of the 1,558 spares in use)
     - 1,260,906 (20,234 of it spares)
   * - `r18 <r18_fast_grade.rst>`__
     - e2e2dcd with the K4 patch, fast grade at 8.333 ns, same checkout
     - whole sign-off, FAIL on ``mutants`` alone (25 of 30, listed)
     - +0.090
     - 0
     - +0.072
     - 0
     - 0 (deck and router)
     - 49,495 (193 added by round 1, 18 of the 1,558 spares in use)
     - 1,263,606 (20,234 of it spares)
   * - `r19 <r19_release_1_4.rst>`__
     - e2e2dcd with and without the K4 patch, all five revisions, r18's
       checkout (1b9c359)
     - release runs: PASS for the four revisions of release 1.3, FAIL on
       ``mutants`` alone for the fast grade; whole run of the fast grade with the miss listed, OPEN on ``mutants`` alone; the surviving
       mutant traced (``make rei-trace``)
     - +1.368, +0.983, +1.368, +0.983, +0.090
     - 0
     - +0.071 (+0.072 fast grade)
     - 0
     - 0 (deck and router)
     - as r18
     - as r18
   * - `r20 <r20_bench_ratio.rst>`__
     - e2e2dcd with and without the K4 patch, a clean checkout of f9cdd4a
       brought to 062060b
     - all five layouts rebuilt equal to r18's; testbench with
       ratio-independent REI, stall and queued-write tests; whole sign-off
       of the fast grade PASS (mutants 26 of 30) and of the fixed base
       PASS (5 of 5 planted faults); function checks of the other three PASS
     - +0.090 (fast grade), +1.368 (fixed base)
     - 0
     - +0.072 (fast grade), +0.071 (fixed base)
     - 0
     - 0 (deck and router)
     - as r18
     - as r18
   * - `r21 <r21_clean_signoff.rst>`__
     - e2e2dcd with and without the K4 patch, r20's checkout brought to
       aeb401d
     - whole sign-off of all five with ``--record``: PASS for all five
       (mutants 26 of 30 in each, every planted fault caught); views of
       all five checked; release runs PASS for all five
     - +1.368, +0.983, +1.368, +0.983, +0.090
     - 0
     - +0.071 (+0.072 fast grade)
     - 0
     - 0 (deck and router)
     - as r18
     - as r18
   * - `r22 <r22_release_2_0.rst>`__
     - abcb2ab (release 2.0, laid out anew)
     - whole sign-off of all three, not finished at the end of the session:
       every finished check passed but the fanout of one inverter
     - +1.408, +1.023, +0.122
     - 0
     - +0.065 (+0.066 fast grade)
     - 0
     - not finished
     - 50,107 and 1,596 spares
     - not read
   * - `r23 <r23_reply_buffer.rst>`__
     - 564f302, c00f0d3 (reply buffer mend, taken out again)
     - routed (first form), placed (second form); floorplan check failed at
       57.7% and 57.6% utilization
     - +1.019 (flow's own timing, first form)
     - 0
     - +0.027 (flow's own timing)
     - not read
     - 0 (router)
     - 58,204 and 1,748 spares (first form)
     - not read
   * - `r24 <r24_release_2_0.rst>`__
     - 1b17312 (release 2.0 with the reply buffer of DR50)
     - whole sign-off of the base and the 104 MHz revision: SIGNOFF PASS
       for both; fast grade after round 1 only, not signed off
     - +0.972, +0.701, -0.242 (fast grade)
     - 0, 0, not read
     - +0.029 (fast corner)
     - 0
     - 0 (router and deck)
     - 55,652 and 1,691 spares
     - not read
   * - `r25 <r25_fast_round2.rst>`__
     - 3815767 (the RTL of r24, fast grade round 2)
     - fast grade round 2 on r24's layout and its whole sign-off: SIGNOFF
       PASS; release runs of the base and the 104 MHz revision: SIGNOFF PASS
     - +0.022 (fast grade)
     - 0
     - +0.060 (fast corner)
     - 0
     - 0 (router and deck)
     - 55,785 and 1,691 spares
     - 1,393,220
   * - `r26 <r26_clean_signoff.rst>`__
     - 6d1b062 (the RTL and scripts of r25)
     - all layouts from an empty build folder and ``make signoff``: SIGNOFF
       PASS for all three revisions
     - +0.649, +0.418, +0.022 (fast grade)
     - 0, 0
     - +0.029, +0.060 (fast corner)
     - 0
     - 0 (router and deck)
     - 55,652 and 1,691 spares (DEFs equal to r25)
     - 1,391,900
