r17: K4 code fix in metal, make signoff of four revisions
=========================================================

Release 1.2 (r15) sends, with ``HO_CFG[s].force_vt_rdi`` set, V5 RDI 1 with
the last received ERDI code in K4 bits 3:1. Enhanced RDI for VC-1x paths
(ITU-T G.707) wants K4 bit 5 equal to V5 bit 8 in every code, so a healthy
path (code ``001``) sent a K4 that contradicts its V5. No bench run failed,
because the model followed the interface as written. The fixed revisions
send ``100`` in K4 while the force is set, and the fix is made with the
base's spare cells in the metal and via layers alone.

Cause and fix
-------------

RTL. The inserter forms K4 at R3, where the slot's insert controls are held
in ``cfg_r3``, so ``eco/fix/rtl.patch`` adds one line,
``k4_erdi = cfg_r3[10] ? 3'b100 : erdi``, and no register. The patched
model and the new test ``vt_force`` are in ``eco/fix/tb.patch``. Run on the
base RTL before this run, the patched bench failed as it must:

.. code-block:: text

   ERROR bench 107315927: word 6744 lane 3 VT 3.18: K4 code 101, allowed 100 (forced)
   vt_force: superframe 3 sent, 4144 V5 and 4144 K4 checked, 2883 errors
   BENCH FAIL: 2883 errors

Layout. ``eco/fix/find_cuts.py`` found by simulation, in each lane of the
base netlist, the net that carries each ERDI bit to its ``value_r4`` flop
alone. Lane 2's three ERDI nets have wire on Metal4 and Metal5, so its cuts
lie one gate earlier, two of them on the complement and bit 0 on both
inputs of its AND-OR gate. The 13 cuts take 18 spares: 8 multiplexers for
forced zeros, 5 NOR2 and inverter pairs for forced ones and one forced zero
with no multiplexer in reach. The touched nets were routed alone on a
scratch copy in which every other net is held as special shapes, and
spliced back. The first attempt left the multiplexers of groups 15 and 51
without pin access, and the second routed with no violation on the fix's
nets. A review of the fix before the run found two serious and five minor
faults (DR24 to DR30), all fixed here.

Run
---

A fresh clone of commit 6a3277d, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7`` once. The sign-off command
ran the base with the fixed base, then the two 104 MHz revisions, two at a
time. The main build folder, built from the same files, gave the same
``final.def`` of the base and of the fixed base byte for byte, and the same
spare choice and timing tables.

.. code-block:: text

   cuts: lane 2 bit 0: _07491_ passed over, it has wire on Metal4 Metal5 Via3 Via4
   cuts: lane 2 bit 0 part 0: net _07490_, pins _28091_/B1, forced 0, D differs in 12 of 4096 words
   cuts: lane 2 bit 0 part 1: net g_lane[2].u_lane.u_queue.fwd_data[6], pins _28091_/A2, forced 0, D differs in 12 of 4096 words
   patch: spare_32_mux2_1_0 is beyond the spare reach of 240.0 um from the cut's cells
   unreached: spare_15_mux2_1_0 left out for the next attempt
   unreached: spare_51_mux2_1_0 left out for the next attempt
   unreached: the fix's nets routed with no violation
   splice: components equal to the base
   splice: 48695 untouched nets equal to the base
   splice: 53 nets routed, 7295.8 um of wire, layers changed: Metal1 Metal2 Metal3 Via1 Via2
   timing: 9.615 ns, slow setup, worst slack through the patch 4.718 ns
   timing: 9.615 ns, fast hold, worst slack through the patch 0.216 ns

Spares used
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Lane
     - ERDI bit
     - Spares
     - Place (um)
     - To the cut's cells, to the force register (um)
   * - 0
     - 0
     - ``spare_16_mux2_1_0``
     - 840, 440
     - 218, 160
   * - 0
     - 1
     - ``spare_12_mux2_1_0``
     - 639, 278
     - 188, 525
   * - 0
     - 2
     - ``spare_16_nor2_1_0``, ``spare_16_inv_1_0``
     - 845, 437 and 833, 437
     - 225, 160 and 212, 172
   * - 1
     - 0
     - ``spare_32_mux2_1_0``
     - 1,682, 440
     - 302, 173
   * - 1
     - 1
     - ``spare_33_mux2_1_0``
     - 1,780, 421
     - 216, 290
   * - 1
     - 2
     - ``spare_32_nor2_1_0``, ``spare_32_inv_1_0``
     - 1,687, 437 and 1,678, 437
     - 222, 182 and 232, 172
   * - 2
     - 0
     - ``spare_52_mux2_1_0``, ``spare_54_mux2_1_0``
     - 2,944, 282 and 3,021, 452
     - 63, 599 and 190, 506
   * - 2
     - 1
     - ``spare_49_nor2_1_1``, ``spare_49_inv_1_1``
     - 2,739, 270 and 2,723, 270
     - 146, 405 and 161, 390
   * - 2
     - 2
     - ``spare_52_inv_1_1``, ``spare_52_nor2_1_1``
     - 2,940, 278 and 2,950, 278
     - 86, 599 and 76, 609
   * - 3
     - 0
     - ``spare_67_mux2_1_0``
     - 3,681, 425
     - 140, 534
   * - 3
     - 1
     - ``spare_65_mux2_1_0``
     - 3,587, 301
     - 193, 565
   * - 3
     - 2
     - ``spare_67_nor2_1_1``, ``spare_67_inv_1_1``
     - 3,687, 421 and 3,677, 421
     - 158, 543 and 168, 534

