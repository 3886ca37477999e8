r13: east-end units in their region, port buffers at their pins, make signoff of both revisions
===============================================================================================

Release 1.0 (r11, r12) signed off both revisions, but the hand-off views
disagreed with the block's own timing at 23 inputs, and the units that the
specification places at the east end sat where their loads pulled them.
In r11, ``u_cfg`` had its mean at x = 3,414 um, ``u_rx_link`` at 3,212 um
and ``u_rx_fifo`` at 3,115 um, against a core that ends at 4,412 um. The
input buffers of the receive link stood up to 1,217 um from their pins,
and ``ret_ready`` ran 1,325 um to ``u_rx_link.rx_ready``.

Cause and fix
-------------

The placement had no reason to keep these units east: their registers
talk to all four tiles, and the timing-driven placer pulled them west to
the middle of their loads. The buffers that ``buffer_ports`` adds have one
load, the long wire to the register, so the placer moved them towards the
register and left the wire between pin and buffer, where a timing model
lumps it into the pin's capacitance.

* ``flow/east_end.tcl`` finds the registers of the ten east-end units by
  instance name, adds the 2,710 gates that only those registers read, and
  holds the 4,230 cells (120,808 um2) in a region of 492 x 463.8 um at the
  east end of the band during both global placements. The width is the
  cells' area at 53% over the band's height (the specification, "East
  end"). The region is released before repair.
* ``flow/port_buffers.tcl`` puts every port's buffer (``sg13g2_buf_4``) in
  the outer row or column beside its pin, fixes it and marks it
  untouchable.
* The ``clk_rx`` trunk's tap follows its sinks by the same query as
  before, and moved from (3,257.7, 579.8) to (4,146.4, 365.3) um, 889 um
  east. The ``clk_core`` east tap now drives 466 sinks, against 251.
* The floorplan check holds every port buffer within 20 um of its pin and
  every east-end register within 522 um of the east edge and inside the
  band, and its bad case fails each target.

The change was judged first at placement (placed 54.5% utilization, east
ports' registers within 307 um) and then at the tree stage, whose repair
closed the one new failure of the placed estimate: ``scan_mode`` to the
reset muxes of ``u_merge`` at -0.988 ns, a path that now crosses the
die, which ended at +1.442 ns in the asynchronous group after the tree.

Run
---

A fresh clone of commit 8cf2070 (RTL of e2e2dcd), with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` once,
with the layout on 8 threads. The main build folder, built from the same
files, gave a ``final.def`` equal byte for byte, and the pictures come
from it.

.. code-block:: text

   east end: 1520 registers, 2710 gates, 120808 um2 in 492.0 x 463.8 um, 53% full
   port buffers: 221 placed at their pins and held
   clock tree: clk_rx tap at 4146.4 365.3 um, the mean of 178 sinks
   final: setup_wns 1.378 setup_tns 0.000 hold_wns 0.054
   cells 49542, fill 138582, router violations 0, antenna violations 0
   check_floorplan: port buffers at most 9.2 um from their pins (rst_core_n)
   check_floorplan: 1520 east-end cells, 0 outside, the westmost 515.5 um from the east edge
   check_floorplan: passed
   PASS  drc          3 of 3 items passed, 4730 s
   SIGNOFF PASS tpoh: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The revision's run followed on the same checkout:

.. code-block:: text

   round1: of 49542 instances (fill cells aside): 0 resized, 0 added, 0 moved, 0 removed
   eco: 0 instances touched in 1 rounds, budget 1486
   eco: PASS outline, rows, pins, pin order and instance budget
   scan-shift: PASS on build/eco/final.v build/flow/placed.v
   PASS  frozen       4 of 4 items passed, 146 s
   PASS  drc          3 of 3 items passed, 4206 s
   SIGNOFF PASS tpoh_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The revision's equivalence proof (``make equiv-eco``) ended in a proof, and
the ``record`` check wrote both revisions' figures to ``runs/signoff.csv``.
The run took 161 minutes, most of them in the kit's DRC deck (79 and 70
minutes), with the views of r14 and a CI dry run sharing the machine for
part of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 100 MHz
     - Revision, 104 MHz
   * - Setup slack, slow corner
     - +1.229 ns (``rst_core_n`` to ``u_cfg``)
     - +0.997 ns (J2 trace read)
   * - Hold slack, slow and fast corners
     - +0.272 ns, +0.083 ns
     - +0.272 ns, +0.083 ns
   * - ``shift`` mode, setup (slow) and hold (fast)
     - +1.696 ns, +0.083 ns
     - +1.696 ns, +0.083 ns
   * - Power on the workload run
     - 47.16 mW
     - 48.84 mW
   * - Static IR drop, VDD and VSS
     - 0.045%, 0.042%
     - 0.047%, 0.044%
   * - Instances touched by ECO
     - n/a
     - 0 of 1,486

Ports
-----

Distance from each pin to its buffer and to the farthest cell that is not a
repeater behind it (``make port-distances`` on each run's ``final.odb``),
Manhattan, in um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Buffer, worst and median, r11
     - r13
     - First cell, worst and median, r11
     - r13
   * - East (68 link ports)
     - 1,217, 160
     - 13, 12
     - 1,240, 847
     - 307, 54
   * - North (98 payload inputs)
     - 594, 232
     - 9, 9
     - 1,019, 465
     - 1,249, 433
   * - South (35 payload outputs and ``pay_out_ready``)
     - 1,138, 320
     - 9, 9
     - 3,430, 367
     - 3,323, 369
   * - West (20 reset and scan ports)
     - 928, 233
     - 13, 12
     - 4,668, 2,126
     - 4,809, 2,953

``pay_out_ready`` and the west ports fan out to every tile, so their
farthest cell lies across the die in both runs. The worst east port is
``ret_ready``, whose farthest cell is a gate 307 um in. The link ports'
registers stand 11 to 294 um from their pins.

Base against r11
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r13
   * - Setup slack, slow corner, worst path
     - +1.449 ns (J2 trace read)
     - +1.229 ns (``rst_core_n`` to ``u_cfg`` reset pins)
   * - J2 trace read, setup
     - +1.449 ns
     - +1.382 ns
   * - Hold slack, slow and fast corners
     - +0.270 ns, +0.057 ns
     - +0.272 ns, +0.083 ns
   * - ``shift`` mode, setup (slow) and hold (fast)
     - +1.796 ns, +0.057 ns
     - +1.696 ns, +0.083 ns
   * - Receive link input, setup and hold
     - +2.444 ns (1,325 um), +0.121 ns (1,183 um)
     - +2.314 ns (438 um), +0.117 ns (35 um)
   * - Return link output, setup and hold
     - +4.400 ns (1,220 um), +0.205 ns
     - +5.222 ns (305 um), +0.140 ns
   * - Crossing bound, register to register
     - +6.275 ns
     - +6.080 ns
   * - Crossing bound from a port
     - +2.200 ns (``rst_core_n`` into ``clk_rx``)
     - +1.696 ns (``rst_core_n`` into ``clk_rx``)
   * - ``clk_core`` skew, port-register offset (slow)
     - 0.254 ns, 0.141 ns
     - 0.381 ns, 0.217 ns
   * - ``clk_rx`` insertion delay (slow, mean)
     - 1.709 ns
     - 1.939 ns
   * - Wire length
     - 3,552 mm
     - 3,667 mm (+3.2%)
   * - Routed utilization, placed instances
     - 57.4%, 49,211
     - 57.5%, 49,534
   * - Power on the workload run
     - 47.41 mW
     - 47.16 mW
   * - Static IR drop (worst rail)
     - 0.050%
     - 0.045%
   * - DRC (deck and router), LVS
     - 0, clean
     - 0, clean

The worst setup path is now the reset tree from ``rst_core_n`` on the west
edge to the configuration decoder, 4,085 um away at the east end, with
+1.229 ns. The J2 read follows at +1.382 ns, 67 ps lower than in r11, and
its capture register stands 217 um further from DOUT. The ``clk_core``
skew grew by 127 ps, and the ``pay_in`` registers lie up to 0.218 ns from
the mean arrival, within the sign-off's 0.5 ns. The leaves of tile 1 end
latest (2.328 ns, against 2.160 to 2.243 ns in the other tiles). The cause
has not been traced, and the item is listed as a weakness. The ``clk_rx``
trunk is 889 um longer, which adds 0.23 ns of insertion delay common to all
its registers. The port budgets take it out, since they count from the mean
arrival. The worst receive link input lost 0.13 ns of setup slack although
its path is 887 um shorter, and the worst return link output gained
0.82 ns.

Worst paths by group
--------------------

Worst slack of each group of the worst-path tables, in ns, setup at the
slow corner and hold at the fast corner. Hold is the same in both
revisions, since they share the layout and the hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, base, r11
     - r13
     - Setup, revision, r11
     - r13
     - Hold, r11
     - r13
   * - J2 trace read
     - 1.449
     - 1.382
     - 1.064
     - 0.997
     - 2.490
     - 2.464
   * - J1 trace read
     - 2.437
     - 2.469
     - 2.052
     - 2.084
     - 2.145
     - 2.179
   * - VT context read
     - 1.914
     - 1.863
     - 1.529
     - 1.478
     - 2.180
     - 2.184
   * - STS-48c fold
     - 7.035
     - 7.009
     - 6.650
     - 6.624
     - 0.178
     - 0.148
   * - Merge-queue compare
     - 4.950
     - 5.362
     - 4.565
     - 4.977
     - 0.400
     - 0.391
   * - Payload input
     - 2.373
     - 2.146
     - 2.142
     - 1.915
     - 0.057
     - 0.112
   * - Payload output
     - 1.905
     - 1.963
     - 1.693
     - 1.752
     - 0.288
     - 0.237
   * - Receive link input
     - 2.444
     - 2.314
     - 2.444
     - 2.314
     - 0.121
     - 0.117
   * - Return link output
     - 4.400
     - 5.222
     - 4.400
     - 5.222
     - 0.205
     - 0.140
   * - Crossing bound
     - 6.275
     - 6.080
     - 5.967
     - 5.772
     - no hold check
     - no hold check
   * - Port crossing bound
     - 2.200 (record)
     - 1.696
     - not tabled
     - 1.388
     - no hold check
     - no hold check
   * - Into an SRAM input
     -
     -
     -
     -
     - 0.143
     - 0.145
   * - All paths
     - 1.449
     - 1.229
     - 1.064
     - 0.997
     - 0.057
     - 0.083

The tables below come from ``make worst-paths`` on the base's sign-off
folder. The revision's tables, from its own folder, are in
``r13_paths_tpoh_eco.rst``. The new group "Port crossing bound" holds the
paths from ``rst_core_n``, ``scan_en`` and ``scan_mode`` into ``clk_rx`` and
from ``rst_rx_n`` into ``clk_core``.

.. include:: r13_paths_tpoh.rst

ECO round's own timing
----------------------

r10 found the round's session 42 ps below the sign-off in fast hold. The
session read the kit's Liberty files, revision 0.1.4 of the cell library,
while the sign-off reads the flow platform's copies, revision 0.1.3, whose
tables differ. It also read the parasitics after the constraints, so the
port budgets picked their reference register from clock arrivals without
wire parasitics. Diagnosis sessions on the r11 database, not kept as
scripts, took the two causes one at a time:

.. list-table::
   :header-rows: 1

   * - Session on the r11 base at 9.615 ns, less the sign-off
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Round as in r10 (kit Liberty, parasitics last)
     - -43 ps
     - -62 ps
     - -95 ps
     - -42 ps
   * - The sign-off's Liberty files
     - -12 ps
     - -17 ps
     - -44 ps
     - -1 ps
   * - And the parasitics before the constraints
     - -12 ps
     - 0 ps
     - -28 ps
     - 0 ps

``eco/round1.tcl`` now does both. The sign-off first times the routed base
under the revision's configuration (``--only parasitics,slack``), and the
round reads that run's Liberty list, parasitics and figures. On the r13
base it reports:

.. code-block:: text

   before slow: setup 0.983 ns (0 failing, 0 below 0.40), hold 0.272 ns (0 failing, 0 below 0.05)
   before fast: setup 3.680 ns (0 failing, 0 below 0.40), hold 0.083 ns (0 failing, 0 below 0.05)
   sign-off slow: setup 0.997 ns (0 failing), hold 0.272 ns (0 failing); session off by -0.015 and -0.001 ns
   sign-off fast: setup 3.681 ns (0 failing), hold 0.083 ns (0 failing); session off by -0.000 and +0.000 ns
   round1: of 49542 instances (fill cells aside): 0 resized, 0 added, 0 moved, 0 removed

Hold agrees within 1 ps at both corners, and setup at the fast corner. The
15 ps left at the slow corner is on the J2 read. On the same 25 fF load the
sign-off's timer gives the macro's DOUT a slew of 94 ps and the layout
tool's 122 ps, so the capture path's first buffer is 12 ps slower in the
round; the delay calculator that the session selects does not change this.
At the fast corner of the r11 base the rest was a payload output, whose
budget took a different reference register in a session with both
corners. The round repairs what fails in either its session or the
sign-off's run, so neither difference can hide a failure from it.

Weaknesses and what was not checked
-----------------------------------

* The rise of the ``clk_core`` skew (0.254 to 0.381 ns) and of the
  ``pay_in`` register offset (0.141 to 0.218 ns) is not traced to its
  cause. Both stay within the sign-off's limits.
* The region is a rectangle over the band's height. A shape that also
  takes the free channel north of the band at the east end (the input
  channel of lane 3) was not tried.
* The round's session still reads the J2 read 15 ps below the sign-off at
  the slow corner, for the reason above.
* The SDC view names other reference registers for the port budgets than
  the sign-off's session does, because the layout tool's timer picks
  another register nearest the mean arrival. Both lie at the mean, and the
  difference in arrival between them was not measured. The views check
  translates the sign-off's own budgets, so it does not test this.
* Layer density is not a check of the sign-off command. ``make density``
  fails on the r13 layout as before (``signoff/pending``).
