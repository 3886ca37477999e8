Hatchetfish-TPOH specification
==============================

Hatchetfish-TPOH (``tpoh``) is the transmit path overhead generator of an
STS-48/STM-16 channelized mapper. Payload comes in as one 32-bit word a
cycle on ``clk_core``, one byte for each of four byte lanes, and each byte
carries a 16-bit position tag. Each lane has a pipeline of eight register
stages. The pipeline fills in J1, B3, C2 and G1 of the high-order
paths and V5, J2 and K4 of the VT and VC-1x paths, and the word leaves on
the south edge exactly 7 cycles after it was taken on the north edge. B3 and
the V5 BIP-2 are computed on the bytes as they leave.

Lane ``l`` carries byte ``l`` of each word. Under the G.707 interleave of
an AUG-16 built from four AUG-4s, the lane of an STS-1 is its slot number
modulo 4, so each lane owns the 12 STS-1s of one AUG-4. An STS-3c or an
STS-12c therefore lies inside one lane and is accumulated there. Only an
STS-48c spans all four lanes, and its partial BIP-8s are folded into lane 0.

The receive monitor reaches the block over a 32-bit link on ``clk_rx``. It
sends defect records (running REI totals, RDI and ERDI codes), and the same
link carries configuration packets that write trace messages, signal labels
and forced-insert controls. Reads are answered on a 32-bit return link. What
you see at the ports and registers is specified in *Hatchetfish-TPOH interface*.

The block is implemented flat, as one level named ``tpoh``, in IHP SG13G2.
The base revision closes at 100 MHz at the slow corner (1.08 V, 125 C). A
second revision, ``tpoh_eco``, reaches 104 MHz by timing ECO rounds on the
routed base database.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Placed
   * - Lane tile (pipeline, context access, output FIFO)
     - ``tpoh_lane``, ``tpoh_lane_pipe``, ``tpoh_out_fifo``
     - ``g_lane[0].u_lane`` to ``g_lane[3].u_lane``
     - its lane tile
   * - High-order context in flops
     - ``tpoh_ho_ctx``
     - one a lane, 12 slots each
     - lane tile
   * - Byte inserter
     - ``tpoh_inserter``
     - one a lane
     - lane tile
   * - Merge queue and trace-reply buffer
     - ``tpoh_merge_queue``, ``tpoh_trace_reply``
     - one of each a lane
     - lane tile
   * - Merge dispatch
     - ``tpoh_merge``
     - 1
     - east end
   * - Trace engine
     - ``tpoh_trace``
     - 1
     - north side of the band
   * - Configuration decoder
     - ``tpoh_cfg``
     - 1
     - east end
   * - Links and crossings
     - ``tpoh_rx_link``, ``tpoh_ret_link``, ``tpoh_async_fifo``
     - 1, 1, 2
     - east end
   * - STS-48c fold
     - ``tpoh_fold``
     - 1, one register stage a tile
     - band
   * - Initialization sweep
     - ``tpoh_init``
     - 1
     - east end
   * - Wrappers
     - ``tpoh_vtctx_ram``, ``tpoh_trace_ram``, ``tpoh_sync``,
       ``tpoh_reset_sync``, ``tpoh_clock_gate``
     -
     -

SRAMs, clock gates and synchronizers are instantiated only through their
wrappers.

.. list-table:: Memories
   :header-rows: 1

   * - Content
     - Macro
     - Count
     - Address
   * - VT context
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 4, one a lane
     - ``{slot_in_lane[3:0], vt[4:0]}``, 336 of 384 addressable words used
   * - J2 traces, 16 bytes a VT
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 3
     - ``slot[5:4]`` selects the macro, row ``{slot[3:0], vt[4:0], index[3]}``
   * - J1 traces, 64 or 16 bytes a path
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 1
     - ``{slot[5:0], index[5:3]}``, a 16-byte trace uses the first 2 words

``slot_in_lane`` is ``slot[5:2]``, because ``slot[1:0]`` is the lane. No
adder sits in front of a macro, and a tag with ``vt`` of 28 to 31 cannot
alias another VT. In a trace word, byte ``index[2:0]`` is numbered from the
top, with byte 0 in bits 63:56.

Each memory wrapper registers the address and controls next to the macro
pins, and captures DOUT in a register with no logic in between. Because the
macro samples its inputs one edge after the wrapper register, a read takes
two pipeline stages. The BIST inputs are tied off, and ``A_DLY`` and ``B_DLY``
are tied to 1.


Floorplan
---------

The chip leaves the block a channel between the payload assembler to the
north and the line framer to the south. The core is therefore a strip about
four times as long as it is high, cut into four lane tiles with lane 0 at
the west end. Payload enters on the north edge and leaves on the south edge.
The receive and return links use the east edge, and clocks, resets and scan
use the west edge.

.. code-block:: text

        +--------------+----+--------------+----+--------------+----+--------------+----+
        | J1 512x64    |in  | J2 1024x64   |in  | J2 1024x64   |in  | J2 1024x64   |in  |
        |              | 0  |              | 1  |              | 2  |              | 3  |
        +--------------+    |              |    |              |    |              |    |
        |                   |              |    |              |    |              |    |
   W    |                   +--------------+    +--------------+    +--------------+    |    E
        |  trace engine, along the north side of the band                    +---------+|
 clk_*  |                                                                    | east end||  rx_*
 rst_*  |  lane 0              lane 1              lane 2            lane 3  | 496 um  ||  ret_*
 scan_* |                                                                    | links,  ||
        |  band: pipelines, HO context, inserters, queues, reply buffers     | merge,  ||
        |                                                                    | cfg,    ||
        |                                                                    | init    ||
        |      +------------+      +------------+      +------------+      +------------+
        | out  | 2P 512x32  | out  | 2P 512x32  | out  | 2P 512x32  | out  | 2P 512x32  |
        |  0   |            |  1   |            |  2   |            |  3   |            |
        +------+------------+------+------------+------+------------+------+------------+

In the figure, one character is about 55 um across and 69 um high. The
channels marked "in l" and "out l" carry the payload pins of lane ``l``, and
the box at the east end is the region of the east-end units ("East end"
below).

The trace macros stand in the north row, unrotated, with their pins facing
south into the band. Each stands at the west end of its tile, which
leaves the channel for the input pins of lane ``l`` at the east end of tile
``l``. The VT-context macros stand in the south row, mirrored about the x
axis so that their pins face north, each at the east end of its tile. The
channel for the output pins of lane ``l`` lies at the west end of tile
``l``.
The macros sit on the placement grid, flush with the core edge, and keep a
40 um halo. Soft blockages keep the placer out of the channels between
two macros, and the end channels stay open for the clock entry (west) and
the link logic (east).

Signals route on Metal1 to Metal5, and only Metal5 crosses a macro.

Outline
~~~~~~~

The core is sized for 53% utilization, counting cells and macros over the
core area. The macro area follows from the macro views of the kit.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 784.48 x 336.46
     - 3
     - 791,838
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 1
     - 150,102
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 4
     - 602,601
   * - Total
     -
     - 8
     - 1,544,541

The first estimate of the logic is 7,000 flops and 24,000 other cells. The
flops are counted at the size of their scan twin (``sg13g2_sdfrbpq_1``,
63.5 um2), because the scan swap comes before placement. That gives
7,000 x 63.5 um2 = 0.44 mm2. The other cells are taken at about 11 um2 each
on average, or 0.26 mm2. The cells need 0.71 mm2 in all, and the core must
hold 0.71 + 1.55 = 2.26 mm2.

.. list-table::
   :header-rows: 1

   * - Size
     - Arithmetic
     - Result
   * - Core area at 53%
     - 2.26 / 0.53
     - 4.25 mm2
   * - Core height at a 4:1 aspect
     - sqrt(4.25 / 4)
     - 1.03 mm, so the core is about 4,120 x 1,030 um
   * - Tile width
     - 4,120 / 4
     - 1,030 um
   * - North channel, edge between two trace macros
     - 1,030 - 784.48
     - 245.5 um
   * - North channel outside the halos
     - 245.5 - 2 x 40
     - 165.5 um
   * - South channel, edge between two context macros
     - 1,030 - 685.49
     - 344.5 um
   * - South channel outside the halos
     - 344.5 - 2 x 40
     - 264.5 um
   * - Band height
     - 1,030 - 336.46 - 219.77 - 2 x 40
     - 393.8 um

The halos cover about 0.43 mm2, which leaves about 4.24 - 1.55 - 0.43 = 2.27
mm2 for cells. The estimated 0.71 mm2 fills 31% of it, and the clock tree,
repair buffers and hold buffers, which add 15 to 20% to the cell area, leave
it below 40%. The floorplan script takes the areas from the synthesized
netlist, and the first synthesis replaces these figures.

The outline recorded at RTL freeze is the following. Utilization counts
cells and macros over the core, as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 4,421.76 x 1,118.88 um
   * - Core
     - 4,402.56 x 1,103.76 um (4 to 1)
   * - Tile width
     - 1,100.64 um
   * - Utilization after placement
     - 54.5% (target 53%)

East end
~~~~~~~~

The receive and return links, both crossing FIFOs with their synchronizers,
the link sides' reset synchronizers, the merge dispatch, the configuration
decoder and the initialization sweep sit at the east end of the band,
beside the link pins. The placement script finds their registers by
instance name (``u_rx_link``, ``u_ret_link``, ``u_rx_fifo``, ``u_ret_fifo``,
``u_rx_reset``, ``u_rx_link_reset``, ``u_core_link_reset``, ``u_merge``,
``u_cfg`` and ``u_init``), adds the gates that only these registers read,
and holds all of them in a region during global placement. The region spans
the band's full height, which has no macro at the east end, and is sized
for the planned utilization.

.. list-table::
   :header-rows: 1

   * - Size
     - Arithmetic
     - Result
   * - Cells of the east-end units
     - 1,534 registers (scan size) and 2,689 gates
     - 121,748 um2
   * - Band height at the east end
     - 731.1 - 267.3
     - 463.8 um
   * - Region area at 53%
     - 121,748 / 0.53
     - 229,713 um2
   * - Region width
     - 229,713 / 463.8
     - 495.3 um, so 496 um from the core's east edge

