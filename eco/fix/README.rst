K4 code fix in metal
====================

These scripts made the K4 code fix of the fixed stepping of releases 1.3 to
1.5 (revisions ``tpoh_fix`` at 100 MHz and ``tpoh_eco_fix`` at 104 MHz) on
the routed base of release 1.2, in the metal and via layers alone, with the
base's spare cells. The present stepping carries the K4 rule in its RTL and
is laid out anew. It needs none of them, and neither make nor CI runs them.
They run at commit aeb401d, where ``eco/fix.mk`` is included by the
Makefile and ``make fix`` and ``make eco-fix`` build the two revisions, and
the sign-off configurations ``signoff/tpoh_fix.toml`` and
``signoff/tpoh_eco_fix.toml`` judge them. The description below is that of
the fixed stepping as built there.

The fixed revisions (``tpoh_fix`` at 100 MHz and ``tpoh_eco_fix`` at
104 MHz) send the K4 rule of the *Interface* while ``force_vt_rdi`` is set.
The change is made after tapeout of the base, in the metal and via layers
alone, with the spare cells of the base. The base, its 104 MHz revision and
their RTL stay as they are, and the RTL, model and testbench changes live in
``eco/fix/`` as patches that make applies to a copy in ``build/fix/src``.

Logic
-----

In the RTL the inserter forms K4's ERDI bits at R3, where the slot's insert
controls are already held (``cfg_r3``), so the fix needs no register:

.. code-block:: systemverilog

   assign k4_erdi = cfg_r3[10] ? 3'b100 : erdi;

In the netlist each ERDI bit of each lane reaches the K4 term of its
``value_r4`` flop through a net that leads to that flop alone. The fix puts
``new = force ? forced : old`` at that net, where ``force`` is the lane's
``cfg_r3[10]`` flop and ``forced`` is the code bit in the net's polarity.
``eco/fix/find_cuts.py`` finds the nets in the routed base's netlist by
random simulation of each lane's cone (4,096 words): it takes the nets whose
function is the ERDI bit or its complement, keeps those whose fanout ends at
that flop alone and whose wires lie on the fix's layers, and proves that the
cut gives the patched D input. Where the bit's own net has wire on Metal4 or
Metal5, the inputs of its driving gate are cut instead, fewest first.

.. list-table:: Cuts (r17)
   :header-rows: 1

   * - Lane
     - ERDI bit
     - Net cut
     - Forced
   * - 0, 1, 3
     - 0, 1
     - the bit, true polarity
     - 0
   * - 0, 1, 3
     - 2
     - the bit, true polarity
     - 1
   * - 2
     - 0
     - both inputs of the a21o that drives the bit (rd & !mask, fwd_data)
     - 0, 0
   * - 2
     - 1
     - the complement of the bit
     - 1
   * - 2
     - 2
     - the complement of the bit
     - 0

Lane 2's three ERDI nets run 290 um over Metal4 and Metal5 in the base. Cutting them would
change those masks, so its cuts lie one gate earlier.

Spares
------

A forced 0 is a ``mux2_1`` (select from ``force``, A0 the cut net), whose A1
keeps its tie-low. A forced 1 is a ``nor2_1`` of the cut net and ``force``,
then an ``inv_1``, because the groups carry no tie-high. Where no free
multiplexer lies within the spare reach of 240 um, a forced 0 becomes an
``inv_1`` of the cut net, then a ``nor2_1`` with ``force``. Each gate takes
the nearest free spare of its kind to the median of the cells that it
joins, in Manhattan distance between cell centres. The median puts the
spare by the cut's cells, and the force net, which serves every bit of a
lane, runs to it from its register.

A spare whose tie net has wire on Via3 or above is left out, since its ties
are routed anew once cut and that would change a held layer. In the base 78
free spares are tied so (18 ``inv_1``, 18 ``nand2_1``, 9 ``buf_2``, 6 each
of ``o21ai_1``, ``xor2_1``, ``xnor2_1`` and ``dfrbpq_1``, 3 ``mux2_1``, 3
``antennanp``, 2 ``nor2_1`` and 1 ``a21oi_1``), and the router reached no
pin of the multiplexers of groups 15 and 51.

.. list-table:: Spares used (r17)
   :header-rows: 1

   * - Kind
     - Used
     - Free
     - Free for a fix on Metal1 to Metal3
     - Farthest cut cell
     - Farthest force register
   * - ``mux2_1``
     - 8
     - 74
     - 69
     - 302 um
     - 599 um
   * - ``nor2_1``
     - 5
     - 159
     - 157
     - 225 um
     - 609 um
   * - ``inv_1``
     - 5
     - 159
     - 141
     - 232 um
     - 599 um

No other kind is used. Only lane 1's bit 0 multiplexer lies beyond 240 um
from one of its cut's cells, because the base placed that net's two cells
184 um apart. The force registers of lanes 2 and 3 sit 400 to 600 um from
their K4 gates in the base, so their force nets are the fix's longest wires.
After the fix, the spares free for a fix on Metal1 to Metal3 reach every
logic cell within 326 to 350 um for most kinds, against 219 um for all free
spares in the base. ``check-spares-fix`` reports these figures, and the
spare list of each fixed revision marks every spare as free, used or high.

