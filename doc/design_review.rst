Design review
=============

The plan of Hatchetfish-TPOH was reviewed before any design work. Each
finding is a concrete case, worked through the plan step by step, that makes
it fail. The plan was then fixed, and the table gives the fix, or the reason
why there is none, and the test or run that covers the case. DR13 to DR16
come from a second review of the fixed plan, and their fixes changed the
receive link, the trace-reply buffer and the REI totals.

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

The reviews also checked the following and found them sound: each STS-3c
and STS-12c stays in one lane, the STS-48c partials close on one word with
ample time before the B3, the macros fit two rows at 53% utilization, the
pin counts fit the channels, the SRAM read budgets hold at both clock
rates, the 0.4 ns setup margin covers the 104 MHz revision, and one word a
cycle carries a frame of 9,720 words within 12,500 cycles.
