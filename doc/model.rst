Protocol models
===============

Two Murphi models check the protocol that carries remote updates and trace
replies into a lane's VT context. The message model
(``model/tpoh_messages.m``) follows the messages between the receive link,
its credits, the lane's merge queue, the lane pipeline, the trace engine and
the trace-reply buffer. The pipeline model (``model/tpoh_pipeline.m``)
follows one lane cycle by cycle, from the port A read to the port B write,
with the queue entries, the port B arbiter and the forwarding compare. Both
are kept at the smallest size where requests collide: one lane, two VT
words, a queue of two entries and a reply buffer of two.

Running the models
------------------

The models are checked with rumur (Debian package ``rumur``). Run
``make -C model`` to check both models and the five pipeline variants. Each
verifier is generated into ``build/model/``, compiled with
``-std=c11 -O2 -mcx16`` and given 300 seconds. A missing tool, a crash, a
time-out or any violation makes the target fail. The log of each run, with
its counterexample if there is one, stays in ``build/model/NAME.log``.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Passes when
   * - ``messages``
     - message model, 2 threads
     - no error is found
   * - ``pipeline``
     - pipeline model, 2 threads
     - no error is found
   * - ``pipeline-race``
     - pipeline model without port B in the compare, 1 thread
     - a read misses a queued update
   * - ``merge-race``
     - pipeline model in which an update may merge into the entry that
       leaves the queue on the same edge, 1 thread
     - the newest value is lost
   * - ``block-race``
     - pipeline model whose arbiter compares with the R1 address instead of
       the R0 address, 1 thread
     - port A and port B meet on one word
   * - ``gap-race``
     - pipeline model with two bytes of one VT allowed 5 words apart,
       1 thread
     - port A and port B meet on one word
   * - ``share-race``
     - pipeline model whose replies and queue entries never go with a
       write-back, 1 thread
     - a reply or update waits past a port B word it could use

The variants run on one thread so that you get the same counterexample on
every run. Every variant is a constant near the top of
``model/tpoh_pipeline.m`` that the Makefile changes in its own copy.

Results
-------

Measured with ``make -C model`` on the project machine, at two threads for
the proofs.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``
     - 2,697,306
     - 16,890,136
     - 118 s
     - no error
   * - ``pipeline``
     - 30,142
     - 516,718
     - 11 s
     - no error
   * - ``pipeline-race``
     - 3,316
     - 14,380
     - 1 s
     - read misses an update accepted into the queue before it
   * - ``merge-race``
     - 156
     - 183
     - under 1 s
     - invariant "newest value wins" failed
   * - ``block-race``
     - 1,238
     - 2,720
     - under 1 s
     - port A samples the word that port B writes on the same edge
   * - ``gap-race``
     - 33,036
     - 255,742
     - 4 s
     - port A samples the word that port B writes on the same edge
   * - ``share-race``
     - 12,972
     - 114,303
     - 2 s
     - invariant "a trace reply never waits past a port B word it could
       use" failed

The whole target, generation and compilation included, takes about three
minutes.

Message model
-------------

Each rule of the message model is one step of one unit, and the steps of
different units interleave freely. The model holds:

* the receive link with its credits for the lane. A VT record takes one
  when it is accepted, and a label write takes one with its header. The
  label's data word is the next word on the link and is taken without a
  credit, so no record comes between the two;
* the path from the link to the lane queue, in order;
* the merge queue, in which an update for a VT already queued merges into
  that entry, field by field, and returns its credit at once;
* the queue's write of an entry to the context word, which returns its
  credit;
* credit returns on their way back to the link;
* the lane pipeline's access to a VT byte (V5, J2 or another VT byte), as
  one step that reads the context word with the queued fields laid over it
  and writes back the lane's own fields;
* the trace requests, the trace engine's answers, the reply buffer and its
  credits.

A VT's context holds the received REI total, ``known`` and the label
(merge), the sent total, ``rei_sync`` and ``trace_pending`` (lane), and a
flag that the prefetched trace byte is the one for ``j2_index`` (trace
engine). The monitor side keeps, for each VT, the total it last sent and the
number of counted errors that a V5 still owes.

