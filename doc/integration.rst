Integration notes
=================

Hatchetfish-TPOH is a hard block of 4,421.76 by 1,118.88 um that fills the
channel between the payload assembler to the north and the line framer to
the south. Payload enters on the north edge and leaves on the south edge,
the receive and return links use the east edge, and clocks, resets and scan
use the west edge. The outline is derived in *Hatchetfish-TPOH specification*,
"Floorplan", and the figures here are those recorded at RTL freeze.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place
     - Layer
   * - North
     - ``pay_in_data[8l+7:8l]``, ``pay_in_tag[16l+15:16l]`` of lane ``l``
     - channel at the east end of tile ``l``
     - Metal4
   * - North
     - ``pay_in_valid``, ``pay_in_ready``
     - channel of tile 0
     - Metal4
   * - South
     - ``pay_out_data[8l+7:8l]`` of lane ``l``
     - channel at the west end of tile ``l``
     - Metal4
   * - South
     - ``pay_out_valid``, ``pay_out_sof``, ``pay_out_ready``
     - channel of tile 0
     - Metal4
   * - East
     - ``rx_data``, ``rx_valid``, ``rx_ready``, ``ret_data``,
       ``ret_valid``, ``ret_ready``
     - spread over the height of the logic band
     - Metal3
   * - West
     - ``clk_core``, ``clk_rx``, ``rst_core_n``, ``rst_rx_n``,
       ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - spread over the height of the logic band
     - Metal3

Tile ``l`` spans a quarter of the length, with lane 0 at the west end. The
exact pin positions are in the LEF. Each lane's payload bytes enter and
leave within its own tile, so you should route the assembler's byte ``l``
and the framer's byte ``l`` to that tile and avoid crossing the lanes over
the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
   * - ``clk_core``
     - 100 MHz in the base revisions, 104 MHz in the ECO revisions,
       120 MHz in the fast grade
     - The chip's core clock, which the payload assembler and the line
       framer also use.
   * - ``clk_rx``
     - 77.76 MHz
     - The receive line side, the clock of the receive monitor.

The two clocks are asynchronous to each other, and all crossings are inside
the block. The block is closed with a setup uncertainty of 3% of each
period and a hold uncertainty of 50 ps, which must cover the jitter that the
chip's clocks bring to the pins. The timing views carry the block's own
clock insertion delay, so balance the chip's tree to the block pin with the
latency that the views state.

In scan shift both clocks run at 25 MHz.

Resets
------

Both resets are active low and asserted asynchronously, and each is released
through a synchronizer in its own domain. Both clocks must run while either
reset is low, and each reset must stay low for at least 5 ``clk_rx`` cycles
(64.3 ns). The derivation is in *Hatchetfish-TPOH specification*, "Resets
and initialization".

A start from power-up goes as follows.

1. Start both clocks, and hold ``rst_core_n`` and ``rst_rx_n`` low for at
   least 64.3 ns.
2. Release the resets in either order.
3. Wait for ``rx_ready``. It rises after the initialization sweep, which
   clears every trace and context memory in 1,024 ``clk_core`` cycles.
4. Write the ``HO_CFG`` registers, the VT labels and the traces over the
   receive link. Every trace reads as zero until it is written.
5. Start the payload once ``pay_in_ready`` is high.

Either reset may also be asserted alone, in the middle of traffic. A core
reset clears the payload path and all context, and the receive link then
drops the rest of any packet that the reset cut. A receive reset clears the
links and leaves payload, context and configuration as they were. The full
list is in *Hatchetfish-TPOH interface*, "Resets". No port accepts a
transfer while the logic behind it is in reset or initializing, with one
exception. The links learn of a core reset through a synchronizer, so
``rx_ready`` and ``ret_valid`` fall two or three ``clk_rx`` edges after
``rst_core_n``, while their own logic is still out of reset, and a link
word taken before then is dropped with its packet.

Links
-----

The payload stream is one 32-bit word a ``clk_core`` cycle with a 64-bit
tag, under valid and ready. Every word leaves exactly 7 cycles after it was
taken while ``pay_out_ready`` is high, and the framer can align on that
latency. When ``pay_out_ready`` is low, words wait in the block's output
FIFO and ``pay_in_ready`` falls early enough that none is lost. The tag
encoding and the rules that the stimulus must keep are in *Hatchetfish-TPOH
interface*, "Payload stream".

The receive link is a 32-bit valid and ready stream on ``clk_rx``. It
carries one-word defect records from the receive monitor, and configuration
packets (a header and its data words) share it. Reads are answered in order
on the return link, also 32-bit valid and ready on ``clk_rx``. At most 8
reads are outstanding, and ``rx_ready`` falls while 8 wait, so a slow return
link never holds up a defect record. The formats are in *Hatchetfish-TPOH
interface*, "Receive link" and "Return link".

