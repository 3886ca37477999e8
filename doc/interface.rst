Hatchetfish-TPOH interface
==========================

Hatchetfish-TPOH (``tpoh``) takes assembled STS-48/STM-16 payload as four
bytes a cycle, fills in the path overhead and returns the bytes exactly 7
clock cycles later. This page gives what you see at the ports and in the
registers, enough to build a testbench or a model of the block. The
internal design is in :doc:`specification`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``clk_core``
     - Payload, contexts, traces, configuration. 100 MHz (10.0 ns) in the
       base revision ``tpoh``, 104 MHz (9.615 ns) in ``tpoh_eco`` and
       120 MHz (8.333 ns) in the fast grade ``tpoh_fast``.
   * - ``clk_rx``
     - Receive link and return link. 77.76 MHz (12.86 ns), asynchronous to
       ``clk_core``.
   * - ``rst_core_n``
     - Active low, asserted asynchronously, released through a synchronizer
       in ``clk_core``. Must be driven from a ``clk_core`` register, changing
       no later than 40% of the period after the edge.
   * - ``rst_rx_n``
     - Active low, asserted asynchronously, released through a synchronizer
       in ``clk_rx``. Must be driven from a ``clk_rx`` register, changing
       no later than 40% of the period after the edge.

Both clocks must run while either reset is asserted. Each reset must be held
low for at least 5 ``clk_rx`` cycles (64.3 ns). Each reset clears its own
domain at once, and the other domain takes it through a synchronizer. The
length covers that synchronizer and the order in which the two sides of each
crossing FIFO are cleared. A reset clears the link logic of its own domain
while the FIFO pointers beside it run on for a few cycles, and only a reset
driven from its own clock lets that clear meet the pointer flops at a timed
point of their cycle.

What each reset does is listed in `Resets`_ below.

Payload stream
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pay_in_data``
     - in
     - 32
     - Byte lane ``l`` is bits ``8l+7:8l``.
   * - ``pay_in_tag``
     - in
     - 64
     - The tag of byte lane ``l`` is bits ``16l+15:16l``.
   * - ``pay_in_valid``
     - in
     - 1
     - The word is taken on a rising edge where ``pay_in_valid`` and
       ``pay_in_ready`` are both high.
   * - ``pay_in_ready``
     - out
     - 1
     - Driven from a register.
   * - ``pay_out_data``
     - out
     - 32
     - Byte lane ``l`` is bits ``8l+7:8l``.
   * - ``pay_out_sof``
     - out
     - 1
     - High on the word whose input carried a ``FRAME_START`` tag in any
       lane.
   * - ``pay_out_valid``
     - out
     - 1
     - Once high, ``pay_out_valid``, ``pay_out_data`` and ``pay_out_sof``
       hold until a rising edge where ``pay_out_ready`` is high.
   * - ``pay_out_ready``
     - in
     - 1
     - The framer's back-pressure.

Each byte passes through its own lane. A word taken at edge ``t`` is driven
on ``pay_out_*`` from edge ``t+7``, provided that every word ahead of it has
left. With ``pay_out_ready`` held high, latency is exactly 7 cycles for every
word and ``pay_in_ready`` stays high once initialization has ended, so a
frame of 9,720 words passes in 9,720 cycles. The downstream framer relies
on this fixed latency.

When ``pay_out_ready`` is low, words already in the pipeline are held in an
output FIFO and leave in order. ``pay_in_ready`` falls early enough that no
word is lost, and rises again once the FIFO has room. A word waits no
longer than the stall that held it.

Tag encoding
~~~~~~~~~~~~

Each byte carries a 16-bit tag.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:12
     - ``kind``
     - What the byte is (table below).
   * - 11
     - ``spe_first``
     - First SPE byte of its STS-1 slot in this SPE: J1 in a path's first
       slot, the first fixed-stuff byte in the other slots of a concatenated
       path.
   * - 10:5
     - ``slot``
     - STS-1 number 0 to 47 in interleave order. Lane ``l`` owns the slots
       with ``slot mod 4 = l``.
   * - 4:0
     - ``vt``
     - VT or VC-1x number within the STS-1: 0 to 27 (VT1.5) or 0 to 20
       (VT2).

