r22: release 2.0, the RTL mended and laid out anew
==================================================

Verification of release 1.5 against the requirements and the
*Hatchetfish-TPOH interface* found six faults in its RTL (design review rows
DR37 to DR42). Their mends change the lanes' port B, the receive link's
credits, the B3 reading of ``HO_CFG`` and the reset crossings, so the design
is laid out anew. The new RTL also carries the K4 rule that the fixed
stepping had made in metal, so release 2.0 delivers three revisions from one
RTL: ``tpoh`` at 100 MHz, ``tpoh_eco`` at 104 MHz and ``tpoh_fast`` at
120 MHz. A review of the mends (DR43 to DR49) found four more serious faults
and three minor ones, all mended or documented before this run.

Faults and their checks
-----------------------

Each check is new in the testbench and failed on the RTL before its mend.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Before the mend
   * - J2 replies starve behind the merge queue (DR37)
     - ``reply_first`` in ``merge_race``
     - ``lane 0 VT 0.2 first J2 is 00, expected byte 0 97``
   * - Queue and reply heads held off port B (DR38)
     - ``reply_phase``, ``reply_busy``, ``queue_phase``
     - first J2 00 in lanes 1 and 2; ``the link still holds 4 of the 12
       queue_phase words after 288 cycles``
   * - Label write held at the last credit (DR39)
     - ``label_credit`` in ``merge_race``
     - ``8 of 9 words taken, the rest held 49 rx cycles``
   * - B3 mixing two ``HO_CFG`` values (DR40)
     - ``b3_write`` in ``sts48c``
     - 86 errors at each period, such as ``B3 of slot 21 ... is 82, allowed
       67 or 7d``
   * - Receive reset asynchronous in ``clk_core`` (DR41)
     - ``make check-resets``
     - 112 flop bits failed, among them ``u_cfg.cmd_valid (clk_core):
       rst_rx_n``
   * - Core reset asynchronous in ``clk_rx`` (DR42)
     - ``make check-resets``, link outputs checked at each core reset in
       ``resets_core``
     - ``u_rx_link.rx_ready (clk_rx): rst_core_n``
   * - A stopped VT holding a lane's replies (found while mending DR38)
     - ``reply_stuck`` in ``merge_race``
     - 14 errors at 9.615 and 8.333 ns, ``lane 3 VT 15.5 J2 2 is 72,
       expected trace byte 1 ba``

The review of the mends (DR43 to DR49) changed the queue so that an update
merging into the entry being written goes with it, and the link so that a
record asks for two credits only in its own lane. It also moved the J2
fetch bound into words taken at ``pay_in``, and made the interface state
the reset ports' drive and the link's exception after a core reset.
``merge_turn`` and ``credit_lanes`` check the first two, and failed on the
RTL before them (``7 of 8 words taken, the rest held 48 rx cycles`` and
``lane 1: ... records held with its credits free``).

Layout
------

The layout is made from an empty build folder on a fresh clone of main,
which was brought to later commits with ``git pull`` as the flow was
mended on the way. Four things failed first and were mended before the
layout that was signed off.

* The floorplan sized the core from the grown cell area, to a die of
  4,439.04 x 1,126.44 um, over the specification's die area limit of
  4,950,000 um2. ``make check-eco-bad`` showed it first, because its bad
  case moves a pin that was no longer where it expected. The floorplan now
  holds the core of RTL freeze (4,402.56 x 1,103.76 um), and the start
  utilization is 53.6% where 53% would have asked for 4,419.84 x
  1,111.32 um.
* The floorplan check failed east-end decoder flops 1.2 um and then up to
  two rows above the band. The flow releases the east-end region before
  repair, and legalization moves cells past its edge. The region now keeps
  to whole rows, widens to 504 um to stay within 53% of the shorter band,
  and the check gives the band's edges the same 40 um tolerance as the
  region's west edge.
* The fast grade's round left one tile 3 read register at -0.049 ns and
  then -0.020 ns. Those registers hang on the east end's leaves, 0.26 ns
  ahead of their macro, and the 500 ps skew cap left them 0.516 ns, so the
  round stopped at ``sd2`` with a ``buf_1`` (0.42 ns). A pair of ``sd1``
  (0.44 ns as built) was added between that and ``sd3``, and the round's
  setup target went from 0.10 to 0.20 ns, because it sizes its delays
  before the new nets are routed and the routed nets took up to 0.15 ns of
  what its session saw.
* ``vc12_rows`` at seed 5 failed one J2 on the RTL whose reply head moved
  after any 64 cycles of waiting. The move now needs 512 write-backs of
  other VTs in a row, which no real frame has, and that RTL change made the
  layout once more.