Routing
-------

The fix touches 53 nets: 18 new ones, the 13 cut nets, the four lanes'
``cfg_r3[10]`` nets, which gain loads, and 18 tie nets that lose pins. Their
wires are removed and routed anew on Metal1 to Metal3. Every other net is
held. ``eco/fix/hold_wires.py`` writes a scratch copy of the layout in which
each other net is a special net made of its exact wire shapes, so the
router can neither move nor reroute it. The clock nets' shapes are widened
there by the extra spacing of their non-default rule, so the new wires keep
that spacing from them. The router routes the touched nets around the held
ones and cures antennas by layer changes alone, with no diode.
``eco/fix/splice.py`` then puts those routes into the patched DEF and checks
that every component and every untouched net equals the base.

Where held wires leave no way into a spare's pins, the router reports
violations at that spare. The stage then leaves the spare out and makes the
patch again on the next nearest ones, up to four times. Violations between
held nets alone, which the widened clock shapes cause in the scratch copy,
are set aside. In r17 the first attempt left the multiplexers of groups 15
and 51 without access, and the second attempt routed the fix's nets with no
violation.

.. list-table:: Masks (r17)
   :header-rows: 1

   * - Layers
     - In the fixed stepping
   * - Front end, contacts, Metal1 cell shapes
     - unchanged, the same cells in the same places
   * - Metal1, Via1, Metal2, Via2, Metal3
     - changed: 7,296 um of new wire (Metal2 3,538 um, Metal3 3,750 um),
       211 Via1 and 311 Via2
   * - Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged

Timing through the patch
------------------------

The patch sits on the ERDI and insert-control paths into ``value_r4``,
which had more than 3 ns of setup slack at 104 MHz in the base.
``eco/fix/timing.tcl`` times every path through the driver of each touched
net, with the flow's extracted parasitics, so the other loads of the
rerouted nets are timed as well. The 104 MHz run reads the revision's
uncertainty file too. Lane 2's force net, 903 um of Metal2 and Metal3 on a
``sdfrbpq_1`` output, sets the worst setup path through the patch.

.. list-table:: Worst slack through the patch (r17)
   :header-rows: 1

   * - Period
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - 10.0 ns
     - +5.103 ns
     - +0.612 ns
     - +0.216 ns
   * - 9.615 ns
     - +4.718 ns
     - +0.612 ns
     - +0.216 ns

The same runs find no slew, capacitance or fanout violation.

Equivalence
-----------

The fixed layout's netlist is proved equal to the patched RTL, and the
sign-off's equivalence check compares it with the patched RTL's own
synthesis. Against the base RTL the same proof fails at exactly 12 points,
the D inputs of ``value_r4[3:1]`` in the four lanes.

Stages
------

The K4 code fix of the fixed revisions is made by ``make fix`` on the routed base, in the metal
and via layers from Metal1 to Metal3 alone. Its stages live in ``eco/fix/`` and ``eco/fix.mk``,
and they write into ``build/fix/``.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Writes
   * - Cut points, found and proved by simulation of each lane's cone in the base netlist
     - ``find_cuts.py``
     - ``cuts.tsv``, ``held_nets.txt``
   * - Spares taken by query and connected, tie inputs cut, wires of touched nets removed
     - ``patch.tcl``
     - ``patched.odb``, ``patched.def``, ``changed_nets.txt``, ``reports/spares_used.tsv``
   * - Scratch layout with every other net held as special shapes
     - ``hold_wires.py``
     - ``scratch.def``
   * - Routing of the touched nets alone on ``FIX_LAYERS``
     - ``route.tcl``
     - ``scratch_routed.def``, ``reports/fix_route_drc.rpt``
   * - Spares that the router could not reach, left out of the next attempt
     - ``unreached.py``
     - ``excluded.txt``
   * - Routes put back into the patched DEF, held to the base
     - ``splice.py``
     - ``final.def``, ``reports/fix_wires.tsv``
   * - Database and netlist, with dont_touch set again
     - ``finish.tcl``
     - ``final.odb``, ``final.v``
   * - Timing through every touched net at 10.0 and 9.615 ns
     - ``timing.tcl``
     - ``reports/fix_timing_*.tsv``, ``reports/fix_paths_*.rpt``

The patch, hold, route and unreached steps repeat up to four times (``FIX_ATTEMPTS``) while the
router leaves a violation at a used spare. ``make fix-sources`` writes the patched RTL, model and
bench into ``build/fix/src``, and ``make fix-synth`` synthesizes that RTL for the equivalence
checks. ``make eco-fix`` makes the fixed 104 MHz revision in ``build/eco_fix/`` with the rules
of the 104 MHz revision above, started from ``build/fix/final.odb``. ``make equiv-fix``,
``make equiv-eco-fix``, ``make scan-shift-fix``, ``make scan-shift-eco-fix``,
``make check-spares-fix``, ``make check-spares-fix-bad`` and ``make check-eco-fix`` run the
project's own checks on the fixed layouts.