.. list-table::
   :header-rows: 1

   * - Code
     - Kind
     - Output byte
     - In B3
     - In BIP-2
   * - 0
     - ``TOH``
     - input byte
     - no
     - no
   * - 1
     - ``FRAME_START``
     - input byte, and sets ``pay_out_sof``
     - no
     - no
   * - 2
     - ``SPE``
     - input byte
     - yes
     - no
   * - 3
     - ``J1``
     - next byte of the path's J1 trace
     - yes
     - no
   * - 4
     - ``B3``
     - BIP-8 of the previous SPE
     - yes
     - no
   * - 5
     - ``C2``
     - signal label of the slot
     - yes
     - no
   * - 6
     - ``G1``
     - REI count and RDI code
     - yes
     - no
   * - 7
     - ``POH``
     - input byte (F2, H4, F3, K3, N1)
     - yes
     - no
   * - 8
     - ``FIXED_STUFF``
     - input byte
     - yes
     - no
   * - 9
     - ``V1V4``
     - input byte (VT pointer bytes V1 to V4)
     - yes
     - no
   * - 10
     - ``V5``
     - BIP-2, REI, RFI, label, RDI
     - yes
     - yes
   * - 11
     - ``J2``
     - next byte of the VT's J2 trace
     - yes
     - yes
   * - 12
     - ``N2``
     - input byte
     - yes
     - yes
   * - 13
     - ``K4``
     - ERDI code inserted
     - yes
     - yes
   * - 14
     - ``VT_BYTE``
     - input byte (VT payload)
     - yes
     - yes
   * - 15
     - reserved
     - input byte
     - no
     - no

The framer tags the bytes of a pointer justification by what they carry.
On a negative justification H3 carries an SPE byte and gets that byte's
tag, and V3 carries a VT byte and gets the VT byte's tag (``V5``, ``J2``,
``N2``, ``K4`` or ``VT_BYTE``). On a positive justification the stuff byte
after H3 belongs to no SPE and is tagged ``TOH``, and the stuff byte after
V3 is part of the SPE but of no VT, so it is tagged ``SPE``.

A byte is malformed when any of these holds:

* ``kind`` is 15;
* ``kind`` is 2 to 14 and ``slot`` is 48 or more, or ``slot mod 4`` is not
  the byte's lane;
* ``kind`` is 9 to 14 and ``vt`` is 28 or more.

A malformed byte leaves unchanged, is counted in no BIP and reads or writes
no context. Every other path is unaffected by it. ``TOH`` and
``FRAME_START`` bytes are never malformed, and their slot and vt fields are
not read.

Rules for the stimulus
~~~~~~~~~~~~~~~~~~~~~~

The block relies on the frame structure in three places. Outside these
rules the output is undefined, but the block never hangs.

* Two bytes of the same VT (same slot and vt, kinds 10 to 14) reach the lane
  at least 6 words apart. Real VT1.5 and VT2 mappings have 252 words or more
  between them.
* The ``B3`` byte of a path comes at least 16 words after the
  ``spe_first`` bytes of all slots of that path, and no ``spe_first`` byte
  of the path comes fewer than 16 words before it. In a real frame the gap
  is a row.
* Bytes of one HO slot may come in any order and any spacing.

Path overhead
-------------

Every byte of an owned slot with a kind marked "in B3" is counted, after
insertion, into that slot's running BIP-8. Every VT byte (kinds 10 to 14) is
counted, after insertion, into that VT's running BIP-2. A BIP-2 takes bits
7, 5, 3, 1 of each byte into its first bit (V5 bit 7) and bits 6, 4, 2, 0
into its second (V5 bit 6), each as even parity.