The region is released before repair. Cells that repair adds belong to no
group, and legalization would move them out of it. The units stay where
global placement put them, and legalization moves a cell by up to 35 um
(the merge's output registers, which sit on the region's west edge and
drive the band), so the floorplan check holds every east-end register
within 536 um of the core's east edge and inside the band.

Port buffers
~~~~~~~~~~~~

Every port but the two clock inputs has a buffer (``sg13g2_buf_4``) in the
core row or column nearest its pin. The buffer is fixed there and marked
untouchable before timing-driven placement, so neither placement nor
repair moves or resizes it. The die margin (9.6 um east and west, 7.56 um
north and south) and the buffer's own size keep it within 13 um of its pin,
and the floorplan check allows 20 um. The wire from the buffer to the port
register lies inside the block, where the timing views hold it as arc delay
and not as pin capacitance.

Spare cells
~~~~~~~~~~~

The base carries a reserve of spare gates and flops, so that a functional
fix found after tapeout can be made in the metal and via layers alone. The
spares serve no function of this release. The requirements ask that every
cell serve the function and that no logic be added to reach a size, and the
reserve is the one exception to the first: it is needed for a fix that the
ECO rules allow in metal only, it is held inert, and it never counts towards
the size. Every size figure in this specification, the README and the
*Integration notes* gives the spares apart from the function's cells.

The spares come in groups, and every group holds the same mix. The mix
follows from what a fix in this logic is likely to need.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Cell
     - In a group
     - Use in a fix
   * - ``sg13g2_inv_1``
     - 2
     - Inverting an enable, a select or a reset term. Two in series make a
       short delay.
   * - ``sg13g2_buf_2``
     - 1
     - Driving a new wire over the whole reach (see below), or a hold
       delay.
   * - ``sg13g2_nand2_1``
     - 2
     - Qualifying a valid, a load enable or a write enable with one more
       term.
   * - ``sg13g2_nor2_1``
     - 2
     - Combining clear, abort or flush terms.
   * - ``sg13g2_a21oi_1``
     - 1
     - AND-OR: one more case in a select or a load enable of a lane
       pipeline or the merge.
   * - ``sg13g2_o21ai_1``
     - 1
     - OR-AND: several terms gated by one enable, as in the inserter's
       forced-insert controls.
   * - ``sg13g2_xor2_1``
     - 1
     - A byte or parity term of a B3 or BIP-2 path, or one bit flipped under
       a condition.
   * - ``sg13g2_xnor2_1``
     - 1
     - A compare bit, as in the merge queue's address match.
   * - ``sg13g2_mux2_1``
     - 1
     - A select in a lane's byte path or a configuration bit's source.
   * - ``sg13g2_dfrbpq_1``
     - 2
     - A pipeline stage or a configuration bit, with an asynchronous reset
       like every register of the design.
   * - ``sg13g2_antennanp``
     - 1
     - An antenna diode for a long new wire. A route of 240 um on a single
       input of the smallest gates comes near the kit's antenna ratio.
   * - ``sg13g2_tielo``
     - 4
     - Holding the inputs of the other 15 cells low.

A group has 19 cells and 246.8 um2. Every input but a clock is held low by a
tie cell of its own group, and all inputs of one cell share a tie cell. A
tie cell drives at most 8 inputs, the kit's fanout limit, so a group needs
four. A fix cuts the tie wire of each input that it uses and connects the
input to its new net, in metal. Outputs are left open. The spares sit in
the standard-cell rows like any other cell, so their supplies come from the
rails.

Each spare flop has its ``D`` and ``RESET_B`` tied low, so it is held in
reset with ``Q`` at 0 and never switches. Its clock pin is on the clock
tree. The tree builder takes the spare flops as sinks of the nearest tap,
like the function's registers, and a fix that uses one connects ``D``,
``Q`` and ``RESET_B`` and routes no clock. The requirements freeze the clock
tree above its leaf buffers during the ECO rounds, and a spare flop already
hangs on a leaf, so using it changes no part of the tree. A group takes the
clock of the registers within 210 um of it. Where ``clk_core`` and
``clk_rx`` registers are both that near (at the east end), one flop takes
each clock, and elsewhere both take ``clk_core``. A spare flop has no
timing check, because its data and reset pins are constant. Its cost is
the power of its clock pin and of the leaf buffers that drive it.

The spare flops are plain flops, not scan flops, and stay off the chains.
A flop held in reset has nothing to test, and a fix leaves the chains as
they are. The scan targets therefore count the function's flops: the
floorplan check requires every scan flop (``sg13g2_sdf*``) on a chain and
does not count the spares, and the scan shift simulation shifts through the
same 8 chains. A fix that uses a spare flop adds a register that no chain
reaches, and the fix must list it.

Reach
^^^^^

A fix joins a spare to the cells around it. Its new wire runs from the cell
that drove the changed net to the spare, and from the spare to the loads.
With the spare within ``D`` of both, each of the two wires is at most ``D``
long, and a route of that length needs no detour where the routing has
room. The routed base has no overflow.

The reach ``D`` is 240 um. It is a balance between the size of the reserve
and the delay that a fix at the edge of the reach adds, which the table
gives. Delays are from the kit's Liberty at the slow corner with an input
slew of 0.17 ns, and the sum includes the wires' own resistance (2.07 ohm/um
at the router's estimate) and the 5% derating.

.. list-table::
   :header-rows: 1

   * - Figure
     - Arithmetic
     - Result
   * - New wire on each side of the spare
     - at most ``D``
     - 240 um
   * - Its load
     - 240 um x 0.173 fF/um, plus one input of 3 fF
     - 44 fF
   * - The spare driving it
     - ``sg13g2_buf_2`` to ``sg13g2_o21ai_1``
     - 0.27 to 0.63 ns
   * - The old driver's extra load
     - 41.5 fF on an ``sg13g2_inv_1`` or stronger
     - at most 0.20 ns
   * - A fix through the buffer
     - 0.27 + 0.20 + 0.02 (wire), plus 5%
     - 0.51 ns
   * - A fix through the slowest gate
     - 0.63 + 0.20 + 0.02, plus 5%
     - 0.89 ns

A fix at the whole reach therefore needs 0.51 to 0.89 ns of setup slack on
its path, and less where the spare is nearer. The 0.4 ns setup margin of
the base flow does not cover that by itself, but the measured slack does.
In the sign-off of run r15 the worst of the 44,675 setup endpoints has
1.368 ns at 100 MHz and 0.983 ns at 104 MHz, so a fix at the whole reach
fits on every path of both revisions.

Spread
^^^^^^

The groups stand on a diamond lattice: a square grid of step ``2R``, and a
second one shifted by ``R`` in both axes. No point lies farther than ``R``
from a site, measured along the routing axes. ``R`` is 210 um, 30 um less
than the reach, which leaves room for legalization and for a group's own
spread. A group's cells start in short rows 24 um wide around its point.

Each site of the lattice collects the logic cells that lie nearest to it.
Port buffers are left out, because they are fixed at their pins and no fix
changes them. A site with at least 2,000 um2 of logic and less than one and a
half shares of 17,000 um2 gets one group, on the logic cell nearest the
site. A site with more is cut from west to east into slices of equal logic
area, one for each share, and each slice gets a group at its centre of
area. Logic that is still farther than ``R`` from every group, mostly in the
channels between the macros, then gets groups of its own, the farthest
first, until none is left.

The groups thereby follow the logic. In the band, tiles and east end
alike, run r15 has 6.2 to 7.1 groups for every 100,000 um2 of logic, so a
tile with more logic holds more groups. The channels hold little logic,
and the reach, not the area, sets their count.

The reserve is held to about 2% of the function's cell area, and the
floorplan check allows 2.5%.