The REI totals are kept modulo 3 instead of 16, and the monitor keeps each
VT's backlog below the modulus, as the interface requires of it. Any number
of records may reach a VT between two V5s, so two records per insertion
with an error each are covered. Totals only meet as differences, so every
total of a VT is stored relative to its sent total, which folds states that
differ by an offset. The two VTs are a scalarset, so states that differ by
swapping them are folded too.

A message that the receiving state does not expect is an error:

* an update that finds the queue full with no entry to merge into;
* a credit that returns to a link that holds all its credits;
* a trace reply for a VT that asked for none, or that finds the reply
  buffer full;
* a reply-buffer write for a VT whose byte is already there, or a reply
  credit returned to a full count;
* a V5 that reports an error the monitor never counted.

.. list-table::
   :header-rows: 1

   * - Property
     - Meaning
   * - merge credits are conserved
     - credits at the link, a label write whose data word is still to come,
       updates on the way, queue entries and returns on the way add up to
       the queue depth
   * - reply credits are conserved
     - reply credits, requests and reply-buffer entries add up to the
       buffer's size
   * - one queue entry per VT
     - a second update for a queued VT always merges
   * - one trace fetch per VT
     - a VT never has two requests or replies in flight
   * - newest total and label are in flight or in the context
     - the last total and label sent for a VT are either still on their
       way or in the context word, never replaced by an older one
   * - REI backlog matches what is still to be sent
     - once a VT has synchronized, the received total minus the sent total
       equals the errors still owed
   * - J2 byte index (assertion)
     - a J2 always finds the byte for its own ``j2_index``
   * - messages drain and every error is reported (liveness)
     - from every reachable state an open label write can finish, the link,
       the queue, the requests and the reply buffer can empty and every owed
       error can be sent

The liveness property is also the deadlock check. Rumur's own deadlock
check is set to states with no rule enabled, which never occur here because
the link can always take a record.

The message model leaves out the high-order context and its updates, the
other three lanes and the ``rx_ready`` condition across lanes, resets,
configuration reads and the return link, the pacing timer, configuration
writes of trace words and the clock-domain crossing itself. It assumes that
a J2 comes only after the fetch for its byte has been written, because the
next J2 of a VT comes a superframe later and a fetch completes within
8,000 cycles (see *Hatchetfish-TPOH interface*, "Traces"). A queue entry or
reply that goes to port B with the write-back of its VT is a lane step
followed at once by the queue's or the reply buffer's own step, and the
reply buffer may write its entries in any order, as the design does. The
port B arbiter itself is left to the
pipeline model.

Pipeline model
--------------

Each rule firing of the pipeline model is one ``clk_core`` edge. On every
edge the model chooses a new byte for R0 (either VT word or none), an update
from the band (either word, record or label field, or none), a trace reply
(either word or none) and which eligible queue entry, if any, the arbiter
offers to port B. It then does, in this order:

#. Port A samples the word in R1 and port B writes the word in the port B
   register. The two on one word is an error.
#. The arbiter loads the port B register. With a byte in R5 it takes that
   word's write-back, and with it the lowest stored reply and the queue
   entry of the same word. Otherwise it takes the chosen queue entry, only
   if the byte in R0, which is sampled on the next edge, is for another
   word. A queue entry also waits while an update merges into it. Replies
   go only with a write-back of their word, and the queue must take an
   eligible entry whenever it has one, but which one is left open.
#. The R2 address is compared with the port B register and the queue, the
   queue ranking as newer, and the overlaid value is checked.
#. The update from the band merges or takes a free entry, and the credit
   count moves.
#. The pipeline advances. R6 is the port B register itself.

Two bytes of one word are at least ``MIN_GAP`` (6) cycles apart. The merge
fields are only copied, never computed on, so each copy in the model holds
only a flag saying whether it is the newest value. An update clears the flag
of every older copy, in the macro, in the port B register and in a read that
samples on the same edge. The lane's own field is treated the same way from
the edge that forms its new value until the edge that writes it.