High order (STS-1, STS-3c, STS-12c, STS-48c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot ``s`` keeps a running BIP-8 ``run[s]`` and a finished one
``prev[s]``. For each counted byte ``b`` (after insertion) of slot ``s``:
if ``spe_first`` is set, ``prev[s] = run[s]`` and ``run[s] = b``; otherwise
``run[s] = run[s] xor b``. After a core reset, ``run``, ``prev`` and every
running BIP-2 are 0.

``HO_CFG[s]`` (see `Registers`_) says which path a slot belongs to. A slot
belongs to the path of master slot ``m`` (same lane) when
``HO_CFG[s].sts48c`` is 0 and ``HO_CFG[s].master`` is ``m``'s slot in lane,
``m / 4``. A plain STS-1 is its own master. An STS-3c or STS-12c lies in one
lane and is configured with all its slots naming the first one.
``HO_CFG[s].sts48c`` puts the slot into the STS-48c path, whose overhead
appears in slot 0.

The overhead bytes of slot ``s`` are formed as follows.

.. list-table::
   :header-rows: 1

   * - Kind
     - Output byte
   * - ``J1``
     - ``J1 trace[s]`` byte ``j1_index[s]``, then ``j1_index[s]``
       advances by one, modulo 64 if ``HO_CFG[s].j1_long`` is 1 and modulo
       16 if not.
   * - ``B3``
     - If ``HO_CFG[s].sts48c`` is 0, the XOR of ``prev[j]`` over all slots
       ``j`` of the path of master ``s``. If it is 1, the XOR of ``prev[j]``
       over all 48 slots with ``sts48c`` set. Inverted if
       ``HO_CFG[s].force_b3`` is 1. Each ``HO_CFG`` register enters one B3
       with a single value, old or new, as given at the end of `VT and
       VC-1x`_.
   * - ``C2``
     - ``HO_CFG[s].c2``.
   * - ``G1``
     - ``{rei[3:0], rdi[2:0], input bit 0}``, with ``rei`` from the REI
       rule below and ``rdi`` the last received RDI code of slot ``s``, or
       ``3'b100`` if ``HO_CFG[s].force_rdi`` is 1.

A byte of any other counted kind in a high-order slot is passed unchanged.

VT and VC-1x
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Output byte
   * - ``V5``
     - ``{bip2[1:0], rei, input bit 4, label[2:0], rdi}``. ``bip2`` is the
       VT's running BIP-2 (inverted if ``HO_CFG[s].force_bip2`` is 1), and the
       running BIP-2 then restarts with the output V5 byte itself. ``rei``
       follows the REI rule below. ``label`` is the VT's label. ``rdi`` is
       the last received RDI bit, or 1 if ``HO_CFG[s].force_vt_rdi`` is 1.
   * - ``J2``
     - ``J2 trace[s][vt]`` byte ``j2_index``, then ``j2_index`` advances by
       one, modulo 16.
   * - ``K4``
     - ``{input bits 7:4, erdi[2:0], input bit 0}``. ``erdi`` is
       ``3'b100`` if ``HO_CFG[s].force_vt_rdi`` is 1 and the last received
       ERDI code if not.
   * - ``N2``, ``VT_BYTE``
     - input byte.

The K4 rule keeps K4 bit 3 equal to the V5 RDI bit while RDI is forced, as
the enhanced RDI coding of ITU-T G.707 requires for VC-1x paths (V5 bit 8
with K4 bits 5 to 7, where K4 bit 5 repeats V5 bit 8 in every code). The
forced code ``3'b100`` is the remote defect code that ``force_rdi`` already
sends in G1. It claims no server or connectivity defect, so a far end that
reads only the one-bit RDI and a far end that reads the enhanced code both
see a remote defect.

Every byte takes the insert controls of ``HO_CFG[s]`` as they stand two
``clk_core`` edges after its word is taken, when its slot is looked up, so a
V5 and a K4 each follow the value at their own word. A write of
``force_vt_rdi`` that lands between a VT's V5 and its K4 therefore makes the
two disagree until that VT's next V5, at most one superframe: after setting,
the V5 still has the received RDI while the K4 has ``3'b100``; after
clearing, the V5 still has RDI 1 while the K4 has the received code. The fix
has no register to close this window, because the window needs one bit of
state for each VT.

A B3 takes the ``master`` and ``sts48c`` fields of every slot of its lane at
the same edge as the insert controls. In the STS-48c path it takes the
``sts48c`` field of a slot ``d`` lanes away ``d`` edges earlier, so a B3 in
lane 0 takes those of lane 3 one edge before its word is taken. Each
register is read once for a byte, so a B3 never mixes the old and the new
value of one register.

A write of ``HO_CFG[s]`` accepted at time ``T`` (the ``clk_rx`` edge that
takes its last word) is carried by every byte of slot ``s`` whose word is
taken at ``pay_in`` 240 ns or more after ``T``, and by no byte whose word was
taken before ``T``. In between, a byte carries the old or the new value. A
write that moves slot ``s`` into or out of a path counts for the B3 of that
path under the same rule: the B3 of the path's master slot, or in the STS-48c
path the B3 of each slot in it.

REI rule
~~~~~~~~

The receive monitor sends, for each path, a running total of errors modulo
256 (high order) or modulo 16 (VT). The block keeps, for each high-order
slot and each VT, the last total received (``rcvd``), whether any total has
been received since the core reset (``known``), and the total it has
already sent (``sent``). At each G1 or V5:

* If ``known`` is 0, nothing is sent (REI 0).
* If ``known`` is 1 and the path has not sent since it became known,
  ``sent`` takes ``rcvd`` and nothing is sent. Errors counted before a core
  reset are therefore never reported after it.
* Otherwise ``d = (rcvd - sent)`` modulo 256 or 16. A G1 sends
  ``min(8, d)`` and adds that to ``sent``. A V5 sends REI 1 if ``d`` is not
  0, and adds 1 to ``sent``.

Several records for one path between two insertions therefore lose no error,
and the newest total wins. A backlog ``d`` must stay below 256 (high order)
or 16 (VT). A G1 clears at most 8 a frame, and a V5 one a superframe.

Traces
~~~~~~

J1 traces are 64 or 16 bytes a path and J2 traces 16 bytes a VT. Both are
held in single-port memories and fetched ahead of use, so a J1 or J2 byte is
the trace's value at the time it was fetched. A trace rewritten through the
configuration link therefore reaches the line from the next byte fetched
after the write. Bytes fetched before the write keep the old value, and the
order of a write and a fetch of the same trace word is free.

The fetch for the next byte is requested at a later byte of the same path
or VT, other than its J1 or J2, that finds the lane's request timer free
and, for a J2, fewer than 32 of the lane's J2 fetches open. The timer lets
a lane make one request, J1 or J2, in 16 core cycles, and a J1 request goes
first. The fetch's data comes back about 20 core cycles after the request.
A J1 fetch is then complete. A J2 fetch is written into the VT's context
with the first byte of that VT (kinds 10 to 14) that the lane takes after
its data has come back, whatever the lane's other VTs do, and is then
complete.

In a stream of G.707 frames, with any mappings, pointers and
justifications and with payload words at any rate, every fetch completes
within 8,000 words taken at ``pay_in`` after the J1 or J2 byte that used the
previous one. This covers a lane whose 336 VTs all need a fetch at once.
The bound is in words, because requests are made only at bytes of the path
or VT. In other streams the fetch completes while the path's or VT's bytes
keep coming, but a stream that puts requests of other paths or VTs just
ahead of each of its bytes can hold its request back for longer.

A J2 fetch whose data has waited through 2,048 VT bytes of the lane without
being written is dropped and does not complete, and one that has waited
through 4,096 always is. A VT that stops sending bytes therefore holds one
of the 32 open fetches for at most its request, 4,096 VT bytes of the lane
and 32 cycles more. In a frame a VT's bytes are never more than 1,092 words
apart, so there no fetch is dropped. When a J2 of the VT leaves before its
fetch is written, that J2 moves the VT on to the following byte. The
fetch is then not written, and the lane fetches the following byte. A J1
or J2 byte whose fetch has not completed carries the byte of the path's or
VT's last completed fetch, or 00 if none has completed since the core
reset. This holds unless four J2 bytes of one VT follow one another, with
no other byte of the VT between them, each less than 30 core cycles after
the byte of the VT before it. The next J2 can then carry an older byte of
the trace.

A trace write reaches its memory within 1 us of the ``clk_rx`` edge that
takes its last data word. For a J1 or J2 byte ``b`` and a write ``W`` of the
trace word that holds it, let ``P`` be the time at which the previous J1 or
J2 byte of the same path or VT was taken at ``pay_in``:

* If ``P`` is 1 us or more after ``W``, ``b`` carries the new value.
* If ``W`` comes more than 8,007 core cycles after ``P`` (the 8,000 cycles
  of the fetch and the 7 that the byte takes through the block), ``b``
  carries the old value. Cycles in which ``pay_in`` takes no word do not
  count towards the 8,007.
* In between, ``b`` carries either value.

After a core reset every trace index is 0 and every trace memory is cleared
to 0. The first J1 or J2 byte of each path after a core reset is 00 when its
fetch has not completed by then, which can take up to 8,000 words taken at
``pay_in`` from the path's first byte. Write the traces before you start traffic if the first
bytes matter.

Receive link
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rx_data``
     - in
     - 32
     - One record or packet word.
   * - ``rx_valid``
     - in
     - 1
     - A word is taken on a rising ``clk_rx`` edge where ``rx_valid`` and
       ``rx_ready`` are both high.
   * - ``rx_ready``
     - out
     - 1
     - Driven from a register.

Bits 31:28 of a word that starts a record or packet give its type. Fields
shown as 0 must be sent as 0 and are ignored.

.. list-table::
   :header-rows: 1

   * - Type
     - Words
     - Layout
   * - ``4'h1`` HO defect record
     - 1
     - ``[27:22]`` slot, ``[21:14]`` REI total modulo 256, ``[13:11]`` RDI
       code (G1 bits 3:1), ``[10:0]`` 0. Send the records of a concatenated
       path for its first slot.
   * - ``4'h2`` VT defect record
     - 1
     - ``[27:22]`` slot, ``[21:17]`` vt, ``[16:13]`` REI total modulo 16,
       ``[12]`` RDI, ``[11:9]`` ERDI code (K4 bits 3:1), ``[8:0]`` 0
   * - ``4'h3`` configuration write
     - 1 + data
     - header ``[27:24]`` target, ``[23:18]`` slot, ``[17:13]`` vt,
       ``[12:10]`` word, ``[9:0]`` 0, then the target's data words
   * - ``4'h4`` configuration read
     - 1
     - ``[27:24]`` target, ``[23:18]`` slot, ``[17:13]`` vt, ``[12:10]``
       word, ``[9]`` half, ``[8:0]`` 0
   * - other
     - 1
     - dropped

A record or write whose slot is 48 or more, or whose vt is 28 or more where
the target uses vt, is taken from the link and dropped. It still consumes
its data words.

Configuration targets
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Register
     - Data words
     - Read answer
   * - 0
     - ``HO_CFG[slot]``
     - 1: the register value
     - the register value
   * - 1
     - label of VT ``(slot, vt)``
     - 1: ``[2:0]`` label
     - 0 (write-only)
   * - 2
     - J1 trace of path ``slot``, bytes ``8*word`` to ``8*word+7``
     - 2: bytes 0 to 3 of the group in bits 31:24 down to 7:0, then bytes
       4 to 7
     - with ``half`` 0, bytes 0 to 3, with ``half`` 1, bytes 4 to 7
   * - 3
     - J2 trace of VT ``(slot, vt)``, bytes ``8*word`` to ``8*word+7``
       (``word`` 0 or 1)
     - 2, as target 2
     - as target 2
   * - 15
     - identity
     - 0
     - ``{16'h5450, 8'h01, 8'hMERGE_DEPTH}``
   * - other
     - none
     - 0
     - 0

A read of target 0 or 2 whose slot is 48 or more, and a read of target 3
whose slot is 48 or more, whose vt is 28 or more or whose word is 2 or more,
is out of range. It answers 0 and makes no memory or register access. A
write of target 3 whose word is 2 or more is dropped.

A write takes effect only once its last data word has been taken, so a
packet cut by a reset changes nothing.

Registers
~~~~~~~~~

``HO_CFG[s]``, one for each slot ``s`` from 0 to 47:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 3:0
     - ``master``
     - ``s / 4``
     - Slot in lane (0 to 11) of the path's first slot. Values 12 to 15
       put the slot in no path.
   * - 4
     - ``sts48c``
     - 0
     - The slot belongs to the STS-48c path.
   * - 12:5
     - ``c2``
     - 0
     - C2 signal label.
   * - 13
     - ``j1_long``
     - 0
     - 1: 64-byte J1 trace, 0: 16-byte.
   * - 14
     - ``force_b3``
     - 0
     - Insert B3 inverted.
   * - 15
     - ``force_rdi``
     - 0
     - Send G1 RDI code ``3'b100``.
   * - 16
     - ``force_vt_rdi``
     - 0
     - Send V5 RDI 1 and K4 code ``3'b100`` on every VT of the slot.
   * - 17
     - ``force_bip2``
     - 0
     - Insert V5 BIP-2 inverted on every VT of the slot.
   * - 31:18
     - 0
     - 0
     - Read as 0.

Each VT has a 3-bit label (reset 0). Received totals, RDI and ERDI codes
reset to 0 and ``known`` to 0.

Flow control
~~~~~~~~~~~~

``rx_ready`` is low while the receive side is in reset, from the fourth
``clk_rx`` edge after ``rst_core_n`` falls until the core has initialized
(`Resets`_), while the receive FIFO is full, while 8 reads are waiting for
their answers, and while some lane has no free merge credit. Each lane has
``MERGE_DEPTH`` credits (8 in this build). A VT record or a VT label write
for the lane takes one, and the lane returns it when the update is written
to the VT context memory or merged into a queued update for the same VT.
A label write takes its credit with its header, and its data word needs
none. High-order records and writes take no credit and never wait. The link
therefore takes up to ``MERGE_DEPTH`` VT updates for one lane without
back-pressure, however long the lane's context memory is busy. A label
write that takes the lane's last credit is still taken whole, and its data
word can follow on the edge after its header. Only beyond that is
``rx_ready`` held low, for every record, until the lane returns a credit.
An update for a VT that is already queued still takes a credit, which comes
back as soon as it merges. A record for one lane waits for another lane
only while that lane has no free credit. An accepted record never waits for
a queue, and a packet is never held part-way for a credit.

A lane writes a VT update with the next byte of the same VT, or in a word
that carries no VT byte of the lane, where the updates waiting in the lane
take their turn. An update that has reached its lane is therefore written,
and its credit returned, within 5 words of the ``MERGE_DEPTH``-th word
without a VT byte, or with the next byte of its VT if that comes first. A further update
for the same VT that merges into it as it is written is written with it.

Return link
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ret_data``
     - out
     - 32
     - The answer to one configuration read.
   * - ``ret_valid``
     - out
     - 1
     - Once high, ``ret_valid`` and ``ret_data`` hold until a rising
       ``clk_rx`` edge where ``ret_ready`` is high.
   * - ``ret_ready``
     - in
     - 1
     - Back-pressure from the receiver.

Every read is answered once, in the order of the reads. A read that sees a
write ahead of it on the link returns the written value, except for trace
words whose write is still on its way to the memory. The return FIFO holds
8 answers, and ``rx_ready`` stays low while 8 reads are unanswered, so a
defect record never waits behind a back-pressured return link.

Reads of the identity, of a label, of an unused target, and reads that are
out of range (see `Configuration targets`_) need no memory access and are
answered by the configuration decoder itself. In an otherwise idle block,
with no payload, no other link word or unanswered read ahead of the read and
``ret_ready`` high, such an answer is taken from ``ret_data`` within 8
``clk_rx`` cycles: at the eighth rising edge after the edge that took the
read, or earlier. A trace read in range waits for the trace memory and is
answered later.

Remote updates
--------------

A defect record or label write accepted at time ``T`` (the ``clk_rx`` edge
that takes its last word) is carried by every G1, V5 or K4 of its path
whose word is taken at ``pay_in`` 240 ns or more after ``T``. In every
revision a record is carried by the next G1 or V5 of its path that leaves
64 or more core cycles after ``T``, as long as that word waited no more than
32 cycles in the output FIFO. A longer output stall holds a G1 or V5 that was formed with the
older values, because its B3 and BIP-2 already count the byte as formed. The
update then appears in the next G1 or V5 of the path.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A VT's byte is processed while an update to the same VT is queued
     - The byte sees the update. Fields of the lane (BIP-2, sent total,
       trace index) and of the update (received total, RDI, ERDI, label)
       are written by their own writers, so neither change is lost.
   * - Two records for one path before one G1 or V5
     - The newer values win. By the REI rule no error is lost.
   * - A configuration write and a fetch of the same trace word
     - Served in arrival order at the trace memory. The fetch returns the
       old or the new bytes, never a mix within one byte.
   * - A lane's merge queue would overflow
     - It cannot. ``rx_ready`` is low until the lane has a free credit.
   * - Return FIFO full
     - ``rx_ready`` is low while 8 reads are unanswered. Answers wait in
       the FIFO while ``ret_ready`` is low.
   * - Malformed tag
     - The byte leaves unchanged and touches no context.
   * - Output stall longer than 32 cycles
     - See `Remote updates`_.
   * - A write and a read of the same register
     - Served in link order.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What stays
   * - ``rst_core_n``
     - All ``clk_core`` logic: pipeline, output FIFO, high-order context and
       configuration, merge queues, trace engine, configuration decoder and
       both sides of both link FIFOs. After release, an initialization
       sweep of 1,024 core cycles clears the eight memories (VT context,
       labels, J1 and J2 traces). The receive link also drops the rest of a
       packet that the reset cut, and forgets reads that were not yet
       answered.
     - The ``clk_rx`` link state other than the above.
   * - ``rst_rx_n``
     - The receive and return link registers, the ``clk_rx`` sides of both
       FIFOs and the count of unanswered reads. Through a synchronizer it
       also clears the configuration decoder's packet state and the core
       sides of both FIFOs, and drops answers not yet in the return FIFO.
       The next word after release starts a new packet. Updates already
       queued in the lanes are kept and written, and the link's credit
       count restarts from what each lane still holds. A record or write
       accepted less than 240 ns before the reset (a trace write, 1 us)
       may be lost.
     - All payload, context, configuration and trace state.

No port takes a transfer while the logic behind it is in reset or
initializing, apart from the links in the first ``clk_rx`` cycles of a core
reset (below). ``pay_in_ready`` is low during a core reset and the
initialization sweep, and ``pay_out_valid`` is low during a core reset.
``pay_in_ready`` rises at most 1,032 ``clk_core`` cycles after ``rst_core_n``
is released. ``rx_ready``, unless a full FIFO, 8 unanswered reads or a
missing credit holds it low, rises at most 4 ``clk_rx`` cycles after the end
of the 1,031st ``clk_core`` cycle after that release. A
word offered in the first cycle that ``pay_in_ready`` or ``rx_ready`` is high
is taken normally.

``rx_ready`` and ``ret_valid`` change only at rising ``clk_rx`` edges, except
that ``rst_rx_n`` clears them at once. They stay low while ``rst_rx_n`` is
low, and ``rx_ready`` stays low until the end of the sweep after a core
reset. A core reset reaches them through a synchronizer, so they fall after
the second or third rising ``clk_rx`` edge that follows the fall of
``rst_core_n``, and are low from the fourth edge on.

.. list-table::
   :header-rows: 1

   * - Taken at one of the first three ``clk_rx`` edges after ``rst_core_n`` falls
     - Outcome
   * - A link word
     - Taken, and dropped. If the word starts a packet, the rest of the
       packet is taken and dropped too, before ``rx_ready`` falls or after
       the sweep. A read taken then is never answered.
   * - An answer on ``ret_data``
     - A valid answer to the oldest unanswered read. The reads that are
       still unanswered when ``ret_valid`` falls are forgotten.

After ``rst_rx_n`` falls, the core side goes on for two or three
``clk_core`` edges before the reset reaches it. An update (a record, or a
label or ``HO_CFG`` write) whose last word was taken before ``rst_rx_n``
fell is either written in full or dropped in full, and a credit that it
took follows it. It is written if the core side had passed it to the lanes
when the reset reached it, which an otherwise idle link does within 103 ns
of taking it (*Hatchetfish-TPOH specification*, "Update timing"). An update
taken earlier than that is always written, unless words ahead of it on the
link were still waiting for the decoder.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Also opens every clock gate.
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 8
     - Chain inputs: bits 0 to 6 on ``clk_core``, bit 7 on ``clk_rx``.
   * - ``scan_out``
     - out
     - 8
     - Chain outputs, in the same order.

Hold ``scan_en`` and ``scan_mode`` low in functional operation.
