Design review
=============

The plan of Hatchetfish-TPOH was reviewed before any design work. Each
finding is a concrete case, worked through the plan step by step, that makes
it fail. The plan was then fixed, and the table gives the fix, or the reason
why there is none, and the test or run that covers the case. DR13 to DR16
come from a second review of the fixed plan, and their fixes changed the
receive link, the trace-reply buffer and the REI totals. DR17 to DR23 come
from a review of the spare-cell plan of release 1.2 (*Hatchetfish-TPOH
specification*, "Spare cells"), held the same way on that section alone.
DR24 to DR30 come from a review of the K4 code fix of release 1.3
(*Hatchetfish-TPOH specification*, "Fixed stepping", and the K4 rule of the
*Hatchetfish-TPOH interface*), held on the fix's documents, scripts and built
layout before the sign-off run. DR31 to DR35 come from a review of the
120 MHz fast grade of release 1.4 (*Hatchetfish-TPOH specification*, "Fast
grade"), held on the plan, the round's scripts, the ECO check and the first
try of round 1 with its sign-off timing. DR36 is a gap of the testbench
that release 1.5 closes, found when the fast grade's mutant score missed its
bar. DR37 to DR42 are faults of release 1.5's RTL, found by verification
against the requirements and the *Hatchetfish-TPOH interface*, and DR43 to
DR49 come from a review of their fixes (the port B sharing, the link
credits, the B3 reading of ``HO_CFG`` and the reset crossings), held on the
specification and the interface before the layout of release 2.0.

Bench runs are named by their ``+test=`` argument in the testbench's run
list. Flow runs are named by their record in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The wrapper registers the SRAM address and the macro samples it one
       edge later, so DOUT arrived a stage late and every word took 8
       cycles. The framer, which aligns on the fixed latency of 7, would
       lose alignment.
     - serious
     - Stages recounted with the macro's own input edge as R2 and DOUT
       captured at R3. The output FIFO sits beside R7 and is written only
       while R7 is stalled.
     - ``FIGURE latency_cycles`` in every bench run that measures latency
       (``+test=workload`` and the others), on the RTL and on the
       netlists.
   * - DR2
     - With equal pointers on all 48 VT1.5 STS-1s, each lane meets 336 J2
       bytes back to back. Replies sent through the merge queues filled
       them and held ``rx_ready`` low for about 1,300 cycles a superframe,
       and J1 showed the same pattern.
     - serious
     - Trace-pending bit in the lane's own context fields, one request per
       16 cycles a lane against the credits of the trace-reply buffer,
       replies written to port B at the lowest priority outside the merge
       queue, J1 pending bits in the HO flops.
     - ``+test=vt_equal_ptr``, ``model/tpoh_messages.m``
   * - DR3
     - Two remote records for one path arrive before one G1 or V5. A
       one-bit toggle flips twice and sends REI 0, and newest-wins turns
       counts of 3 and then 2 into 2, so errors are lost.
     - serious
     - Records carry the monitor's running total for the path. The merge
       writes the newest total, and the lane sends ``min(8, rcvd - sent)``
       and keeps its own sent total.
     - ``+test=rei_totals``, ``model/tpoh_messages.m``
   * - DR4
     - A queue-full flag took four register hops back to the dispatcher, so
       up to 8 updates already on the band reached a full queue and were
       dropped. One blocked lane also held records for other lanes past the
       64-cycle rule.
     - serious
     - Credits for each lane, returned when the queue writes port B or
       merges an update. ``rx_ready`` is registered from the credits, and
       HO updates go straight into the HO flops.
     - ``+test=merge_race``
   * - DR5
     - An update moved from the queue into the port B register on the edge
       on which a V5 read its word. The read got the old word and the
       compare no longer held the update, so the V5 left stale about 70
       cycles after acceptance.
     - serious
     - A queued update stays in the forwarding compare until the edge on
       which the macro writes it.
     - ``model/tpoh_pipeline.m``, whose variant without the rule shows the
       race, and ``+test=merge_race`` with the update swept across the
       write slot.
   * - DR6
     - The framer holds ``pay_out_ready`` low while a G1 or V5 that is
       already formed waits in the output FIFO. It then leaves more than 64
       cycles after an update that it does not carry.
     - serious
     - None in the design, because B3 and the BIP-2 have counted the byte
       as formed and must cover the byte sent. The interface states 32
       cycles as the longest stall for which the rule holds, and that a
       longer stall moves the update to the next G1 or V5.
     - ``+test=out_stall``, at a stall of exactly 32 cycles.
   * - DR7
     - Reads fill the return FIFO while ``ret_ready`` is low. A defect
       record accepted behind them waits in the receive path and misses its
       V5.
     - serious
     - A count of unanswered reads in ``clk_rx`` holds ``rx_ready`` low at
       the return FIFO's depth of 8.
     - ``+test=ret_backpressure``
   * - DR8
     - ``rst_rx_n`` alone in mid-packet cleared only the FIFOs. The decoder
       took the next defect records as trace data, and the answer to a read
       from before the reset came out after it.
     - serious
     - ``rst_rx_n``, through a synchronizer, clears the decoder's packet
       state and drops answers not yet in the return FIFO. A trace or label
       write takes effect only with its last word.
     - ``+test=resets_rx``
   * - DR9
     - A tag with ``vt`` 28 to 31, or with the slot of another lane, was
       addressed as ``slot * 28 + vt`` and overwrote the BIP-2 and trace
       pointer of a live VT.
     - serious
     - Address ``{slot_in_lane, vt}`` with no adder. A byte of another
       lane's slot passes through with no context access.
     - ``+test=malformed``
   * - DR10
     - A cell setting of 62,000 in the limits lets the size check accept
       93,000 cells, three times the estimate.
     - minor
     - None. The setting is twice the estimate on purpose, because
       synthesis settings alone move the count by half. The design is sized
       to about 31,000 cells by ``MERGE_DEPTH``, and the count is reported
       against the estimate.
     - First synthesis cell count against 31,000 in run records r01 and
       r03 (31,514 cells at ``MERGE_DEPTH`` 8).
   * - DR11
     - A ``clk_core`` spine fed from the west end spreads the port
       registers over about 0.8 ns, more than the 500 ps that sign-off
       allows at the ports of a block with macros.
     - serious
     - The root drives a wire to the middle of the band, and a balanced
       spine runs both ways with a tap for each tile.
     - Run record r04: port registers within 0.143 ns of the mean at the
       slow corner, and the sign-off clocks check passed.
   * - DR12
     - The SRAM input hold times (0.35 to 1.0 ns) fail at the fast corner
       against registers placed beside the macro pins.
     - minor
     - Hold buffers on those paths, with a hold margin in the flow.
     - Sign-off slack at the fast corner in run r04 (hold +0.079 ns).
   * - DR13
     - A core reset alone cuts a configuration packet, the sender goes on
       with it, and the decoder takes trace text as a defect record. Reads
       lost in the reset leave the unanswered count stuck, so ``rx_ready``
       stays low for good.
     - serious
     - The receive link follows packet boundaries itself. After a core
       reset it drops the rest of a cut packet and clears the unanswered
       count.
     - ``+test=resets_core``
   * - DR14
     - With VC-12s in VC-4s and rows back to back, port B is free only in
       the 72 words of each row that carry no VC-12 byte. Four reply-buffer
       credits fetched 208 of the 252 J2 bytes that a lane needs in a
       superframe.
     - serious
     - Trace-reply buffer of 32 entries with 32 credits, and its head entry
       in flops. The replies held at the start of a row must cover the
       36-word gap in which no request is made.
     - ``+test=vc12_rows +seed=5``, which failed with 16 entries. With 32
       entries the run passes at seeds 1 to 12.
   * - DR15
     - After a core reset the sent totals start again while the monitor's
       totals do not, so the paths send false REI for errors counted before
       the reset.
     - serious
     - Every total is unknown after a core reset. The first record sets it,
       and the first G1 or V5 after that aligns the sent total to the
       received one and sends REI 0.
     - ``+test=rei_totals``, ``+test=resets_core``
   * - DR16
     - Two HO records of 8 errors each, before one G1, move a 4-bit total by
       16, which cancels modulo 16, and the 16 errors are lost.
     - serious
     - HO totals widened to 8 bits in the record and in the flops. The
       backlog must stay below 256.
     - ``+test=rei_totals``
   * - DR17
     - An ECO round that repairs locks every unchanged cell and then sets
       every locked cell to PLACED. The spares, written as FIXED in the
       base's DEF, come back as PLACED, so the ECO check finds every spare
       changed and ``make signoff`` fails. Port, spine and trim buffers
       lose their fixed status the same way. Round 1 changes nothing at
       104 MHz, so the fault stayed hidden.
     - serious
     - The round records each cell's status before locking it and gives it
       back afterwards.
     - A hold repair of the round on a scratch copy with 0.12 ns of extra
       hold uncertainty, then ``eco/check_eco.py`` (run r15);
       ``make check-eco`` in ``make signoff``.
   * - DR18
     - The reach was derived from 2D of new wire on one driver (86 fF),
       which cannot happen, and without the old driver's extra load, the
       wire's resistance or the derating. With those, a fix at the full
       reach through the buffer costs 0.51 ns, over the 0.4 ns repair
       margin that the plan quoted.
     - minor
     - Derived again with ``D`` on each side of the spare. The plan states
       the slack that a fix at the full reach needs (0.51 to 0.89 ns) and
       compares it with the measured slack of both revisions.
     - The sign-off's endpoint tables of r15: no setup endpoint below
       0.89 ns in either revision (worst 1.368 and 0.983 ns).
   * - DR19
     - A site with one and a half to two and a half shares of logic got a
       second group at the centre of its whole logic, 5 to 59 um from its
       first. A rounding tolerance also made sliver groups that served
       under 30 um2 of logic.
     - minor
     - A site with more than one share is cut into one slice a share, with
       one group a slice, and the last slice takes the remainder.
     - The placement log's group count, and the floorplan check's reach
       and area targets (CI and r15).
   * - DR20
     - Groups for each 100,000 um2 of logic were about equal in the tiles
       and the east end, and 39 outside the band, where 13 groups stood
       beside a few port buffers each. The claim of more groups where
       logic is dense did not hold.
     - minor
     - Port buffers, fixed at their pins, draw no groups and are left out
       of the reach. The plan states that groups follow the logic area in
       the band and that the reach sets the count in the channels.
     - Groups by region in the specification (r15).
   * - DR21
     - The requirements ask that every cell serve the function, and the
       spares serve none.
     - serious
     - The plan states the reserve as the one exception, for the
       metal-only fixes that the ECO rules allow. The spares are held
       inert, listed with the views and never counted towards the size.
     - The size figures of the README and the specification, which give
       the spares apart.
   * - DR22
     - The ECO budget was a fixed number from an earlier layout, and the
       plan did not say whether the spares count.
     - minor
     - The budget counts the function's instances alone, and the ECO
       check fails a budget over 3% of those in the base's DEF.
     - ``make check-eco-bad``, which now also gives a budget 100 over.
   * - DR23
     - The reach was checked on the placed layout only, so the cells that
       the clock tree and repair add later were never measured. A clock
       buffer lay 234 um from its nearest spare.
     - minor
     - ``make signoff`` runs the spare targets again on both routed DEFs,
       with the clock tree's buffers and the port buffers left out of the
       reach, since no fix changes them.
     - ``make check-spares`` (r15).
   * - DR24
     - The fixed revisions' bench patch was listed in the build but missing,
       and the unpatched bench sets ``force_vt_rdi`` during traffic with a
       model that expects the received code in K4, so the fixed RTL could
       not pass it.
     - serious
     - The patched model expects ``3'b100`` while forced, with the same
       old-or-new window as V5, and the new directed test is in the
       patch.
     - ``vt_force`` and ``config`` on the patched sources, in CI and in
       ``tpoh_fix``'s bench check (r17).
   * - DR25
     - The timing of the patch ran on extracted parasitics that never
       reached the timer, so lane 2's 785 um force net counted no wire
       (worst setup +7.37 ns instead of +4.67 ns). The 104 MHz run left
       out the revision's uncertainty file, and only paths through the
       spares' outputs were timed.
     - serious
     - ``eco/fix/timing.tcl`` extracts for timing, reads the uncertainty
       file at 9.615 ns and times every path through the driver of each
       touched net.
     - ``make fix-timing`` and the ``slack`` and ``electrical`` checks of
       both fixed revisions (r17).
   * - DR26
     - Spares were chosen and their reach measured from the mean of the
       cells they join, so the far force register pulled them away from
       the cut, and a spare listed at 232 um lay 599 um from a cell it
       joins.
     - minor
     - Spares are chosen at the median of those cells, and the report
       gives the distance to the cut's cells and to the force register
       apart. One spare lies 302 um from a cut's cell, because the base
       placed that net's two cells 184 um apart.
     - ``reports/spares_used.tsv`` of the fix (r17).
   * - DR27
     - 78 free spares have a tie net with wire on Metal4 or above, which a
       fix on Metal1 to Metal3 cannot cut, so the reach left for a later
       fix was overstated (326 to 350 um, not 219 um).
     - minor
     - No change to the base, which is taped out. The fix lists these
       spares, the spare targets leave them out of the reach after the
       fix, and the spare list marks them ``high``. A later base should
       keep tie wires on Metal1 and Metal2.
     - ``make check-spares-fix`` (r17).
   * - DR28
     - The clock nets were held with the least spacing, so a new wire ran
       18 um at 0.22 um beside a clock net that the base routes at
       0.44 um.
     - minor
     - The held clock shapes are widened by their rule's extra spacing in
       the scratch layout, and violations between held nets alone are
       set aside.
     - ``make fix-route`` (r17).
   * - DR29
     - An inverter-then-NOR bit left an empty net in the netlist and
       named it as a spare's output.
     - minor
     - The inner net is made only where the bit needs it.
     - ``reports/fix_wires.tsv`` of the fix (r17).
   * - DR30
     - The interface said that a byte takes the insert controls when it
       reaches the inserter, but they are looked up two edges after its
       word is taken.
     - minor
     - The interface now says so. The 240 ns bound is unchanged.
     - ``vt_force`` (r17).
   * - DR31
     - The first try of round 1 gave 26 tile 3 read registers an
       ``sg13g2_dlygate4sd3_1``. With ``scan_en`` free, every scan register
       is on a port path, and those registers sat up to 0.616 ns from the
       mean ``clk_core`` arrival against the sign-off's 500 ps. The round's
       sign-off timing ran no ``clocks`` check, so nothing showed it.
     - serious
     - The round caps each register's late arrival at 1.05 times the mean
       plus 0.47 ns, the delays take recalibrated estimates and a chain of
       ``sd2`` and ``buf_1`` between ``sd2`` and ``sd3``, and the sign-off
       timing of each round runs ``clocks`` too.
     - ``clocks`` in ``make fast-timing`` and in the whole sign-off of
       ``tpoh_fast`` (r18).
   * - DR32
     - ``signoff/tpoh_fast.toml`` had no ``[frozen]`` table, so the frozen
       check had nothing to judge and the instance budget goal, which needs
       its ``cells_added``, could not be evaluated.
     - serious
     - A ``[frozen]`` table from the fixed base's DEF keeps ports, logic,
       placement, pins, pin order and the outline.
     - ``frozen`` and ``goals`` of ``tpoh_fast`` (r18).
   * - DR33
     - The ECO check passed a copy with a delay cell between the
       ``clk_core`` pin and the root buffer, because the port nets are of
       the signal type and the check followed only clock nets. It compared
       no wires.
     - serious
     - The check traces each clock from its port through buffers,
       inverters, delay cells and clock gates, fails a new clock cell that
       is not below a leaf, and reports every rerouted net, each net above
       the leaves among them with its length, and the fix's nets.
     - ``make check-eco-fast`` and ``make check-eco-fast-bad``, whose bad
       copy now has a delay cell ahead of the root (r18).
   * - DR34
     - The round rerouted 144 nets that it did not change, among them lane
       2's force net ``cfg_r3[10]`` of the fixed stepping, against the
       plan's "only their nets are routed again".
     - minor
     - None in the round. The router reroutes neighbours in the changed
       global-route cells and no setting keeps it from doing so, and a
       rerouted net keeps its function and its spares. The plan now says
       so, and the check reports the rerouted nets. In r18 one inner clock
       net gained a 0.96 um jog, and the sign-off times the tree as routed.
     - ``make check-eco-fast`` (r18).
   * - DR35
     - The scan-input hold estimate of the first try was up to 57 ps high
       against the sign-off, and seven ``SCD`` pins ended between 35 and
       50 ps of hold slack against the round's target of 50 ps. The plan
       said that the functional mode does not time these paths, but
       ``scan_en`` is free there.
     - minor
     - The round's target at ``SCD`` is 0.10 ns, and the plan's sentence is
       corrected.
     - Hold of ``tpoh_fast`` at both corners in both modes (r18).
   * - DR36
     - At 8.333 ns the fast grade's mutant 27, bit 2 of lane 1 slot 10's
       received REI total inverted where the G1 select reads it, passed
       every bench run. The bench sent its REI records at fixed times on
       ``clk_rx``, and at that ratio every G1 of the slot that sent a REI
       found bit 2 of the received and sent totals equal, so the inverted
       bit cancelled. At 10 and 9.615 ns the records happened to meet the
       frames elsewhere and the same bench caught it.
     - serious
     - None in the design. The bench places the records of the last part
       of ``rei_totals`` by the G1, V5 and K4 bytes that it sees taken at
       ``pay_in``, one record after each insertion, with totals that flip
       every bit from 0 to 6 (G1) and 0 to 2 (V5) between two insertions.
       It follows a shadow of each inverted or stuck bit and fails a path
       whose shadows no REI revealed. Bit 7 of a G1 total and bit 3 of a
       VT total cannot show when inverted, since the sent total is copied
       from the received one.
     - ``rei_totals`` at 10, 9.615 and 8.333 ns, and ``make bench-faults``
       with mutant 27's change and two more select faults (r20). The
       whole sign-off of all five revisions, each with its planted faults
       (r21).
   * - DR37
     - A lane's trace-reply buffer wrote port B only in words that neither
       the write-back nor the merge queue took. With VT records kept
       flowing, J2 replies were never written, and a VT's J2 left as 00
       after its fetch bound.
     - serious
     - Replies go ahead of the queue in words without write-back, and with
       the write-back of their own VT (*Hatchetfish-TPOH specification*,
       "Merge queue" and "Trace prefetch").
     - ``reply_first`` in ``merge_race`` (r22).
   * - DR38
     - The reply head and the queue's lowest entry waited while port A
       read their VT. Where every free word met that read, or no word was
       free, they never left, and the queue's credits stopped the link.
     - serious
     - Both write with the write-back of their VT, in one port B access
       (disjoint fields). The queue offers any entry that port A does not
       read, round robin.
     - ``reply_phase``, ``reply_busy`` and ``queue_phase`` in
       ``merge_race`` (r22).
   * - DR39
     - A label write that took a lane's last credit had its data word held
       by ``rx_ready``, with everything behind it, while the lane's port B
       stayed busy.
     - serious
     - ``rx_ready`` asks for two credits only after a VT record header,
       decoded at the port, and a label's data word takes none.
     - ``label_credit`` in ``merge_race`` (r22).
   * - DR40
     - A B3 took ``force_b3`` from the controls read at R1 and the path
       membership from the HO flops at R3, and the STS-48c fold from
       earlier still, so a byte near an ``HO_CFG`` write mixed the old and
       new values.
     - serious
     - Every input of one B3 comes from one reading of ``HO_CFG``, and the
       fold runs both ways along the band so that each lane adds its own
       partial at that reading.
     - ``b3_write`` in ``sts48c`` (r22).
   * - DR41
     - ``rst_rx_n`` cleared the decoder's command register at once, at a
       time unrelated to ``clk_core``, while the dispatch flops that sample
       it ran on, so a credit could be lost or counted twice.
     - serious
     - Each domain's asynchronous reset pins take only its own reset port.
       The other port enters through a synchronizer, and the FIFO pointer
       resets wait until the far side is in reset.
     - ``make check-resets`` and its bad case, ``reset_edges`` in
       ``resets_core``, ``resets_rx`` (r22).
   * - DR42
     - ``rst_core_n`` cleared ``rx_ready`` and ``ret_valid`` between
       ``clk_rx`` edges, so the monitor could count a word that the block
       never took, and parse later data words as headers.
     - serious
     - As DR41. Both fall at a ``clk_rx`` edge, and the interface states
       what happens to a word taken in the first ``clk_rx`` edges of a core
       reset.
     - As DR41, with the link outputs checked at each core reset.
   * - DR43
     - A merge into the queue entry whose turn had come held it back, and
       the turn moved on, so repeated merges could keep the entry queued
       with its credit out.
     - serious
     - A merge into the entry being written is written with it, and both
       credits return.
     - Directed check in ``merge_race`` (r22).
   * - DR44
     - The J2 fetch bound of 8,000 core cycles failed at 8.333 ns when the
       payload paused after each row's overhead, since requests come only
       with VT bytes.
     - serious
     - The bound is stated in words taken at ``pay_in``, as the rule for
       trace writes already counted them.
     - Interface "Traces". Not run as a bench case.
   * - DR45
     - After a VT record, ``rx_ready`` asked for two free credits in every
       lane, so one lane near full slowed a burst of records for another.
     - serious
     - Two credits are asked only in the record's own lane, one in the
       others.
     - Directed check in ``merge_race`` (r22).
   * - DR46
     - The receive link takes words for two or three ``clk_rx`` edges after
       ``rst_core_n`` falls, while the logic behind it is in reset, and two
       documents said it never does.
     - serious
     - None in the design: the link must change only at ``clk_rx`` edges.
       The interface and the integration notes state the exception and the
       outcome of each such word.
     - ``resets_core`` checks the link outputs at each core reset (r22).
   * - DR47
     - The design relies on each reset port being driven from its own
       clock, which only the integration notes and the constraints said.
     - minor
     - The interface states it with the port's input delay.
     - Interface "Clocks and resets".
   * - DR48
     - At the crossing bound the receive FIFO's pointer round trip exceeds
       the 5 ``clk_rx`` periods that one word a cycle needs at 100 and
       104 MHz.
     - minor
     - The specification derives the depth and states the limit. The
       routed crossings are far shorter than the bound.
     - Specification "Crossings". Not run as a bench case.
   * - DR49
     - The minimum-length derivation gave the core link reset 3.8 periods
       after ``rst_rx_n``, where the ordering table gives 0.8 plus 2.
     - minor
     - Corrected to 28.0, 26.9 and 23.3 ns.
     - Specification "Minimum length".
   * - DR50
     - In a lane with a VT byte in every word, VTs that stop with a J2
       fetch open each hold the reply head for 512 words and keep their
       credits. With 23 stopped VTs a running VT's second J2 comes late,
       and with 32 or more the lane can fetch no more.
     - serious
     - Any stored reply goes with its own VT's write-back and only then,
       matched on address and the low index bit, and a reply that has seen
       2,048 write-backs without its own is dropped and its credit
       returned (*Hatchetfish-TPOH specification*, "Trace prefetch").
     - ``reply_stopped`` in ``merge_race`` (r24); pipeline model.
   * - DR51
     - Review of the DR50 buffer. With only the low index bit matched, a
       reply left behind by a J2 that came before its fetch matched again
       two J2 bytes later and overwrote the right byte, or was written as
       the byte for index k+2.
     - serious
     - Entries keep two index bits, and the lowest entry of the VT being
       written back always leaves, written only if its index bits match.
       An old reply can land only after four J2 bytes of its VT within one
       fetch, which the interface states.
     - Not run as a bench case (testbench notes, "Known gaps").
   * - DR52
     - Review of the DR50 buffer. The interface's fetch bound for streams
       other than frames did not hold: requests of other VTs placed just
       ahead of each byte of a VT hold its request back with every stated
       condition met.
     - serious
     - The bound is stated for streams of frames only, and the interface
       says how a request can be held back in other streams.
     - Specification "Prefetch rates".
   * - DR53
     - Review of the DR50 buffer. The drop figures were counted from the
       request, the rate derivation counted V1 to V4 as visits and left
       out the V-byte row, where a reply waits up to 732 words.
     - minor
     - Figures corrected (103 further visits, 7,004 words with the V-byte
       row, drop after 2,048 to 4,096 write-backs from the data's
       arrival).
     - Specification "Trace prefetch" and "Prefetch rates";
       ``make fetch-probe``.

The reviews also checked the following and found them sound: each STS-3c
and STS-12c stays in one lane, the STS-48c partials close on one word with
ample time before the B3, the macros fit two rows at 53% utilization, the
pin counts fit the channels, the SRAM read budgets hold at both clock
rates, the 0.4 ns setup margin covers the 104 MHz revision, and one word a
cycle carries a frame of 9,720 words within 12,500 cycles.
The review of the spare cells found these sound: the east-end region and
the channels stay placeable with the spares (57.5% in the region, 55.0%
placed over the core against a limit of 57%), the tie wires stay inside
their group and pass the fanout, slew, capacitance and antenna checks, no
setup, hold, recovery or removal check lands on a spare, the equivalence
proofs and gate-level simulation pass with the spares unpaired, the scan
chains and their check are unchanged, and the spare flops' clock arrivals
lie within those of the function's registers.
The review of the K4 code fix found these sound. No byte taken before a
write can see it, and on an idle link lane 0 sees it within 123 ns, inside
the interface's 240 ns. A V5 and its K4 can only split as an old V5 and a
new K4. K4 keeps ``3'b100`` while forced when a record changes the code, and
takes the newest code after the clear. Neither reset can leave a stale
forced code. The cuts cover all 12 ERDI bits, and lane 2's two-input cut
gives exactly ``erdi & !force``. The changed nets carry no antenna violation
(worst 53% of the limit). The equivalence proof, the frozen check and the
splice's comparison together cover what must stay unchanged. The 104 MHz
round on the fixed base changes no cell, and the scan chains are unchanged.
The review of the fast grade found these sound on the first try of round 1,
whose delays and scan hold cells the final round has changed since, so the
figures are that try's, and the r18 sign-off of ``tpoh_fast`` judges the
same items again. Round 1 picks exactly the
192 J2 read registers, and the nearest other endpoint has +0.112 ns. The
paths that the delayed registers launch keep at least 5.75 ns of setup,
and no hold check fails at either corner in either mode. The other sinks of
the touched leaf nets moved by -16 to +6 ps. The output ports keep 1.308 ns
of setup, the crossings keep at least 4.82 ns under the 6.666 ns bound, and
the settling time left after each synchronizer's first flop is at least
7.31 ns in ``clk_core`` and 11.67 ns in ``clk_rx``. Every scan source is
unchanged through the hold cells, no chain end moved, no spare changed, the
equivalence proof holds with ``scan_en`` at 0 (the hold cells on the scan
path are covered by the chain trace), and the clock pins below the delays
see at most 84.8 ps of slew at the typical corner, against 150 ps.
The review of release 2.0's fixes found these sound. Port A never samples
a word that port B writes on the same edge, a queued update stays in the
forwarding compare until the macro writes it, credits return at every
write and merge, and the 64-cycle rule keeps about 100 ns of margin. The
link's credit look-ahead holds exactly for one lane with records, label
writes and their mixes. Every input of a B3 comes from one ``HO_CFG``
reading, each lane's partial enters once, the 240 ns rule holds for writes
of the slot and of other slots (173 ns at most at 100 MHz), and the
latency stays at 7. Each domain's asynchronous pins take only its own port,
the pointer ordering keeps at least 9.3 ns of margin, and the least reset
lengths lie under the 64.3 ns minimum.