.. list-table::
   :header-rows: 1

   * - Property
     - Meaning
   * - data
     - the value that R4 lays over DOUT includes every update accepted
       into the queue on or before the edge on which port A sampled the
       word
   * - own write-back
     - port A never reads a word whose lane write-back is still on its way
   * - port A and port B
     - the macro never reads and writes one word on the same edge
   * - newest value wins
     - for every word and merge field, the newest of queue, port B register
       and macro is the newest update
   * - port B register and queue never hold one word
     - a word has at most one update on its way to the macro
   * - credits match queue entries
     - credits and queue entries add up to the queue depth, and no update
       finds the queue full
   * - each field keeps its writer
     - the reply and queue fields of a port B access are for the word that
       the access writes, and the masks of the writers never overlap
   * - a queued update never waits past a port B word it could use
     - no queue entry stays while port B takes the write-back of its word,
       or while port B is left empty in a word whose R0 byte is for another
       word
   * - a trace reply never waits past a port B word it could use
     - no write-back of a word leaves without a reply stored for that
       word
   * - pipeline, queue and replies drain (liveness)
     - from every reachable state all stages, the queue, the port B
       register and the reply buffer can empty

The pipeline model leaves out the output FIFO and back-pressure, the
high-order context, the bytes that make no context access (they are the
"no byte" choice), the trace-pending logic and the values of the trace
byte, the reply buffer's index-bit match and its drop of a reply after
2,048 write-backs, the initialization sweep and resets, and the band's latency, which
only delays an update before it reaches the queue.

Decisions
---------

The models settled the following rules. Each variant in the table of
targets shows what happens without the rule.

.. list-table::
   :header-rows: 1

   * - Rule
     - Why
   * - A queued update stays in the forwarding compare while it is in the
       port B register, until the edge on which the macro writes it.
     - Without it, an entry that moves into the port B register on the edge
       on which port A samples its word is missed by both the read and the
       compare (``pipeline-race``).
   * - A queue entry is not offered to port B on the edge on which an
       update merges into it.
     - Otherwise the merged fields go with the entry that leaves and the
       credit comes back, so the update is lost (``merge-race``). Giving
       the arriving update a new entry would also work, but then the queue
       and the port B register can hold one word at once and the compare
       must rank the queue as newer.
   * - The queue and the reply buffer compare their candidate with the
       address being decoded from R0 into the port A register, not with the
       address already in it.
     - The port B register is written on the edge after it is loaded, which
       is the edge on which the word entering R1 is sampled
       (``block-race``).
   * - Two bytes of one VT are at least 6 words apart, and 6 is the least
       that works.
     - At 5 words the lane's write-back and the second read meet on one
       edge (``gap-race``).
   * - A stored reply and the queue entry of a word go to port B with the
       write-back of that word.
     - A word that port A reads in every word without write-back is
       otherwise never written, and with no word free at all nothing but
       the write-backs is (``share-race``). The write-back's own read came
       five edges earlier and the next read of the word comes later, so the
       shared access meets no read.
   * - A read sees every update accepted into the queue on or before the
       edge on which port A samples its word.
     - This is one edge more than the specification promises, and it holds
       with the rules above.
   * - A word has at most one update on its way to the macro, in the queue
       or in the port B register.
     - It follows from the second rule. The order of the queue and the port
       B register in the compare then does not change the result, and the
       queue still ranks as newer.
   * - The credit of an entry returns on the edge the entry moves into the
       port B register, and at once for a merge.
     - The port B register is not a queue entry, so a lane can hold
       ``MERGE_DEPTH`` queued updates plus one in the port B register.
   * - A J2 byte is right only if the fetch for it has been written before
       the next J2 of the VT, and a VT has at most one fetch in flight.
     - The lane clears ``trace_pending`` when it requests and sets it at
       the J2, so only timing can break this. The rates in the
       specification's "Prefetch rates" cover it.
   * - Errors carried by a record that is still on its way when a V5
       synchronizes the sent total are reported by later V5s.
     - The V5 copies the received total that it sees, and the newer record
       raises it afterwards.

Counterexamples and bench tests
-------------------------------