Both ``ready`` outputs are driven from registers. Both ``valid`` outputs,
once high, hold with their data until taken.

Port budgets
------------

Port delays are shares of the period of the clock that each port belongs
to, counted from the mean clock arrival at the block's registers. The chip's
share is given here, and the block keeps to the rest. The 104 MHz revisions
and the 120 MHz fast grade keep the same shares of their shorter periods.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Chip's share
     - At 100 MHz (ns)
     - At 104 MHz (ns)
     - At 120 MHz (ns)
   * - ``pay_in_data``, ``pay_in_tag``, ``pay_in_valid``,
       ``pay_out_ready`` (inputs)
     - ``clk_core``
     - 40% input delay
     - 4.00
     - 3.85
     - 3.33
   * - ``pay_out_data``, ``pay_out_sof``, ``pay_out_valid``,
       ``pay_in_ready`` (outputs)
     - ``clk_core``
     - 45% output delay
     - 4.50
     - 4.33
     - 3.75
   * - ``rx_data``, ``rx_valid``, ``ret_ready`` (inputs)
     - ``clk_rx``
     - 55% input delay
     - 7.07
     - 7.07
     - 7.07
   * - ``ret_data``, ``ret_valid``, ``rx_ready`` (outputs)
     - ``clk_rx``
     - 50% output delay
     - 6.43
     - 6.43
     - 6.43
   * - Resets and scan ports
     - their own clock
     - 40% input, 45% output delay
     -
     -
     -
   * - Every port in scan shift
     - 40 ns
     - 40% input, 45% output delay
     - 16.0, 18.0
     - 16.0, 18.0
     - 16.0, 18.0

Inputs are timed as driven by an ``sg13g2_buf_4``, and outputs with a load
of 20 fF. If the chip drives weaker or loads more, the views give the
effect.

Power
-----

