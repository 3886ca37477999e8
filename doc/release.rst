Release 1.0
===========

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
----------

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