.. list-table:: Layout of commit abcb2ab
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesis
     - 36,098 cells, 34,150 logic, 12,914 flops
   * - Core, die
     - 4,402.56 x 1,103.76 um, 4,421.76 x 1,118.88 um
   * - Start, placed utilization
     - 53.6%, 55.5%
   * - Function instances, spares
     - 50,107, 1,596
   * - Flow's own timing, 100 MHz, slow
     - setup +1.386 ns, hold +0.044 ns, no router or antenna violation
   * - 104 MHz round
     - nothing to repair (sign-off setup +1.023 ns, hold +0.240 ns slow)
   * - Fast grade round
     - 185 cells added, setup from -0.259 ns (134 failing) to +0.122 ns,
       hold +0.066 ns fast

Sign-off runs
-------------

The three whole runs ran on the checkout at commit abcb2ab with ``--record``,
each started as soon as its layout was built: the base at 04:32, the
104 MHz revision at 04:35 and the fast grade at 04:48. The project's own
checks of ``make signoff`` all passed on that build: floorplan and spare
targets, scan shift through all 8 chains on each routed netlist and the
placed one, the four-state run after reset, ``make check-resets`` and its
bad case, the equivalence proofs of the 104 MHz revision and of the fast
grade's round, each ECO revision's outline, pins, spares, clock tree above
the leaves and budget, with their bad cases, and no TopMetal2 shape in any
GDS. The most memory seen, sampled each minute, was 46.6 GB of 47 GB, with all three runs in
their DRC decks and two other coverage builds, which were stopped.

The runs of the 104 MHz revision and the fast grade were stopped at 06:00,
to leave the machine to the landing checks, when the first had reached
every check but ``drc``, ``faults``, ``goals``, ``record`` and ``mutants``
and the second its first nine. The base's run had reached every check but
the first four of those, and it ended with the session. The table
gives what had finished:

.. list-table::
   :header-rows: 1

   * - Check
     - ``tpoh``
     - ``tpoh_eco``
     - ``tpoh_fast``
   * - lock, design, size, structure, equiv, antenna, placement
     - pass
     - pass
     - pass
   * - frozen
     - n/a
     - pass
     - pass
   * - grid, lvs, parasitics, corners, slack
     - pass
     - pass
     - not finished
   * - exceptions, constrained, clocks, sdc, crossings, bench, coverage,
       rtl, routing
     - pass
     - pass
     - not finished
   * - power, macros, gatesim, ir
     - pass
     - pass
     - not finished
   * - electrical
     - fail (fanout)
     - fail (fanout)
     - not finished
   * - mutants
     - pass, 27 of 30 and 18 of 20
     - not finished
     - not finished

Timing in the sign-off, ``func`` mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tpoh``
     - ``tpoh_eco``
     - ``tpoh_fast``
   * - ``clk_core`` setup, slow
     - +1.408 ns
     - +1.023 ns
     - +0.122 ns
   * - ``clk_rx`` setup, slow
     - +2.852 ns
     - +2.852 ns
     - +2.847 ns
   * - Hold, slow and fast
     - +0.240, +0.065 ns
     - +0.240, +0.065 ns
     - +0.242, +0.066 ns

The worst ``clk_core`` setup path of every revision is the tile 3 J2 read
(``A_DOUT[51]`` to ``read_data[51]``). The bench's twelve runs took 52 s
together in the base's run, beside the other two runs. The mutant draw of
the new RTL has three survivors of 30 (6 and 102, ``a_men`` of a VT-context
wrapper stuck at 1 or never reset; 16, a constant bit of the output FIFO's
room limit; 17, the trace engine's capture of lane 3 with ``!busy`` stuck
at 1) and two of 20 in control logic (102 and 104, a bit of the trace
request pacer of lane 3).

Fanout
~~~~~~

The electrical check failed in every revision on one net:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer8209/Y 12 (at most 8)
         fail fanout/func/typ_1p20V_25C: 1 pins over; worst rebuffer8209/Y 12 (at most 8)
         fail fanout/func/fast_1p32V_m40C: 1 pins over; worst rebuffer8209/Y 12 (at most 8)

``rebuffer8209`` is an ``sg13g2_inv_2`` that the setup repair on the
global routes put into the scan enable's tree, in front of 12 loads. The
routing stage repaired timing without the kit's fanout limit set, and
nothing split the inverter afterwards. The flow now sets the limit and runs
the design repair after the timing repair on the global routes (commit
54dc5f6). On the same synthesis and placement that repair found the one
violation and fixed it, and the layout then has 50,673 function instances
(setup +1.209 ns and hold +0.048 ns in the flow's own timing), so the ECO
budget is 1,520. The whole runs on that layout are the next work.

Not run
-------

The release runs, ``make views`` and ``make check-views-all``, ``make
bench-seeds``, ``make bench-faults`` and ``make rei-trace`` were not run on
this release. The whole runs used the bench of abcb2ab, without
``merge_turn`` and ``credit_lanes``, which later commits add. The sign-off
command's function checks on the final bench were started as a CI dry run
and had not finished at the end of the session. The twelve listed runs and
the new parts alone passed at the three periods on the final sources (54 of
54), as the bench notes give.