Spares left after the fix: 159 ``inv_1``, 82 ``buf_2``, 164 ``nand2_1``, 159
``nor2_1``, 82 ``a21oi_1``, 82 ``o21ai_1``, 82 ``xor2_1``, 82 ``xnor2_1``,
74 ``mux2_1``, 164 ``dfrbpq_1`` and 82 ``antennanp``. Of them, 80 are out of
reach of a fix on Metal1 to Metal3 (78 with a tie wire on a higher layer,
and the two multiplexers without pin access), as the integration notes list
by kind.

Wires
~~~~~

53 nets: 18 new, 13 cut nets, the four ``cfg_r3[10]`` force nets and 18
tie nets. New wire 7,296 um (Metal1 7 um, Metal2 3,538 um, Metal3
3,750 um), 211 Via1 and 311 Via2. The longest are the force nets of lanes 2
(903 um), 3 (679 um), 0 (567 um) and 1 (282 um). The sign-off's wire
length rose by 5,841 um, since the cut and tie nets lost their old wires.
Layers changed: Metal1, Via1, Metal2, Via2 and Metal3. The frozen check
found 0 changes on Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2
and TopMetal2, and 0 cells added, removed, resized or moved.

Worst slack through the patch, from the flow's extracted parasitics
(``build/fix/reports/fix_timing_*.tsv``):

.. list-table::
   :header-rows: 1

   * - Period
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - 10.0 ns (``tpoh_fix``)
     - +5.103 ns
     - +0.612 ns
     - +0.216 ns
   * - 9.615 ns (``tpoh_eco_fix``)
     - +4.718 ns
     - +0.612 ns
     - +0.216 ns

Sign-off
~~~~~~~~

``make signoff`` took 187 minutes. Every own check passed on all four
revisions, and the command gave:

.. code-block:: text

   signoff: tpoh: SIGNOFF PASS tpoh: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: tpoh_fix: SIGNOFF PASS tpoh_fix: 31 passed; not applicable: rebuilt, levels, record
   signoff: tpoh_eco: SIGNOFF PASS tpoh_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: tpoh_eco_fix: SIGNOFF PASS tpoh_eco_fix: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       13 of 13 items passed      (tpoh_fix: base_layers, pins, pin_order, outline, clock_tree, 8 layers)
   PASS  faults       3 of 3 items passed        (tpoh_fix)

The three faults of ``tpoh_fix`` were each caught: the fix undone by
``config`` (2,932 errors), the forced code ``000`` by ``config`` (3,692),
and the select inverted by ``workload`` (624).

The ECO round on the fixed base found nothing failing at 9.615 ns, as on
the base, and touched no instance:

.. code-block:: text

   sign-off slow: setup 0.983 ns (0 failing), hold 0.223 ns (0 failing); session off by -0.013 and +0.000 ns
   sign-off fast: setup 3.827 ns (0 failing), hold 0.071 ns (0 failing); session off by -0.042 and -0.001 ns
   round1: every corner meets setup and hold at this period, so no cell is changed
   eco: base 1558 spare cells; revision 1558, 0 changed
   eco: 0 instances touched in 1 rounds, budget 1432

.. list-table:: Figures against r15
   :header-rows: 1

   * - Figure
     - r15 base
     - r17 ``tpoh_fix``
   * - Setup, slow, ``clk_core`` at 10 ns
     - +1.368 ns
     - +1.368 ns
   * - Hold, fast / slow
     - +0.071 / +0.223 ns
     - +0.071 / +0.223 ns
   * - Power (workload)
     - 48.549 mW
     - 48.554 mW
   * - IR drop, worst rail
     - 0.048%
     - 0.048%
   * - Wire length
     - 3,655.5 mm
     - 3,661.4 mm
   * - Router and deck DRC
     - 0
     - 0
   * - LVS
     - clean
     - clean
   * - Coverage, lines / branches
     - 99.77 / 99.31%
     - 99.77 / 99.31%
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20


.. list-table:: 104 MHz revisions against r15
   :header-rows: 1

   * - Figure
     - r15 ``tpoh_eco``
     - r17 ``tpoh_eco``
     - r17 ``tpoh_eco_fix``
   * - Setup, slow, ``clk_core`` at 9.615 ns
     - +0.983 ns
     - +0.983 ns
     - +0.983 ns
   * - Hold, fast / slow
     - +0.071 / +0.223 ns
     - +0.071 / +0.223 ns
     - +0.071 / +0.223 ns
   * - Power (workload)
     - 50.28 mW
     - 50.28 mW
     - 50.29 mW
   * - IR drop, worst rail
     - 0.050%
     - 0.050%
     - 0.050%
   * - Router and deck DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - Instances touched by the rounds
     - 0
     - 0
     - 0

Views
~~~~~

On the same checkout, ``make views`` wrote the views of all four
revisions, each with its spare list, and ``make check-views-all`` compared
221 arcs of each at each corner with the revision's own sign-off. Every
port passed, with at most 8, 6 and 5 ps at the slow, typical and fast
corners in each revision. ``make check-views-bad`` on the fixed base's
views failed its altered view at ``pay_in_valid``, as it must.

Release runs
~~~~~~~~~~~~

``make release`` on the same checkout ran each revision with the release
bars, which fail any open item, one or two at a time beside the views
check:

.. code-block:: text

   SIGNOFF PASS tpoh: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tpoh_fix: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS tpoh_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tpoh_eco_fix: 31 passed; not applicable: rebuilt, levels, faults

The release runs leave out the kit's extra DRC rules for designs over
10,000 cells. The whole runs above ran them on the same GDS and passed.

The worst-path tables of the fixed revisions are in
``r17_paths_tpoh_fix.rst`` and ``r17_paths_tpoh_eco_fix.rst``. Those of the
base stepping equal the r15 tables.

Not run
~~~~~~~

The density deck was not run on the fixed GDS. The fix adds 7.3 mm of
Metal2 and Metal3 wire to the r15 figures of ``signoff/pending``.