.. list-table::
   :header-rows: 1

   * - Figure (run r15)
     - Value
   * - Groups
     - 82 (72 from the lattice's 48 sites, 10 for reach)
   * - Spare cells
     - 1,558 (1,230 spares and 328 tie cells)
   * - Spare area
     - 20,234 um2, 1.83% of the 1,103,391 um2 of logic placed
   * - Spare flops
     - 164, of which 10 on ``clk_rx``
   * - Power of the spares in the sign-off's workload
     - 0.87 mW of the block's 48.55 mW, almost all of it internal power of
       the flops' clock pins, and not counting the leaf buffers that drive
       them
   * - Utilization after placement
     - 54.5% without spares, 54.9% with them
   * - Farthest logic cell from a spare of any kind
     - 219 um on the routed base (limit 240 um)

Names and flow
^^^^^^^^^^^^^^

Spares are named ``spare_G_KIND_N``, where ``G`` numbers the groups from
west to east and ``KIND`` is the cell name without ``sg13g2_`` (for
example ``spare_12_nand2_1_1``). Tie cells are ``spare_G_tie_N`` and their
nets ``spare_G_low_N``. Any script finds them by the pattern ``spare_*``.

The placement stage adds them after repair and legalization of the logic,
legalizes them and fixes them in place. The gates, the tie cells and the
tie nets are marked untouchable at once. The flops stay free until the tree
is built, because the tree builder refuses an untouchable sink, and the
clock stage marks them then. Later repair therefore neither resizes nor
removes a spare. Each ECO round marks every spare untouchable again and
gives every cell that it locks its own placement status back, and the ECO
check compares each spare's cell, place and nets with the base. The ECO
budget counts the function's instances alone.

The floorplan check holds the count of each kind to the number of groups
times the mix, every input but a clock to a tie cell of the spares, every
spare clock pin to a clock port, every tie cell to 8 inputs, the spare area
to 2.5% of the logic area, and every logic cell but the port buffers and
the clock tree's buffers to within 240 um of a spare of each kind,
measured between cell centres. It runs on the placed layout in CI, and
``make signoff`` runs its spare targets again on both routed layouts,
because the clock tree and repair add cells after placement.

Pins
~~~~

The 24 input pins of lane ``l`` (8 data and 16 tag bits) stand in the north
channel of tile ``l``, and its 8 output pins in the south channel. The
stream handshakes use the channels of tile 0. The 68 link pins spread over
the band height on the east edge, and the 22 clock, reset and scan pins on
the west edge. The full list is in *Integration notes*, "Pins".

At RTL freeze the busiest channel (tile 0 north) holds 26 pins on 316 um of
edge, about 9 um apart. The east edge holds 68 pins over about 460 um, about
7 um apart. Both spacings are far above the routing pitch.


Lane pipeline
-------------

The pipeline does not stall, and each stage carries a valid bit. A word taken
at edge ``t`` is captured in R0 at that edge and is in R7, at the lane's
south pins, from edge ``t+7``. The macro's own input edge is one of the
seven.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Work
   * - R0
     - ``t``
     - Input register at the lane's north pins.
   * - R1
     - ``t+1``
     - Tag decode. The VT-context address is registered at port A of the
       macro.
   * - R2
     - ``t+2``
     - The macro samples the address. The slot's HO fields and the members
       of its B3 path are read into flops.
   * - R3
     - ``t+3``
     - DOUT and the slot's B3 are captured. The R2 address is compared with
       all queued updates and with the port B register.
   * - R4
     - ``t+4``
     - The newest matching merge fields are laid over DOUT, and the
       overhead byte values are formed.
   * - R5
     - ``t+5``
     - The byte is inserted and the forced-insert controls are applied.
   * - R6
     - ``t+6``
     - BIP-2 and B3 are accumulated on the outgoing byte. The context
       write-back is registered at port B.
   * - R7
     - ``t+7``
     - Output register at the lane's south pins. The macro writes the
       write-back on this edge.

A byte whose tag is malformed (see *Hatchetfish-TPOH interface*, "Tag
encoding") passes through unchanged and makes no context access. That
includes a byte whose slot belongs to another lane.

The VT context is read at R2 (edge ``t+2``) and written back on edge
``t+7``. A later byte of the same VT must therefore be read no earlier than
edge ``t+8``, which means it must be taken at ``t+6`` or later. That is the
interface's rule of at least 6 words between two bytes of one VT in a lane,
and it lets the lane work without a bypass for its write-backs. Real
mappings keep far more apart. Two bytes of one VT2 reach a lane at least 252
words apart (21 columns of 12 slots).

Each read-modify-write of a high-order field is done within one stage,
directly on the flops, so bytes of one HO slot may follow each other in
consecutive words.

Output FIFO
~~~~~~~~~~~

The output FIFO sits beside R7. It is written only when R7 holds a word that
``pay_out_ready`` has not taken. A word that is not stalled therefore
bypasses it, and the latency stays at 7. Words leave in order, from R7 first.
``pay_in_ready`` is driven from a register and falls while the FIFO has less
room than the words in flight plus the ready round trip. Those are the seven
words in R0 to R6 and the two words that can still be taken after the
register falls. The FIFO therefore holds at least nine words.


Context and its writers
-----------------------

Each context field has a single writer. A writer selects its fields
with the macro's bit mask (port B) or with the enable of its flops, so no
writer can undo the change of another. Neither the merge nor the trace
engine reads the context.

VT context word
~~~~~~~~~~~~~~~

Port A of each VT-context macro only reads, and port B only writes.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Writer
     - Meaning
   * - 1:0
     - ``bip2``
     - lane
     - Running BIP-2 since the last V5, the V5 included.
   * - 5:2
     - ``rei_sent``
     - lane
     - REI total already sent, modulo 16.
   * - 6
     - ``rei_sync``
     - lane
     - ``rei_sent`` has been aligned to ``rei_rcvd`` since the path became
       known.
   * - 10:7
     - ``j2_index``
     - lane
     - Index of the trace byte held in ``trace_byte``.
   * - 11
     - ``trace_pending``
     - lane
     - The fetch for ``j2_index`` is still to be requested.
   * - 19:12
     - ``trace_byte``
     - trace engine
     - Prefetched J2 byte, written through the lane's trace-reply buffer.
   * - 23:20
     - ``rei_rcvd``
     - merge
     - Last received REI total, modulo 16.
   * - 24
     - ``rei_known``
     - merge
     - A record has been received since the core reset.
   * - 25
     - ``rdi``
     - merge
     - RDI bit for V5 bit 0.
   * - 28:26
     - ``erdi``
     - merge
     - ERDI code for K4 bits 3:1.
   * - 31:29
     - ``label``
     - merge (configuration)
     - V5 signal label.

The lane's write-back uses mask bits 11:0, a trace reply bits 19:12 and a
merge update a subset of bits 31:20. The initialization sweep writes each
word with ``trace_pending`` set and all other bits 0, so the first access to
a VT requests byte 0 of its trace.

During the initialization sweep the sweep owns port B. After it, one port
B access can carry the fields of all three writers, because their masks never
overlap. In a word whose R5 byte is a VT byte of the lane, the access writes
that VT's word back, and a stored trace reply and the queue entry of the
same VT go with it. Port A read that word five edges earlier, and the next
byte of the VT comes at least 6 words later, so no read meets the write.
Trace replies are written only this way. In a word without write-back a
queue entry can take port B, but never for the address that port A samples
on the same edge, because the macro does not define a read of a word that
the other port is writing.

High-order context
~~~~~~~~~~~~~~~~~~

Each lane holds the context of its 12 slots in flops. Slot ``k`` of lane
``l`` is STS-1 number ``4k + l``.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Writer
     - Meaning
   * - ``HO_CFG``
     - 18
     - configuration
     - The slot's configuration register (see *Hatchetfish-TPOH
       interface*, "Registers").
   * - ``bip_run``, ``bip_prev``
     - 8, 8
     - lane
     - Running BIP-8 and the BIP-8 of the previous SPE.
   * - ``ho_sent``, ``ho_sync``
     - 8, 1
     - lane
     - REI total already sent, modulo 256, and its alignment bit.
   * - ``j1_index``, ``j1_pending``
     - 6, 1
     - lane
     - Index of the J1 byte held in ``j1_byte``, and its fetch still to be
       requested (1 after reset).
   * - ``ho_rcvd``, ``ho_known``
     - 8, 1
     - merge
     - Last received REI total, modulo 256, and whether one has been
       received since the core reset.
   * - ``ho_rdi``
     - 3
     - merge
     - RDI code for G1 bits 3:1.
   * - ``j1_byte``
     - 8
     - trace engine
     - Prefetched J1 byte, written straight into the flops.

A slot holds 70 bits, and the four lanes hold 3,360 flops of high-order
context.

The B3 of master slot ``k`` is the XOR of ``bip_prev`` over the lane's
slots that name ``k`` as master and are not in the STS-48c path. At R2 the
lane reads which slots these are, and the slot's own ``sts48c`` bit, from the
same ``HO_CFG`` flops and on the same edge as the insert controls. It then
forms the XOR of at most 12 bytes, or adds its fold partial to the other
lanes' fold (see "STS-48c fold"), and captures the B3 at R3. A write of
``HO_CFG`` therefore enters one B3 with either its old or its new value, and
never splits between the controls and the path.

REI
~~~

A defect record carries the monitor's running error total of the path, not
the count of one frame. The merge writes the newest total. At each G1 the
lane sends ``min(8, rcvd - sent)`` and adds that to ``sent``, and at
each V5 it sends REI 1 when the two differ and adds 1. Several records that
reach the block before one G1 or V5 therefore lose no error, and the rule is
given in full in *Hatchetfish-TPOH interface*, "REI rule". After a core
reset all totals are unknown. The first record sets ``known``, and the first
G1 or V5 after it copies the received total into ``sent`` and sends REI 0,
so no error counted before the reset is reported after it. High-order totals
are 8 bits wide, because two records of 8 errors each would cancel modulo
16.


Remote updates and the merge
----------------------------

``tpoh_merge`` turns each defect record and each configuration write of a VT
label or an ``HO_CFG`` register into an update (lane, address, field mask,
value) and sends it west along the band, one register hop a tile. A
high-order update is written straight into the HO flops of its lane without
waiting. A VT update goes into that lane's merge queue, which writes it to
port B with the next write-back of its VT or in a word without write-back.

Credits
~~~~~~~

Each lane's queue has ``MERGE_DEPTH`` entries, and the link holds
``MERGE_DEPTH`` credits for each lane. The receive link takes a credit when
it accepts a VT record or a VT label write for that lane. The lane returns
the credit when the queue writes the update to port B, or at once when the
update merges into a queued entry for the same address. Returns are counted
in ``clk_core`` for each lane and cross into ``clk_rx`` as Gray counters.

The receive link captures each accepted word in a register at the port and
parses it one ``clk_rx`` cycle later. A VT record and the header of a label
write take their credit there, and the data word of a label write takes
none. ``rx_ready`` is registered. It is high only while the receive side is out
of reset and the core is initialized or its reset has not yet reached
``clk_rx`` through the synchronizer, the receive FIFO has room, fewer than 8
reads are unanswered, and each lane still has a free credit. A word taken on the edge
that loads ``rx_ready`` is not parsed yet, so it is counted as a read and a
FIFO word. Its credit is judged at the port instead, from bits 31:28 of
``rx_data`` and from whether the packet tracker expects a header. If the word
is a VT record, ``rx_ready`` needs two free credits in the record's lane
(bits 23:22 of ``rx_data``), one for the record and one for the word after
it, and one in every other lane. For any other word one in every lane is
enough.
A label header takes one and is followed by its data word, which takes none,
and every other word takes none itself. Every limit therefore holds exactly,
and the data word of a label write that takes a lane's last credit can be
taken on the next edge. When the word taken needs no read or FIFO place, or
is a VT record out of range, ``rx_ready`` can be low for one cycle more than
needed. An accepted record therefore does not wait for a full queue, and the
link takes up to ``MERGE_DEPTH`` VT updates for one lane however long its
port B stays busy, whether the last of them is a record or a label write.

An update for a VT that is already queued takes a credit at the link like
any other, because the link cannot know that it will merge. The credit comes
back once the update has merged and the return has crossed into ``clk_rx``.
With a lane's queue one short of full, such updates are therefore taken one
per round trip, which the testbench measures at 15 to 17 ``clk_rx`` cycles.

Merge queue
~~~~~~~~~~~

An update whose address matches a queued entry merges into it. The masked
fields take the new values and the credit is returned. A queued update stays
in the forwarding compare until the edge on which the macro writes it,
including the cycle it spends in the port B register. Any lane read whose
macro sample (R2) comes at least one edge after the update entered the queue
therefore sees it, whether it is still queued, in the port B register or
already in the macro.

When the lane writes back a VT that has a queued entry, the entry goes with
the write-back. In a word without write-back, the queue offers every entry
whose VT port A does not sample on that edge, and takes them round robin,
from the entry after the one it last wrote in such a word. An entry whose VT
port A samples leaves five edges later with that byte's write-back, and an
entry that an update merges into on its turn leaves with the update. An
entry therefore waits for at most ``MERGE_DEPTH`` words without write-back,
and five edges more if port A samples its VT in the last of them, as the
interface states under "Flow control". Rides on write-backs do not move the
turn, so that they cannot pass an entry over. An update that merges into
the entry being written on that edge is written with it, its masked fields
over the entry's, and both credits return.

Update timing
~~~~~~~~~~~~~

The interface promises that a record accepted at time ``T`` (the ``clk_rx``
edge that takes its last word) is carried by each G1 or V5 of its path that
is taken at ``pay_in`` 240 ns or more after ``T``. The plan allows the
following path, in ``clk_core`` cycles unless stated. The bench checks the
240 ns rule on every G1 and V5 (``+test=out_stall`` holds a G1 taken 240 ns
after its record), on the RTL and in gate-level simulation of both
netlists in run r06.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - 100 MHz (ns)
     - 104 MHz (ns)
   * - Receive register to receive FIFO write
     - 1 ``clk_rx``
     - 12.9
     - 12.9
   * - Write pointer through the two-flop synchronizer, worst phase
     - 3
     - 30.0
     - 28.8
   * - FIFO read, decode and dispatch
     - 6
     - 60.0
     - 57.7
   * - Band to lane 0, one hop a tile
     - 4
     - 40.0
     - 38.5
   * - Queue entry written
     - 1
     - 10.0
     - 9.6
   * - Acceptance to queue
     -
     - 152.9
     - 147.5
   * - Take at ``pay_in``, whose R2 read two edges later must follow the
       queue write by one edge
     - -1
     - 142.9
     - 137.9

A word taken 143 ns after ``T`` carries the update, against the 240 ns
bound. The margin of about 97 ns, or 9 core cycles, lets the RTL add
register stages in the crossing or along the band without a change to the
interface.

An ``HO_CFG`` write takes the same path and is written into the HO flops of
its lane on the edge where a VT update would enter the queue. A byte reads
its own lane's flops at R2, so a word taken 143 ns after ``T`` carries the
write as well. A B3 of the STS-48c path reads the ``sts48c`` bits of a lane
three tiles away three edges earlier (see "STS-48c fold"), so it carries a
write there from a take 173 ns after ``T`` at 100 MHz, or 167 ns at 104 MHz.
No byte reads a flop later than its own R2 edge, and a write needs more than
two core cycles after ``T`` to cross into the core, so no word taken before
``T`` carries it.

The requirement is stated at the output. An update must appear in the next
G1 or V5 of its path that leaves 64 or more core cycles after ``T``. A word
that leaves at that point was taken ``64 - 7 - s`` cycles after ``T``, where
``s`` is the time it waited in the output FIFO. It carries the update if
that is at least 240 ns. At 104 MHz, 240 ns is 24.96 cycles, so the take
must be at cycle 25 or later, and ``64 - 7 - s >= 25`` gives ``s <= 32``. At
100 MHz the same sum allows 33. The interface therefore states 32 cycles for
both revisions as the longest output stall for which the rule holds.

A longer stall holds a G1 or V5 that was formed at R4 with the older values.
No design change can help, because B3 and the BIP-2 have already counted the
byte as it was formed at R6 and must cover the byte that is actually sent.
The update then appears in the next G1 or V5 of the path.


Trace prefetch
--------------

J1 and J2 bytes are read from single-port macros ahead of use. When a lane
inserts a J2 byte, it advances the VT's ``j2_index`` and sets
``trace_pending`` in its write-back. At a later byte of the same VT (V5,
N2, K4 or a VT payload byte) it requests the byte for the new index, if it
may, and clears ``trace_pending``. If it may not, the bit stays set and a
later byte tries again. J1 works the same way with ``j1_index`` and
``j1_pending`` in the HO flops.

A lane makes at most one trace request, J1 or J2, in 16 cycles. A J2
request also needs a credit of the lane's trace-reply buffer, which has 32
entries and 32 credits. The credit is taken at the request and returned when
the entry has been written to port B or dropped, and a request is allowed
while fewer than 32 credits are out. A J1 reply needs no credit, because it is written
straight into the HO flops.

The reply buffer stores each reply in its lowest free entry, with the VT
address, the byte and the low two bits of the index it was fetched for.
Every entry compares its address with the lane's write-back. The lowest
entry that matches leaves in that access and returns its credit, and its
byte is written only if its index bits equal those of the ``j2_index`` being
written back. Replies are therefore written only with a write-back of their
own VT, in any order among themselves, and one VT that stops never delays
another. The index bits matter when a J2 leaves before its fetch is
written. The J2 moves ``j2_index`` on, the old reply leaves unwritten with
the VT's next write-back, and the reply for the new index is the one
written. An old reply lands only if the index has moved on by four before
its first write-back, that is, after four J2 bytes of the VT within one
fetch's latency, as the interface states.

A reply whose VT has stopped would never be written and would keep its
credit. A count of the lane's write-backs therefore ticks every 2,048 of
them. An entry still stored at its second tick has seen at least 2,048
write-backs, none of them a match. It is dropped, one entry a cycle, and its
credit is returned. An entry is counted from the write-back after its data
arrived, so it is dropped after 2,048 to 4,096 write-backs. The VT's context
keeps the byte of its last completed fetch, which its next J2 sends. A stale
entry is not written even if its VT's write-back comes in the cycle of the
drop, so that the drop does not wait for the address compare.

In a frame the longest gap between two bytes of a VT is that of a VT1.5
across a positive VT justification. From its last byte before V3 to its next
VT byte it skips V3 and the stuff byte after it, which is 90 bytes of its
slot, and a positive pointer justification of the slot in the same span
adds the stuff byte after H3. A lane takes a byte of each of its slots every
12 words, so the gap is at most 91 x 12 = 1,092 words. Fewer than 2,048
write-backs fit in it, so no reply is dropped in a frame.

The trace engine serves the four lanes' requests and the configuration
accesses to trace words round robin, one access a cycle for each macro. It
returns a J2 byte to the lane's reply buffer, which writes it to port B with
the write-back of its VT, and a J1 byte straight into the HO flops. Trace replies
do not use the merge queue or its credits. The next byte of a trace is needed
a frame (J1) or a superframe (J2) later. The request and reply paths can
therefore be pipelined along the whole strip without a timing exception.

A configuration write of a trace word and a prefetch read of it meet at a
single-port macro and are served in arrival order. The fetch returns either
the old or the new bytes, and a rewritten trace reaches the line from the
next byte fetched after the write.

The interface bounds the time from the ``clk_rx`` edge that takes a trace
write's last word to its write into the macro at 1 us. The word is written
into the receive FIFO on the next ``clk_rx`` edge (12.9 ns), and its pointer
crosses in 4 core cycles. Up to 9 words can be ahead of it, 8 in the FIFO and
one in the decoder. The decoder holds one trace access at a time, and the
engine grants it within 5 cycles, since it serves 5 requesters round robin,
so a word ahead waits at most 6 cycles. The write itself then needs 2 cycles
in the decoder, 6 to its grant, 1 to launch, 3 hops west and the 2-edge macro
access. That is at most 4 + 9 x 6 + 14 = 72 core cycles, 0.73 us at 100 MHz,
and the 1 us bound keeps a margin of about a quarter.

Prefetch rates
~~~~~~~~~~~~~~

A J2 request is made at a byte of its VT and its reply is written with a
later byte of the same VT, so the rates follow from how often each VT comes
and from the pacing of one request in 16 cycles.

.. list-table::
   :header-rows: 1

   * - Mapping in the lane
     - J2 bytes needed a superframe
     - J2 bytes needed a row
     - Visits of each VT a superframe
   * - 12 STS-1s of VT1.5
     - 12 x 28 = 336
     - 9.3
     - 104
   * - 12 STS-1s of VT2
     - 12 x 21 = 252
     - 7
     - 140
   * - 4 VC-4s of VC-12
     - 4 x 63 = 252
     - 7
     - 140

A superframe has 36 rows. The worst case is equal pointers on all STS-1s.
Each lane then meets its 336 J2 bytes back to back, and each VT has 103
further visits in which to make its request. V1 to V4 make no context
access, so they are not visits. Pacing allows one request in 16
cycles, about 2,400 in a superframe of 38,880 words, so the pacing does not
limit the rate. The 48 J1 requests of a lane's 12 slots in a superframe need
no credit and add little to the pacing.

A J2 reply reaches the reply buffer within about 20 cycles of its request
(four hops to the trace engine, the round robin, the two-edge macro read and
four hops back). It is written with the next byte of its VT, so it holds its
credit for about 20 cycles and one gap between two bytes of the VT. A J2
byte of a VT1.5 is the byte after V3, and for the rest of that frame the
VT's bytes come 29 or 32 columns of its slot apart, 348 or 384 words. At one
request every 16 cycles, at most 384 / 16 + 2 = 26 credits are out, so the
32 credits never hold a request back. The 336 requests of the run then need
336 x 16 = 5,376 cycles, and the 12 J1 requests that can fall in the same
span 192 more. The last reply is written at most 404 words after its
request. Counting a word in every cycle, which is the slowest case in
words, the last fetch of the run completes within 336 + 5,568 + 404 = 6,308
words of the first J2, inside the 8,000 words of the interface.

With another VT pointer the run of requests can cross the row of the next
frame's V bytes, where a VT's bytes are 61 columns apart (732 words).
Replies whose next byte lies beyond that row hold their credits for up to
752 words, so the credits can run out there. They hold requests back by at
most the 348 words by which that gap exceeds the 384 of the rest of the
frame, and the last reply can wait as much longer, so the run completes
within 6,308 + 2 x 348 = 7,004 words. VT2 and VC-12 bytes come closer
together, so their runs are shorter.

Outside frames the lane gives no bound of its own. A request needs a byte of
its own VT that finds the timer free, and a stream that puts one request of
another VT just ahead of each such byte holds it back for as long as it
does so.

The bound is in words taken at ``pay_in`` because requests are made only at
VT bytes. In the fast grade a frame of 9,720 words takes 15,000 cycles, and
pauses in the payload stream add cycles but no requests.

Pointer justifications move a VT's bytes by one byte of its slot, and a
positive VT justification right after J2 delays the request by one gap. The
bench run ``+test=vc12_rows +seed=5`` moves every VC-4 pointer once in each
of its two superframes, at the H3 of frames 3 and 7, back in one and forward
in the other, and every VC-12 pointer at the V3 of SPEs 2 and 6, which then
carries a VC-12 byte or is followed by a stuffed byte. ``+test=vt_equal_ptr``
moves all pointers of its 48 STS-1s of VT1.5 alike in its second and third
superframe, which shifts the run of 336 J2 bytes of each lane. Every J2 byte
of both runs arrives in time.

A run that ends with a wrong J2 byte shows a fetch that came too late,
since the runs named above check every J2 byte that leaves. The bench's own
probe (``make fetch-probe``) reports the longest time from a J2 to the write
of the VT's next fetch in each lane. At commit 3adc297 it measured these
longest times, the same at 10 and 8.333 ns:

.. list-table::
   :header-rows: 1

   * - Run
     - Fetches timed
     - Longest, words
   * - ``vt_equal_ptr``
     - 1,008 in each lane
     - 6,866 in each lane
   * - ``vc12_rows +seed=5``
     - 502 to 504 in each lane
     - 4,574 (lane 2)
   * - ``workload``
     - 624 in lanes 1 to 3
     - 5,786 (lane 2)
   * - ``reply_stopped``
     - 8 in each of lanes 0 and 1
     - 1,946 (lane 1, with 34 VTs stopped)

STS-48c fold
------------

Each lane keeps the BIP-8 of its slots that are in the STS-48c path, and
registers their XOR as ``fold_partial`` on every edge. ``tpoh_fold`` carries
the partials along the band both ways, west and east, with one register
stage in each tile, and gives each lane the XOR of the other three lanes'
partials (``fold_rest``). A lane forms the B3 of a slot in the STS-48c path as
``fold_rest`` XOR its own partial, taken on the edge that reads the slot's
insert controls (R2). Its own slots' ``sts48c`` bits thus come from the same
reading as the slot's ``force_b3`` and ``sts48c``. The partial of a lane
``d`` tiles away has passed ``d`` stages and was formed ``d`` edges earlier.
Each lane's partial enters a B3 once, so a write of ``HO_CFG`` in any lane
gives the fold its old or its new value.

A ``spe_first`` byte taken at edge ``t0`` updates ``bip_prev`` on edge
``t0+6`` and its lane's partial on edge ``t0+7``. A lane three tiles away
sees that partial in ``fold_rest`` from edge ``t0+10``, so its B3 carries it
from a word taken at ``t0+8``, whose B3 is captured on edge ``t0+11``. A B3
taken 8 or more cycles after the last ``spe_first`` byte of its path
therefore counts every finished BIP-8, well inside the 16 words that the
interface keeps between them. In a real frame, B3 comes about a row (1,080
words) later.


Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Logic
   * - ``clk_core``
     - 10.0 ns (100 MHz), 9.615 ns (104 MHz) in ``tpoh_eco``, 8.333 ns
       (120 MHz) in ``tpoh_fast``
     - west edge
     - All logic other than that listed for ``clk_rx``.
   * - ``clk_rx``
     - 12.86 ns (77.76 MHz)
     - west edge
     - Receive and return link registers, the write side of the receive
       FIFO, the read side of the return FIFO, the count of unanswered
       reads and the credit count.

The two clocks are asynchronous. In the scan shift mode both run at 40 ns.

Clock trees
~~~~~~~~~~~

The root of ``clk_core`` drives a wire from the west pin to the middle of
the band. From there a balanced spine runs both ways, with a tap for each
tile and one for the east end. The tree builder makes the leaves below the
taps, and the SRAM clock pins are balanced to the registers that capture
their DOUT. The constraints set no slew limit on the clock paths beyond the
library's own, so no separate slew report of the tree is kept.

The port registers (R0 and R7 of the four lanes) are spread over the whole
4.4 mm. Sign-off allows them 500 ps about their mean arrival, because the
block contains macros. A buffered clock trunk takes about 0.2 ns a
millimetre at the slow corner, so a spine fed from the west end would spread
them over about 0.9 ns. Fed from the middle, the spine has equal halves and
every tap sees the same stages and wire.

Equal spine stages do not give equal arrival at the registers, because the
tree builder balances each tap's leaves on their own. The leaves of one tap
can come out a whole buffer level deeper than those of another. In run r13
the tile 1 tap drove a single ``sg13g2_buf_8`` 9 um away, so its registers
sat 3 to 8 levels below the tap (6.4 on average, against 4.4 to 5.1 at the
other taps), and their mean arrival was 0.16 ns later than the other
tiles'. The ``pay_in`` registers of lane 1 hang on that tap, which gave the
0.218 ns offset at the port registers and the 0.374 ns skew over all
``clk_core`` registers. The extra level moves from tap to tap with small
changes of placement (in run r11 it fell on tile 3), so the spine cannot be
sized for it in advance.

The clock stage therefore trims the taps after the leaves are built. It
measures the mean latency of each ``clk_core`` tap's registers at the slow
corner, and every tap more than 50 ps earlier than the latest gets one more
``sg13g2_buf_16`` at the tap (about 0.1 ns), in up to three rounds. The trim
buffers are fixed in place and untouchable, like the spine.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` at the slow corner, final layout
     - r13
     - r15
   * - Skew over all registers
     - 0.374 ns
     - 0.206 ns
   * - Mean of the latest tile, less that of the earliest
     - 0.185 ns
     - 0.064 ns
   * - Largest offset at the port registers
     - 0.218 ns
     - 0.115 ns
   * - Trim buffers
     - none
     - 2

``clk_rx`` also enters on the west edge and runs a trunk to the east end,
where all its registers sit. The trunk ends at a tap on the mean position
of its clock pins after placement, which in r15 is (4,145.0, 372.7) um,
inside the east-end region. Its insertion delay is long but common to all
its registers, and the link budgets count from the mean clock arrival.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - What crosses
     - Direction
     - How
   * - Receive FIFO words
     - ``clk_rx`` to ``clk_core``
     - Asynchronous FIFO, Gray pointers through two-flop synchronizers.
   * - Return FIFO words (8 entries)
     - ``clk_core`` to ``clk_rx``
     - As above.
   * - Merge credit returns
     - ``clk_core`` to ``clk_rx``
     - One Gray counter a lane, through two-flop synchronizers.
   * - End of the initialization sweep
     - ``clk_core`` to ``clk_rx``
     - Level through a two-flop synchronizer.
   * - Each domain's reset
     - both ways
     - Level through a two-flop synchronizer into the other domain's link
       reset, which it asserts and releases at a clock edge, and through a
       second two-flop chain that lets the pointer reset follow it.

Nothing else crosses. Each Gray counter is registered in its source domain
at the east end, beside its synchronizer, so that the crossing paths are
short. The crossings are bounded by ``set_max_delay -ignore_clock_latency``
below the ``clk_core`` period, with ``set_false_path -hold``. The bound
keeps the bits of each Gray pointer within one sampling edge of each other.
No clock groups or other false paths are used, because they would remove
the bound.

The receive FIFO must cover the round trip of its pointers and the
registered ``rx_ready``, so that the link can run at one word a ``clk_rx``
cycle. With ``rx_ready`` judged for two words, the 8 entries sustain that
rate while the round trip stays under 5 ``clk_rx`` periods (64.3 ns). The
round trip is the write pointer's crossing, two ``clk_core`` edges of its
synchronizer, the read, the read pointer's crossing, two ``clk_rx`` edges and
the ``rx_ready`` register. At the crossing bound of 0.8 ``clk_core`` periods
it comes to 4.6 ``clk_core`` plus 2 ``clk_rx`` periods, 71.7 ns at 100 MHz,
70.0 ns at 104 MHz and 64.1 ns at 120 MHz, so the bound alone does not
guarantee the rate at the two slower clocks. The routed crossing paths are
far shorter than the bound, and the round trip then comes to about 59 ns at
100 MHz. A link that sends words back to back can therefore see
``rx_ready`` low for one cycle in eight only if the crossing paths approach
their bound.


Timing budgets
--------------

All figures are at the slow corner with 5% derating and the setup
uncertainty of 0.30 ns, which is 3% of the period at 100 MHz. At 104 MHz 3% is
0.29 ns, and the revision keeps the 0.30 ns that the specification's
``clk_core`` limit asks for.
The capture register's setup is taken as 0.33 ns, the slow-corner value of
``sg13g2_sdfrbpq_1`` at fast slews.

SRAM reads
~~~~~~~~~~

DOUT goes straight into the capture register of the wrapper. The read path
is therefore the clock-to-DOUT time of the macro and one short wire.

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock to DOUT (ns)
     - With 5% derate (ns)
     - Left at 100 MHz (ns)
     - Left at 104 MHz (ns)
     - Left at 120 MHz (ns)
   * - 1P 1024x64
     - 7.30
     - 7.67
     - 1.70
     - 1.32
     - 0.03
   * - 1P 512x64
     - 6.50
     - 6.83
     - 2.54
     - 2.16
     - 0.87
   * - 2P 512x32
     - 6.60
     - 6.93
     - 2.44
     - 2.06
     - 0.77

The left time is the period less the derated clock-to-DOUT, the uncertainty
and the setup (for example 10.0 - 7.67 - 0.30 - 0.33 = 1.70 ns). It must
cover the wire from DOUT to the capture register and the clock skew between
the macro and that register. At 120 MHz the 1024x64 read has nothing left
for either, which is why the fast grade delays the clock of its capture
registers (see "Fast grade"). The clock-to-DOUT figures are the kit's slow
Liberty at a light load.

The macros' input hold times (0.35 to 1.0 ns) are longer than the short
paths from the wrapper registers beside their pins at the fast corner. Those
paths get hold buffers, with a hold margin in the flow.

Ports
~~~~~

The chip's shares of the port delays are listed in *Integration notes*,
"Port budgets". Most ports meet a register beside their pin. Two inputs fan
out along the strip instead. ``pay_out_ready`` reaches the output stage of
all four lanes, and ``pay_in_valid`` the input stage of all four. Both pins
sit in the channels of tile 0, about 3.1 mm from the farthest load in
tile 3.

For ``pay_out_ready`` at 104 MHz, the 40% input delay leaves
9.615 - 3.85 - 0.30 - 0.33 = 5.14 ns for the wire, the fan-out and the
logic. The buffered wire takes about 0.6 ns at 0.2 ns a millimetre, a
fan-out tree to some 60 loads about 0.4 ns, and four gate levels of hold
and FIFO control about 1.0 ns. These are estimates until placed timing.
They leave about 3 ns, enough to absorb a wire three times slower than
assumed. If placed timing shows otherwise, the handshake pins can move to
the middle of the strip, which halves the distance. ``pay_in_valid`` has
the same budget and a shorter logic path.

On the receive link, ``rx_valid`` and bits 31:28 of ``rx_data`` reach the
``rx_ready`` register through logic. The type compare and the choice
between one and two free credits take five gate levels after the input
buffer. The 55% input delay leaves 12.86 - 7.07 - 0.39 - 0.33 = 5.07 ns
for them and the wire, and the routed layout has 3.79 ns of slack on the
path at the slow corner. The worst ``clk_rx`` path, from ``ret_ready``
through the count of unanswered reads into the same register, has 2.47 ns.

Band
~~~~

Buses between the east end and the tiles (updates, trace requests and
replies, the fold, the initialization sweep and HO_CFG read answers) get one
register hop a tile, about 1 mm of wire. After clock-to-output, setup and
uncertainty, a hop keeps about 9 ns for that wire, so no multicycle path or
timing exception is needed. The merge queue compares (``MERGE_DEPTH``
entries, each with a 9-bit address against the band update, the port A read
and the write-back) are local to the lane and take one cycle.

Placed timing, with scan flops, clock gates, derating and uncertainty, must
come within 5% of the period before routing. The base flow repairs setup
with about 0.4 ns of margin. That covers what 104 MHz takes, which is the
0.385 ns of shorter period, and keeps the ECO rounds within their 3%
instance budget. The routed base ends with more than that, because its
worst path is the 1024x64 read (+1.449 ns at 100 MHz, +1.064 ns at 104 MHz
in the sign-off), which the table above gives 1.70 and 1.32 ns. Repair
only works on paths below its margin, and no other path comes near it.


Power grid
----------

The core grid uses two layers. The standard cells get Metal1 follow-pin
rails, 0.44 um wide. Vertical TopMetal1 straps, 8 um wide, carry the current
across the height of the block and are its supply pins. One VDD and one VSS
strap repeat every 120 um, 8 um apart, and the first lies 30 um (a quarter
pitch) from the core edge. The 8 um keeps them above the 5 um that the kit's
TM2.bR rule asks between wide top-metal lines running side by side. The
rails are joined straight to the TopMetal1 straps through via stacks. No
Metal5 straps run over the logic, because Metal5 runs the same way as the
rails and could not feed them.

A second grid covers the memories only. The macros bring ``VDD!``,
``VDDARRAY!`` and ``VSS!`` up as Metal4 columns, and horizontal Metal5
straps, 2.4 um wide, cross them at a pitch of 60.48 um for each net, with VDD
and VSS alternating every 30.24 um. The Metal5 straps connect down to the
Metal4 columns and up to the TopMetal1 straps. ``VDDARRAY!`` is joined to
``VDD``, because the block has a single core supply. TopMetal2 is left to the
chip.

Static IR drop must stay within 3% of the supply on each rail. The drop is
judged with feed points where an assumed chip TopMetal2 grid crosses the
TopMetal1 pins. The pitch of that grid, and why it was chosen, are stated in
*Integration notes*. With the workload's activity, run r15 gives a static
drop of 0.048% on VDD and 0.045% on VSS in the base, and 0.050% and 0.047%
at 104 MHz.


Sizing
------

The cell count is an estimate until the first synthesis. The storage that
this specification fixes already exceeds the 7,000 flops of that estimate.

.. list-table::
   :header-rows: 1

   * - Storage
     - Arithmetic
     - Flops
   * - High-order context
     - 48 slots x 70 bits
     - 3,360
   * - Merge queues
     - 4 lanes x ``MERGE_DEPTH`` (16 planned) x 34 bits (valid, address 9,
       mask 12, value 12)
     - 2,176
   * - Trace-reply buffers
     - 4 lanes x 32 x 21 bits (valid, age 2, index bit, address 9, byte 8)
     - 2,688
   * - Return FIFO
     - 8 x 32 bits
     - 256
   * - Total
     -
     - 8,480

The pipelines, the memory wrappers, the band registers, the receive FIFO and
the output FIFOs come on top, and are to be measured at first synthesis. The
estimate is therefore likely to be low.

``MERGE_DEPTH`` is the parameter that moves the size most. Each step of 8
entries changes 4 x 8 x 34 = 1,088 flops, with their compare and merge
logic, about 2,700 cells in all, a figure to be measured at first synthesis.
After the first synthesis, ``MERGE_DEPTH`` is set within the accepted range
of 8 to 32 to bring the count nearest 31,000. If the count is still off, the
planned size is corrected, and no logic is added to reach it. You can read
the built value at the identity register (configuration target 15).

A smaller queue changes only how many VT updates for one lane the link
absorbs before ``rx_ready`` falls. Nothing is ever dropped.

The first synthesis (slow corner, 10 ns) measured these counts:

.. list-table::
   :header-rows: 1

   * - ``MERGE_DEPTH``
     - All cells
     - Flops
   * - 8
     - 32,161
     - 11,535
   * - 16
     - 37,075
     - 12,623
   * - 32
     - 47,366
     - to be measured

``MERGE_DEPTH`` is therefore 8 in this build, the lowest value of the
accepted range. The link and trace-engine changes of the same round gave the
counts of run r03, and the trace-reply buffers of 32 entries came after it.

.. list-table::
   :header-rows: 1

   * - Count
     - Run r03
     - Synthesis at RTL freeze
     - Synthesis of release 2.0 (r22)
     - Synthesis of release 2.0 with the reply buffer of DR50 (r24)
   * - All cells
     - 31,514
     - 33,950
     - 36,098
     - 38,869
   * - Logic cells without buffers and ties
     - 30,027
     - 32,352
     - 34,150
     - 37,244
   * - Flops
     - 11,572
     - 12,744
     - 12,914
     - 13,468

The count at RTL freeze is about 9.5% above the planned 31,000 cells, and
release 2.0 adds about 15% to it: the queue's choice of any entry and its
share of the write-back, the trace-reply buffer's address compare in every
entry with its ages and index bits, the B3 reading of ``HO_CFG`` with the
two-way fold, and the link resets.
``MERGE_DEPTH`` cannot go lower, and no logic is added or removed to reach a
size. The flop count is well above the first estimate of 7,000, because the
high-order context, the queues and the reply buffers alone take about 6,800.


Resets and initialization
-------------------------

Both resets are active low. Each is asserted asynchronously in its own
domain and released there through a two-flop synchronizer. The other domain
takes it as a level through a two-flop synchronizer of its own and enters
reset at one of its clock edges, so no reset port reaches an asynchronous
pin of the other clock's flops. Both clocks must run while either reset is
low. What each reset clears is given in *Hatchetfish-TPOH interface*,
"Resets". This section says how.

.. list-table::
   :header-rows: 1

   * - Reset net (instance)
     - Asserted
     - Clears
   * - ``core_rst_n`` (``u_core_reset``)
     - At once by ``rst_core_n``.
     - All ``clk_core`` logic other than that below: the pipelines, output
       FIFOs, HO context and ``HO_CFG``, merge queues and dispatch, reply
       buffers, trace engine and the initialization sweep.
   * - ``core_link_rst_n`` (``u_core_link_reset``)
     - At once by ``rst_core_n``. After the second or third ``clk_core``
       edge that follows the fall of ``rst_rx_n``.
     - The configuration decoder and the trace engine's hand-over to it
       (``cfg_taken``, ``cfg_up``).
   * - ``core_pointer_rst_n`` (``u_core_link_reset``)
     - Six ``clk_core`` edges after ``core_link_rst_n``, or as soon as
       ``rst_rx_n`` has passed a second two-flop chain, whichever is first.
     - The ``clk_core`` sides of both FIFOs, pointers and synchronizers.
   * - ``rx_rst_n`` (``u_rx_reset``)
     - At once by ``rst_rx_n``.
     - The receive link's word capture and packet tracker, and the
       synchronizer of the end of the sweep.
   * - ``rx_link_rst_n`` (``u_rx_link_reset``)
     - At once by ``rst_rx_n``. After the second or third ``clk_rx`` edge
       that follows the fall of ``rst_core_n``.
     - ``rx_ready``, the count of unanswered reads and the return link.
   * - ``rx_pointer_rst_n`` (``u_rx_link_reset``)
     - Four ``clk_rx`` edges after ``rx_link_rst_n``, or as soon as
       ``rst_core_n`` has passed a second two-flop chain, whichever is first.
     - The ``clk_rx`` sides of both FIFOs, pointers and synchronizers.

``core_rst_n`` and ``rx_rst_n`` are released two edges after their own port
rises, and the link and pointer nets two or three edges after both ports
are high. In test mode ``scan_mode`` bypasses all six, and each clock's
flops are reset by that clock's own port. ``make check-resets`` reads the
RTL with ``scan_mode`` at 0 and fails any flop whose asynchronous set or
reset is reached, through logic and the asynchronous pins of other flops,
by a port other than its own clock's reset or by a register of another
clock. A register of the flop's own clock, such as the one behind each
pointer reset, asserts the pin at an edge of that clock, which the timing
covers.

The receive link follows packet boundaries itself, from each header's type
and target. After a core reset it discards the remaining words of a packet
that was open. No word then reaches the decoder until a packet boundary,
and trace text cannot be taken as a record. A trace, label or ``HO_CFG`` write
takes effect only when its last word has arrived, so a packet cut by either
reset changes nothing. A word taken in the two or three ``clk_rx`` cycles
before a core reset reaches ``rx_ready`` is counted by the packet tracker,
which runs on ``rx_rst_n`` alone, and goes to a FIFO that the core side
never reads before both sides are cleared. If that word ends a packet, it
also ends the drop, so the next packet is taken whole.

After ``rst_rx_n`` alone, the lane queues can still hold updates that were
dispatched before the reset, and their credits come back later. The credit
count in ``clk_rx`` must therefore restart from the number of updates that
each lane still holds, never from ``MERGE_DEPTH``, or a queue could
overflow. It reloads from the dispatch counts while the end of the sweep is
not seen in ``clk_rx``, which after a receive reset lasts until two edges
after ``rx_rst_n`` is released.

Reset domains
~~~~~~~~~~~~~

A flop that samples a flop of another reset net is safe if the sampled flop
changes at the sampling clock's edges, or if one assertion clears both.

.. list-table::
   :header-rows: 1

   * - Sampling flops
     - Sampled flops
     - Why it is safe
   * - Merge dispatch (``upd_valid``, ``dispatched``), trace arbiter and
       return slots, on ``core_rst_n``
     - Decoder and hand-over (``cmd_valid``, ``trace_valid``,
       ``cfg_taken``, ``cfg_up``), on ``core_link_rst_n``
     - ``rst_core_n`` clears both at once. After ``rst_rx_n`` the decoder
       is cleared at a ``clk_core`` edge, so an update is either dispatched
       and counted or neither.
   * - Decoder, on ``core_link_rst_n``
     - Trace and ``HO_CFG`` answers, on ``core_rst_n``
     - Only ``rst_core_n`` clears the answers, and it clears the decoder at
       once.
   * - FIFO sides, on the pointer nets
     - Decoder, receive and return links
     - See below.
   * - Word capture (``word_valid``), on ``rx_rst_n``
     - ``rx_ready``, on ``rx_link_rst_n``
     - ``rst_rx_n`` clears both at once, and ``rst_core_n`` clears
       ``rx_ready`` at a ``clk_rx`` edge.
   * - Credit counts (``taken``), without reset
     - ``core_up``, on ``rx_rst_n``
     - A value caught as ``rst_rx_n`` clears ``core_up`` is overwritten
       by the reload, which goes on until two edges after the release.

Every other path between reset nets lies within one net, or passes a
synchronizer of the other clock (Crossings).

FIFO pointers
~~~~~~~~~~~~~

Each side of a crossing FIFO holds a Gray pointer that the far side reads
through its synchronizer. An own reset clears the near side's link logic at
once, but the far side learns of it only through its own synchronizer, two
or three of its edges later. A pointer cleared at once could reach the far
side first, as a jump to 0 against its own pointer. The far side would then
take stale words for new ones and pass them on, as a junk update into a
lane queue or a junk answer on ``ret_data``.

The near side therefore holds its pointers and their synchronizers for
``POINTER_WAIT`` of its own edges after an own reset (6 in ``clk_core``, 4
in ``clk_rx``), and clears them only once the far side's link logic is in
reset. While it holds them, its own link logic is in reset. Its writers are
stopped and its readers only discard what they read, so its pointers move
by single steps, and what its synchronizers see of the far side goes no
further than the FIFO. The own reset port is driven from its own clock
(*Integration notes*, "Hand-off"), so the pointer flops, which are not yet
cleared, see the link logic clear at a known point of their cycle, as on
any timed path. After a far reset the near side
clears its pointers together with its link logic, because the far side's
link logic is already in reset.

The reset port reaches the far synchronizer within the crossing bound of
0.8 ``clk_core`` periods (Crossings). The first far edge after that may go
metastable and resolve to the old level, the next one captures it, and the
far link reset is asserted one edge later. The near side samples its link
reset on its own edges, the first of which may come at once, so it clears
its pointers no sooner than ``POINTER_WAIT - 1`` of its periods after the
fall.

.. list-table:: Ordering after an own reset, in ns from the fall of the port
   :header-rows: 1

   * - Event
     - 10 ns
     - 9.615 ns
     - 8.333 ns
   * - ``rst_rx_n``: core link reset asserted, at most
       0.8 T\ :sub:`core` + 2 T\ :sub:`core`
     - 28.0
     - 26.9
     - 23.3
   * - ``rst_rx_n``: ``clk_rx`` pointers cleared, at least 3 x 12.86
     - 38.6
     - 38.6
     - 38.6
   * - ``rst_core_n``: receive link reset asserted, at most
       0.8 T\ :sub:`core` + 2 x 12.86
     - 33.7
     - 33.4
     - 32.4
   * - ``rst_core_n``: ``clk_core`` pointers cleared, at least
       5 T\ :sub:`core`
     - 50.0
     - 48.1
     - 41.7
   * - Least margin
     - 10.6
     - 11.7
     - 9.3

The margin must also cover the far link reset's clock-to-output and its
net to the flops it clears. At the slow corner of the routed layout these
take 1.3 ns in ``clk_rx`` and 1.7 ns in ``clk_core``, which leaves at least
8.0 ns.

Minimum length
~~~~~~~~~~~~~~

Each reset must stay low for at least 5 ``clk_rx`` cycles (64.3 ns). A reset
clears its own domain by its asynchronous assertion, whatever its length,
so the minimum is set by the other domain and the FIFO pointers.

The near side must clear its pointers before the far side leaves reset, or
the far side would still see the jump. It clears them at most
``POINTER_WAIT + 1`` of its periods after the fall, one period more than
the count if the first sample goes metastable. The far link reset is
released no sooner than one far period after the port rises.

.. list-table:: Least reset length, in ns
   :header-rows: 1

   * - Reset
     - Arithmetic
     - 10 ns
     - 9.615 ns
     - 8.333 ns
   * - ``rst_rx_n``
     - 5 x 12.86 - T\ :sub:`core`
     - 54.3
     - 54.7
     - 56.0
   * - ``rst_core_n``
     - 7 T\ :sub:`core` - 12.86
     - 57.1
     - 54.4
     - 45.5

At 64.3 ns the least margin is 7.2 ns, and 5.5 ns after the delay of the
near pointer reset to its flops (1.7 ns in ``clk_core``). The other needs
are shorter. The far synchronizer must see the low level at one clean edge,
a little over one period of the slower clock (12.86 ns). After a receive
reset, the core's dispatch counts stop changing at the core link reset, at
most 0.8 ``clk_core`` periods plus two after the fall (28.0 ns at 100 MHz,
26.9 ns at 104 MHz and 23.3 ns at 120 MHz). Their crossing into ``clk_rx``
takes up to three ``clk_rx`` periods, and the credit count goes on
reloading for at least three ``clk_rx`` periods after the release, so any
reset longer than 28 ns leaves it settled.

Initialization sweep
~~~~~~~~~~~~~~~~~~~~

After ``rst_core_n`` is released, ``tpoh_init`` clears all eight memories in
1,024 cycles (10.24 us at 100 MHz). It writes 0 to all words of the trace
macros, and through port B it writes each VT-context word with only
``trace_pending`` set. Addresses with bit 9 set are skipped for the 512-word
macros. The HO flops take their reset values directly, with ``j1_pending``
set.

``pay_in_ready`` and ``rx_ready`` stay low until the sweep has ended and,
for ``rx_ready``, until the end has crossed into ``clk_rx``. No port takes a
transfer while the logic behind it is in reset or initializing, and a word
offered in the first cycle that a ready is high is taken normally.


Scan and clock gating
---------------------

Both domains have full scan, with 7 chains on ``clk_core`` (``scan_in[6:0]``
and ``scan_out[6:0]``) and 1 on ``clk_rx`` (bit 7). The flops are swapped
for mux-D scan flops after the floorplan and stitched by location after a
first global placement. No chain mixes domains or ends on the first stage
of a synchronizer. ``scan_mode`` bypasses the reset synchronizers so that
the resets are controlled from their pins in test. Shift runs at 25 MHz
(40 ns) on both clocks. The SRAMs are not on the chains, and their BIST
inputs are tied off.

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``tpoh_clock_gate``
wrapper, with the functional enable on GATE and ``scan_en`` on SCE, so that
shift opens all gates. They are used in both domains, wherever one enable
covers a register group. That covers the HO slot registers, merge queue
entries, output FIFO words, link FIFO words and configuration registers.


Fast grade
----------

The fast grade (``tpoh_fast``) runs ``clk_core`` at 120 MHz (8.333 ns),
which gives the mapper's shared-bus scheduler more idle slots. It is made
from the routed base (``tpoh``) by timing ECO rounds, under the rules of the
104 MHz revision. The function, the frame of 9,720 words, the 7-cycle
latency, ``clk_rx`` and scan shift stay as they are. Frozen are the RTL, the
netlist function, the floorplan, the macros, the pins, the power grid, the
clock tree above its leaf buffers and every spare cell.

All rounds together may resize, add or move at most 1,669 instances, 3% of
the base's 55,652 function instances (every placed cell but fill and
spares). The port budgets keep their percentages of the period, and the
crossing bound stays at 0.8 of the ``clk_core`` period (6.666 ns). The
setup uncertainty stays at 0.30 ns, the specification's ``clk_core`` limit,
which is 3.6% of 8.333 ns.

Where the period goes
~~~~~~~~~~~~~~~~~~~~~

Timed by the sign-off at 8.333 ns, the base of release 2.0 fails 133
endpoints at the slow corner (r24). Of these, 79 are J2 trace read
registers (``read_data`` of a 1024x64 wrapper, worst -0.581 ns), 46 are
reset pins at the east end that the test and reset ports reach from the
west edge (recovery, worst -0.359 ns), and 8 are the reply buffers' compare
into the port B data register (worst -0.242 ns). Hold passes at both
corners. The layout of release 1.5 failed at J2 reads alone (113
endpoints, worst -0.299 ns, r18), and its worst path, bit 32
of the tile 3 J2 macro, was spent as follows (figures of the round's
session, which read slow setup 13 ps low against the sign-off):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Time (ns)
   * - Clock arrival at the macro's ``A_CLK``
     - 2.397
   * - Macro clock to ``A_DOUT`` (29 fF, derated)
     - 7.734
   * - Two ``sg13g2_inv_8`` and 582 um of wire to the register
     - 0.178
   * - Clock arrival at the register, with 0.109 ns of common path credit
     - 2.287
   * - Setup of ``sg13g2_sdfrbpq_1``
     - 0.323
   * - Setup uncertainty
     - 0.300
   * - Slack (8.333 + 2.287 - 0.300 - 0.323 - 2.397 - 7.734 - 0.178)
     - -0.312

The macro's own delay binds. Its Liberty gives 7.31 ns at 5 fF against
7.36 ns at 29 fF, so a lighter load gains at most 0.05 ns. Moving the
register beside the macro pin removes at most the 0.18 ns of the inverter
pair and wire, and its clock would then come from a leaf near the macro,
whose arrival is that of the macro itself. An earlier macro clock needs a
change above the leaves, which is frozen. The read registers, on the other
hand, launch paths (to ``result_data``) with 5.7 to 7.1 ns of setup slack,
and the macro's clock to output holds their D inputs for 2.5 ns at the fast
corner.

Clock delay at the read registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Round 1 (``eco/fast_round1.tcl``) therefore clocks the J2 read registers
later. A leaf buffer is a clock cell whose output net reaches at least one
register or macro clock pin. Every cell above the leaves (root, spine,
taps, trim buffers, clock gates and inner tree buffers) stays as it is.
Below a leaf the round inserts one delay for every three or fewer selected
registers on that leaf net, at their median position, so that the other
sinks of the leaf keep their arrival.

A register is selected when it captures a macro read, its setup slack at
the slow corner is below +0.10 ns, and the paths that it launches keep at
least 1 ns beyond the longest delay. Any other endpoint below the target is
listed and left for a later round. Each delay is the shortest of these
chains that covers the group's shortfall:

.. list-table::
   :header-rows: 1

   * - Chain
     - Slow, late (ns)
     - Fast, early (ns)
   * - ``sg13g2_dlygate4sd1_1``
     - 0.25
     - 0.09
   * - ``sg13g2_dlygate4sd2_1``
     - 0.32
     - 0.13
   * - ``sg13g2_dlygate4sd2_1`` and ``sg13g2_buf_1``
     - 0.42
     - 0.17
   * - two ``sg13g2_dlygate4sd1_1``
     - 0.50
     - 0.18
   * - ``sg13g2_dlygate4sd3_1``
     - 0.61
     - 0.26

The figures are those that the sign-off measured on the first try of the
round. The round then times each group and moves it to the next chain while
it is still below the target.

Two limits bound the delay.

- With ``scan_en`` free in the functional mode, every scan register is on a
  port path (``scan_en`` to ``SCE``), and the sign-off holds each such
  register within 500 ps of the mean ``clk_core`` arrival. A delayed
  register keeps 30 ps of that. The sign-off takes arrivals midway between
  early and late, and the clock path is derated by 5% either way, so the
  round caps the late arrival at the slow corner at 1.05 times the mean plus
  0.47 ns (2.918 ns in r24, 2.914 ns in r18). The first try of the round used
  ``sg13g2_dlygate4sd3_1`` for 26 tile 3 registers, which then sat up to
  0.616 ns from the mean.
- A later clock moves the scan capture too. Each delayed register takes its
  scan input (``SCD``) later by the added delay, which at the fast corner is
  larger than the 0.14 to 0.35 ns of hold slack that most of these inputs
  have. The functional mode times these paths as well, because ``scan_en``
  is free there. For each register the round takes the sign-off's
  shift-mode hold slack at ``SCD``, subtracts the added clock delay (slow
  late, and fast early scaled by 1.05/0.95 for the late capture), adds any
  delay at the chain's previous register, and puts a delay cell before
  ``SCD`` wherever less than 0.10 ns would remain. The target is 50 ps above
  the hold uncertainty's own because this estimate was up to 57 ps high
  against the sign-off on the first try.

New cells are legalized with every other cell locked, and the nets of new
cells are routed again. The router also reroutes some untouched neighbours
in the changed global-route cells, and no setting keeps it from doing so.
``make check-eco-fast`` reports these nets. The sign-off times the tree as
it is routed.

The round sizes its delays before the new nets are routed, and the routed
nets then take up to 0.15 ns of what its session saw, so its setup target
is 0.20 ns. On the layout of release 2.0 the tile 3 read registers hang on
the east end's leaves, 0.26 ns ahead of their macro, and the skew cap left
some of them 0.516 ns of room, between ``sd2`` with a ``buf_1`` and
``sd3``. The pair of ``sd1`` fills that step.

On the layout of release 2.0 (r24), round 1 selected 198 read registers on
81 leaf nets and left 158 other endpoints. It added 117 delay cells (96
chains) and 79 scan hold cells, 196 instances, and resized, moved or
removed none. Three faults remained in the sign-off's timing of round 1:

- Recovery and the crossing bound missed by up to 0.364 ns on 46
  endpoints. ``scan_mode`` and ``rst_core_n`` enter on the west edge and
  reach the reset pins of the link, FIFO, reply buffer and decoder
  registers 3 to 4.4 mm east through chains of 20 to 30 buffers, one every
  100 to 300 um, each about 0.12 ns, where the wire between two of them
  costs under 10 ps. At 10 ns the 40% input budget leaves room for them;
  at 8.333 ns it does not.
- Setup missed by up to 0.242 ns on 24 endpoints, the reply buffers'
  address compare into the lane 2 port B data register and a few tile 3
  read registers.
- Eight delayed read registers of tiles 1 to 3 came out up to 0.535 ns
  from the mean arrival, because their routed delay cells were slower
  than the round's table.

Round 2
~~~~~~~

Round 2 (``eco/fast_round2.tcl``) starts from round 1 and the sign-off's
parasitics of it, so its session reads the clock arrivals of the routed
delay cells within 1 ps of the sign-off. It makes four changes, in this
order.

1. Control trunks. For each west-edge input among ``scan_mode``,
   ``scan_en``, ``rst_core_n`` and ``rst_rx_n`` whose worst path misses
   0.15 ns, the round walks the buffer tree from the port buffer and takes
   a buffer out wherever its driver reaches the loads of both nets within
   its span (300 um for ``sg13g2_buf_4``, 500 um for ``buf_8``, 700 um for
   ``buf_16``) and with at most eight loads. The spans keep the wire's
   slew near that of the trunk as it was.
2. Delay chains. Each group of registers below one chain of round 1 steps
   down the table above (with a lone ``sg13g2_buf_1``, 0.14 ns, below
   ``sd1``) where one of its registers is later than 1.05 times the mean
   arrival plus 0.46 ns, which keeps 40 ps inside the bar. A group steps up
   where one register misses 0.15 ns of setup, the step stays under the
   cap, the paths that it launches keep the step and 0.3 ns, and the shift
   mode's hold at its scan inputs keeps 0.05 ns. A group that stepped down
   never steps up again.
3. Setup repair to 0.15 ns, which sizes cells and keeps every placed cell
   where it stands. Hold is then repaired only where it fails.
4. Series buffers. On every path still under 0.15 ns, a buffer driven by
   another buffer is taken out under the rule of step 1. The repair of
   step 3 leaves such pairs, as on the J2 read paths, where a buffer of
   the layout flow sat between the macro's output buffer and the register.

Changed cells are legalized with every other cell locked, and the nets of
changed cells and of drivers that lost a buffer are routed again. The
sign-off's frozen placement lists the base cells that the round takes out
or moves.

In r25 the round took 36 buffers off the trunks (21 of ``scan_mode``, 15 of
``rst_core_n``) and 26 off late paths, stepped four chains down (three
``sd2`` with a ``buf_1`` to ``sd2``, and the one ``sd3`` to two ``sd1``),
resized 37 cells (most of them the macros' output buffers, to
``sg13g2_buf_8``) and added one hold buffer. Both rounds together touched
271 instances (234 added, 38 resized, 35 moved by legalization) of the
budget of 1,669, and took 62 base buffers out.

.. list-table:: Fast grade in the sign-off's timing, func mode (r25)
   :header-rows: 1

   * - Figure
     - Base at 8.333 ns
     - After round 1
     - After round 2
   * - Setup WNS, slow
     - -0.581 ns (133 failing)
     - -0.242 ns
     - +0.022 ns
   * - Recovery and crossing bound WNS, slow
     - -0.359 ns
     - -0.364 ns
     - +0.610 ns
   * - Hold WNS, fast
     - +0.029 ns
     - +0.030 ns
     - +0.060 ns
   * - Port-register skew, slow
     - within 0.5 ns
     - 0.535 ns
     - 0.446 ns

The worst setup path after round 2 is again a tile 3 J2 read (bit 31), so
the macro's own delay is what sets the fast grade's margin.

The sign-off's frozen ``clock_tree`` item compares every cell of the tree,
leaves and delay cells included, so ``tpoh_fast`` keeps ports, logic,
placement, pins, pin order and the outline with the sign-off, and holds the
tree above the leaves with the project's own ECO check (``make
check-eco-fast``). That check traces each clock from its port through
buffers, inverters, delay cells and clock gates, whatever type its nets
are given. It compares every cell above the leaves by master, place, input
net and loads, and reports each net above the leaves whose wires changed,
with its length before and after. It allows a leaf
buffer a new size and new loads, accepts a new clock cell only below a
leaf, keeps every spare cell unchanged, adds moved cells to the budget, and
reports the untouched nets that the router rerouted, the fix's nets among
them. ``make check-eco-fast-bad`` feeds it a copy with a round over budget,
a moved spare, a smaller trunk buffer and a delay cell ahead of the root,
and expects each to fail.


Protocol models
---------------

The protocol between the receive link, the credits, the lane queues, the
trace replies and the lane's read-modify-write of the VT context is checked
in two Murphi models at the smallest size where requests collide. The first
(``model/tpoh_messages.m``) holds the messages, with any unexpected message
an error. The second (``model/tpoh_pipeline.m``) holds the lane pipeline
cycle by cycle, with its queue entries, the port B arbiter and the
forwarding compare. What they check, what they found and what they leave
out is described on the page of the protocol models.