The block has one supply, ``VDD``, and its ground, ``VSS``. Its supply pins
are vertical TopMetal1 straps that run the full height of the block. Below
them the grid has Metal1 rails, and Metal5 straps over the memories only.
The block has no shapes on TopMetal2, which is left to the chip. The chip's
TopMetal2 straps connect to the block's TopMetal1 pins where they cross.
Where two TopMetal2 lines wider than 5 um run side by side for more than
50 um, they must keep 5 um apart (the kit's TM2.bR rule), and that applies
to the chip's straps over the block too.

The block's static IR drop is held within 3% of the supply on each rail.
That drop is computed against an assumed chip grid of horizontal TopMetal2
straps at a pitch of 100 um for each net. VDD and VSS alternate every 50 um,
and the first VDD strap lies at y = 25 um from the block's south edge. A feed
point is placed wherever one of these straps crosses a vertical TopMetal1
strap of the same net. The pitch is that of a typical chip grid on the top
layer, and it gives every TopMetal1 strap of the block a feed point in each
100 um of its length. A finer chip pitch only lowers the block's drop. If
your TopMetal2 straps are farther apart than 100 um, the block's drop must be
analysed again with your pitch.

The block's 3% counts from its TopMetal1 pins. The drop in the chip's own
grid and package adds to it, so the chip must budget what is left of its
limit for everything above the block.

The SRAMs' BIST inputs are tied off inside the block, so the chip's memory
test cannot reach them.

Fill and density
----------------

The block carries no metal or active fill, and its GDS is clean against the
kit's DRC deck without the density rules. Fill is left to the chip, which
must fill over the block as it does elsewhere. The kit's density deck
(``make density``) on the GDS of the r15 layout gives these global densities:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Kit's range
   * - Activ
     - 31.7%
     - 35 to 55%
   * - GatPoly
     - 22.1%
     - at least 15%
   * - Metal1
     - 26.6%
     - 35 to 60%
   * - Metal2
     - 16.4%
     - 35 to 60%
   * - Metal3
     - 19.3%
     - 35 to 60%
   * - Metal4
     - 17.3%
     - 35 to 60%
   * - Metal5
     - 6.5%
     - 35 to 60%
   * - TopMetal1
     - 13.4%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 25 to 70%

Every layer but GatPoly is below its minimum, and the local density rules
fail with them. The block's timing is signed off without fill, so your fill
must keep the spacing to signal wires that the kit's fill rules give.

Test
----

Scan has 8 chains. Bits 0 to 6 of ``scan_in`` and ``scan_out`` are the
``clk_core`` chains and bit 7 is the ``clk_rx`` chain. ``scan_en`` shifts
and also opens all clock gates, and ``scan_mode`` bypasses the reset
synchronizers so that the reset pins control the flops directly. Hold both
low in functional operation.

Spare cells
-----------

The base holds a reserve of spare cells for functional fixes made in the
metal and via layers alone: 82 groups of 15 gates, flops and an antenna
diode, each group with the 4 tie cells that hold its inputs (run r15). The *Hatchetfish-TPOH
specification*, "Spare cells", gives the mix, the reach and how the groups
are placed. The spares serve no function. Their outputs are open, every
input but a clock is tied low, and each spare flop is held in reset with its
clock pin on the tree. They add 1,558 cells and 20,234 um2 to the block,
which the chip needs to do nothing about. Every size figure in these notes
counts the function's cells alone.

The spare list ``tpoh_spares.txt`` of each revision's views gives every
spare's name, group, kind, centre and orientation, and the net on each of
its inputs. Every logic cell of the block has a spare of each kind within
240 um. In 10 groups at the east end one spare flop is on ``clk_rx``, and
all other spare flops are on ``clk_core``. The list gives the leaf net of
the clock tree on each flop's clock pin.

A fix with spares is made on the routed database of the base. It then goes
through the same steps as an ECO round, and both revisions are signed off
again, with the netlist proved against the changed RTL.

1. Choose spares near the logic to change, from the list.
2. Disconnect each spare input that the fix uses from its tie net
   (``spare_G_low_N``) and connect it to its new net. Connect the spare's
   output to its loads. For a flop, connect ``D`` and ``Q``, and connect
   ``RESET_B`` to the reset of its clock domain or tie it high. Its clock
   is already connected.
3. Route the changed nets incrementally, with the wires of every other net
   left as they are, and add fill again. Where a new wire on a spare's
   input runs far, connect the group's antenna diode to it, since the
   router can only add diodes as new cells.

A fix may change the wiring on Metal1 to TopMetal1 and the vias between
them, and nothing else. It may not move, add, remove or resize any cell,
because each of those changes the layers below Metal1. TopMetal2 belongs
to the chip, and the power grid, the pins and the clock tree above its leaf
buffers stay as they are. A tie cell left without loads stays in place. A
spare flop is off the scan chains, so a fix that uses one adds a register
that scan does not reach, and the fix must say so.

The timing ECO rounds of the 104 MHz revision keep the spares out of their
repair, and the ECO check compares each spare's cell, place and nets with
the base, so the list of the base also holds for the revision.

Hand-off
--------

Three revisions are delivered, each as its own database with its own
views: the base at 100 MHz, its 104 MHz revision and the 120 MHz fast
grade. ``make views`` writes them into ``build/views/REVISION/``
(``tpoh``, ``tpoh_eco`` and ``tpoh_fast``), and ``make check-views-all``
times each Liberty view against the revision's own sign-off at its
corner. The five revisions of releases 1.3 to 1.5, with the K4 rule made
in metal on the older base, are described in the release notes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``tpoh.gds``
     - The full layout, with the SRAM macros merged in.
   * - LEF
     - ``tpoh.lef``
     - Outline, pins, supply pins on TopMetal1, and each used layer
       blocked over the die.
   * - Liberty
     - ``tpoh_slow.lib``, ``tpoh_typ.lib``, ``tpoh_fast.lib``
     - Timing model at the slow, typical and fast corners, each written in
       a session with only that corner and its parasitics loaded.
   * - Netlist
     - ``tpoh.v``
     - The routed gate-level Verilog, with scan chains and SRAM instances.
   * - SPEF
     - ``tpoh_slow.spef``, ``tpoh_typ.spef``, ``tpoh_fast.spef``
     - Parasitics of the routed layout as the sign-off extracts them at
       each corner (maximum RC at slow, minimum RC at fast).
   * - SDC
     - ``tpoh_func.sdc``, ``tpoh_shift.sdc``
     - The constraints of the modes ``func`` (functional) and ``shift``
       (scan shift), with the port budgets resolved against the block's
       own clock arrivals.
   * - Spare list
     - ``tpoh_spares.txt``
     - Every spare cell with its group, kind, centre, orientation, state
       (free, used by the fix, or beyond a low-metal fix) and the net on
       each input, generated from the revision's DEF.

The timing models and the SDC views are written without the input driving
cell of the block's own constraints, because your top drives the pins with
its own cells.

``make check-views`` times each Liberty view in a one-instance wrapper with
the block's port budgets and compares, port by port, the worst setup and
hold slack against the port's own clock with the block's own sign-off at
that corner, with a tolerance of 20 ps. Every port passes in both revisions
at every corner (r16). The buffer of every port stands at its pin, so the
wire to the port register lies inside the block and the model holds it as
arc delay.

Four paths from ports are left out of the comparison, and the check prints
them with the block's slack each time it runs. Each starts at a port that is
timed against one clock and ends at registers of the other clock, where the
block bounds it with ``set_max_delay -ignore_clock_latency``:

.. list-table::
   :header-rows: 1

   * - Port
     - Into
     - What it reaches
   * - ``rst_core_n``
     - ``clk_rx``
     - The data inputs of the receive side's link reset synchronizer
   * - ``rst_rx_n``
     - ``clk_core``
     - The data inputs of the core's link reset synchronizer
   * - ``scan_en``, ``scan_mode``
     - ``clk_rx``
     - Scan enables and reset bypasses of the ``clk_rx`` registers

A timing model carries arcs against its clock pins only, so it cannot hold
such a bound, and your top cannot time these paths. The block's own
sign-off times them, and they belong to its crossing check. At your top,
drive ``rst_core_n`` from ``clk_core`` and ``rst_rx_n`` from ``clk_rx``
within the input delays of the SDC view, which states the same, and hold
``scan_en`` and ``scan_mode`` low in functional operation.

Revisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk_core``
     - Port budgets
     - Database
   * - ``tpoh`` (base)
     - 10.0 ns, setup uncertainty 0.3 ns
     - percentages of 10.0 ns
     - the routed base of the layout flow
   * - ``tpoh_eco``
     - 9.615 ns, setup uncertainty 0.3 ns
     - the same percentages of 9.615 ns
     - the routed base after the ECO rounds in ``eco/``
   * - ``tpoh_fast`` (fast grade)
     - 8.333 ns, setup uncertainty 0.3 ns
     - the same percentages of 8.333 ns
     - the routed base after the fast grade's rounds in ``eco/``

All three share the floorplan, the macros, the pins, the power grid, the
clock tree above its leaf buffers and the netlist function, so their LEF
views are the same. The clk_rx side, the scan shift mode and the crossing
scheme are the same in each. The crossing bounds are 80% of the
``clk_core`` period in each revision. Pick the database that matches the
chip's stepping and clock rate.

ECO rounds
~~~~~~~~~~

The sign-off first times the routed base under the revision's
configuration. Each round is then a script in ``eco/`` that reads the routed
base with that run's Liberty files and parasitics of each corner and the
revision's constraints, and repairs only the checks that fail in its own
session or in the sign-off's run. The instances counted are every placed
instance but fill cells and spares, 55,652 in the base (standard cells,
antenna diodes and the eight SRAMs), and all rounds together may touch 3%
of them (1,669). The rounds leave the spares untouched.

.. list-table::
   :header-rows: 1

   * - Round
     - Failing at 9.615 ns before it
     - Resized
     - Added
     - Moved
     - Removed
   * - 1 (``eco/round1.tcl``)
     - nothing: setup +1.023 ns slow, hold +0.240 ns slow in the
       sign-off's timing of the base (r22)
     - 0
     - 0
     - 0
     - 0

The first round found nothing to repair, so the 104 MHz database is the
base's layout timed at the shorter period, and the rounds keep every spare
out of their repair. Its netlist and DEF equal those of the base and its
GDS holds the same layout, while its Liberty and SDC views are written for
9.615 ns.

Fast grade
~~~~~~~~~~

The fast grade runs ``clk_core`` at 120 MHz for the chips whose
shared-bus scheduler needs the extra idle slots. Its function, latency,
``clk_rx`` side and scan shift are those of the base, and its spare list
equals the base's. Its two rounds changed the base as the table gives
(r25), 271 instances touched against the budget of 1,669.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Where
   * - ``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1`` and ``sg13g2_buf_1``
       named ``fast_clock_delay_*``, ``fast_clock_trim_*`` and
       ``fast_clock_step_*``
     - 115 added
     - Below the leaf buffers of the J2 trace read registers
       (``u_trace.g_tile[1..3].g_j2.u_ram.read_data``), which they clock
       later at the slow corner
   * - ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1`` named
       ``fast_scan_hold_*``
     - 79 added
     - Before the scan input of the read registers whose hold the later
       clock would break
   * - Buffers of the ``scan_mode`` and ``rst_core_n`` trunks and of late
       paths
     - 62 taken out
     - Along the band, where a driver reaches the loads within its span
   * - Buffers and inverters, mostly the J2 macros' output buffers
     - 37 resized, 1 added
     - Next to the macros and along the repaired paths

The clock arrival that the views give is that of the common tree, as in
the other revisions. The delay cells sit below the leaves, inside the
block, and every delayed register stays within the sign-off's 500 ps of
the mean ``clk_core`` arrival, so the chip's tree is balanced to the block
pin as before. Hold ``scan_en`` low in functional operation, as for every
revision.

The fast grade of release 2.0 closes timing in the sign-off's own timing
after its second round (setup +0.022 ns, recovery +0.610 ns, hold
+0.060 ns at the fast corner, port-register skew 0.446 ns, r25). The README
gives the state of its whole sign-off.
