Releases
========

Release 1.1
-----------

Release 1.1 delivers the same two revisions from the same RTL (frozen at
commit e2e2dcd) on a new layout, in which the east-end units stand in
their region and every port's buffer stands at its pin. Its commit is
8cf2070, from which a clean checkout ran ``make signoff`` (run r13). The
same checkout, brought forward over commits that change documents and the
views and path scripts only, then ran ``make release``, ``make views`` and
``make check-views-all`` (run r14). Records of both runs are in
``runs/``.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk_core``
     - Whole run (r13)
     - Release run (r14)
     - Views check (r14)
   * - ``tpoh`` (base)
     - 100 MHz
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
     - every port within 8 ps at all three corners
   * - ``tpoh_eco``
     - 104 MHz
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
     - every port within 8 ps at all three corners

Changes since 1.0
~~~~~~~~~~~~~~~~~

* The links, both crossing FIFOs and their synchronizers, the merge
  dispatch, the configuration decoder and the initialization sweep are
  held in a 492 um region at the east end of the band during global
  placement, as the specification's floorplan places them. The receive and
  return link registers now stand within 294 um of their pins, against up
  to 1,240 um.
* Every port's buffer stands in the outer row or column beside its pin,
  within 13 um, and stays there. The timing views now agree with the
  block's own sign-off within 8 ps at every port, corner and revision,
  against up to 92 ps at 23 inputs in 1.0. The integration notes drop the
  extra hold margin that 1.0 asked for at those inputs.
* The views check compares each port's arcs against its own clock. The
  four crossing bounds from ports into the other clock (``rst_core_n``,
  ``scan_en`` and ``scan_mode`` into ``clk_rx``, ``rst_rx_n`` into
  ``clk_core``), which no timing model carries, are listed with the
  block's slack on every run. The SDC view states how the chip drives both
  reset ports.
* The ECO round times the base with the sign-off's own Liberty files and
  reads its parasitics before the constraints, and the sign-off times the
  routed base under the revision's configuration first. The round's
  session agrees with the sign-off within 1 ps in hold at both corners,
  where 1.0's read 42 to 62 ps low. The round again found nothing failing
  at 9.615 ns and touched 0 of the 1,486 instances that the budget allows.
* The floorplan check holds each port buffer within 20 um of its pin and
  each east-end register inside its part of the band, and its bad case
  fails each of these targets.

What the new layout costs: the worst setup path is now the reset tree from
``rst_core_n`` on the west edge to the configuration decoder at the east
end (+1.229 ns at 100 MHz, against +1.449 ns for the J2 read in 1.0), the
``clk_core`` skew rose from 0.254 to 0.381 ns, and the wire length by 3.2%.
The figures are in ``runs/r13_east_end.rst``.

Open items
~~~~~~~~~~

One item stands in ``signoff/pending``. It is not a check of the sign-off
command, and it keeps no revision from being signed off.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Layer density
     - Activ 31.6%, Metal1 to Metal5 26.6, 16.4, 19.2, 17.3 and 6.6%,
       TopMetal1 13.4%, TopMetal2 0%, against minima of 35% and 25%
     - The block carries no fill. Fill is left to the chip.

Weaknesses found and listed, none of them failing: the ECO round's session
reads the J2 read 15 ps below the sign-off's at the slow corner, because
the sign-off's timer gives the macro's DOUT a slew of 94 ps where the
layout tool's gives 122 ps on the same 25 fF. The ``pay_in`` registers lie
up to 0.218 ns from the mean clock arrival, against 0.072 ns in 1.0, within
the sign-off's 0.5 ns.

Release 1.0
-----------

Release 1.0 of Hatchetfish-TPOH delivers two revisions of the block, built
from one RTL (frozen at commit e2e2dcd) into one routed layout. Its
commit is 137837c, from which a clean checkout ran ``make signoff``
(run r11) and ``make release`` (run r12). Records of both runs are in
``runs/``.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk_core``
     - Sign-off configuration
     - Whole run (r11)
     - Release run (r12)
   * - ``tpoh`` (base)
     - 100 MHz
     - ``signoff/tpoh.toml``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - ``tpoh_eco``
     - 104 MHz
     - ``signoff/tpoh_eco.toml``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed

Both revisions are signed off, and both pass the release bars, under
which any open item of the sign-off command fails. The release runs leave
out the kit's extra DRC rules for a design of this size, and the whole
runs of r11 ran them and passed. The 104 MHz revision is the base's layout
timed at 9.615 ns: its first ECO round found nothing failing and touched
0 of the 1,476 instances that the budget allows. The databases, their
views and what differs between them are described in *Integration notes*,
"Hand-off".

Open items
~~~~~~~~~~

These stand in ``signoff/pending``. Neither is a check of the sign-off
command, and neither keeps a revision from being signed off.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Layer density
     - Activ 31.6%, Metal1 to Metal5 26.5, 16.2, 19.4, 17.1 and 6.3%,
       TopMetal1 13.4%, TopMetal2 0%, against minima of 35% and 25%
     - The block carries no fill. Fill is left to the chip.
   * - Liberty views against the block's own timing
     - ``rst_rx_n`` setup slack up to 1.7 ns better in the view; 21
       receive link inputs and two scan inputs up to 92 ps (setup) and
       76 ps (hold) apart; every other port within 20 ps
     - The timing model leaves out the crossing bound on ``rst_rx_n``, and
       lumps into the pin capacitance the wire of up to 1.2 mm from the
       receive link pins to their input buffers.

The design is about 9.5% above the planned 31,000 cells (33,942), with
``MERGE_DEPTH`` at 8, its lowest accepted value.