In a trace, ``byte_in``, ``update_in`` and ``reply_in`` name the inputs of
each edge. ``byte_in`` and ``reply_in`` are the word number, and 2 means
none. ``update_in`` is 0 for none, 1 and 2 for the record and label field of
word 0, 3 and 4 for word 1. ``pick`` 2 means that no queue entry is offered.
Edges are counted from the first rule of the trace.

.. list-table::
   :header-rows: 1

   * - Variant
     - Trace
     - Bench test
   * - ``pipeline-race``
     - Edge 1 takes a byte of word 0 into R0. Edge 2 accepts a record for
       word 0 into the queue, while the byte moves to R1 and a byte of word
       1 enters R0. On edge 3 port A samples word 0 and the queue entry
       moves into the port B register, which the arbiter allows because R0
       holds word 1. During the next cycle the compare finds the queue empty
       and the read is stale.
     - ``+test=merge_race``, timed updates: in each lane, 8 records are sent
       8 to 92 words before the V5 of a VT that comes just after a
       fixed-stuff column, and 10 more inside the V5 run, where they wait in
       the queue while their V5 is read. In the queue fills of the second
       superframe, every entry waits while the V5 or K4 of its own VT is
       read. In the free-word sweep, a record for VT X waits in the queue
       while a VT run keeps port B busy, and then hand-made words carry
       one word without a VT byte followed by VT bytes, with the V5 of X
       3 to 7 words after the free word. At 4 the entry moves into port B
       on the edge on which the V5 is read. Each V5 and K4 must carry a
       record accepted 240 ns or more before its word was taken.
   * - ``merge-race``
     - Edge 1 accepts a record for word 0 while R0 takes a byte of word 1.
       On edge 2 the entry moves into the port B register and a second
       record for word 0 merges into it. The port B register holds the
       older value and the queue is empty.
     - ``+test=merge_race``, same-edge sweep: in each lane, 16 VTs get two
       records each, with a different RDI and ERDI and one more error in
       the second. The first is queued during a VT run, and the second is
       sent from 12 words before to 3 words after the start of the
       fixed-stuff column that follows, so that over the 16 VTs it reaches
       the queue from about 9 cycles before to 9 cycles after the entry's
       first free port B cycle, that cycle included. The next K4 and V5 of
       each VT are checked against the reference model.
   * - ``block-race``
     - Edge 1 takes a byte of word 0 into R0 and a reply for word 0 into
       the reply buffer. On edge 2 the byte moves to R1 and the reply moves
       into the port B register. On edge 3 port A samples word 0 while port
       B writes it.
     - ``+test=merge_race``, free-word sweep (see ``pipeline-race``) with
       the free word 5 words before the V5 of X, so that port B is free on
       the edge on which the V5 enters R1 and the entry for X must wait one
       more cycle. The testbench sees only the ports, so a read that meets
       a write shows as a stale V5. No assertion at the VT-context wrapper
       has been written.
   * - ``gap-race``
     - A byte of word 0 enters R0 on edge 1 and another on edge 6. The
       first byte's write-back is loaded into port B on edge 7, and on edge
       8 port A samples word 0 while port B writes it.
     - ``+test=merge_race``, VT gap: after the V5 runs, one error is sent
       for a VT of each lane, then 25 hand-made words are inserted that
       carry bytes of that VT exactly 6 words apart (V5, VT byte, V5, K4,
       V5). BIP-2, REI and ERDI are checked against the reference model.
       With ``+vt_gap=5`` the stimulus check reports every pair, and the
       design also returns wrong V5 bytes.
   * - ``share-race``
     - Edge 1 takes a byte of word 0 into R0 and a reply for word 0, and
       edge 2 a byte of word 1. On edge 7 port B takes the write-back of
       word 0 alone, while the reply for word 0 is stored.
     - ``+test=merge_race``, port B part (see *Testbench*): in one lane a
       word without a VT byte comes every 6 words and port A always reads
       the same VT in it, and in another every word carries a VT byte. The
       first J2 of each VT, 8,100 words after its first byte, must carry
       byte 0 of its trace. In a third lane, a record for the VT that port A
       reads in every free word and more records than the queue holds must
       all be taken by the link within the bound of the interface.
