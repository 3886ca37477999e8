r23: reply buffer mend, too large for the outline
=================================================

Two forms of a mend of the J2 trace-reply buffer were synthesized and laid
out in a fresh clone with an empty build folder. Both let any stored reply
go with its own VT's write-back and drop a reply after 1,024 write-backs of
other VTs in a row, and both pass ``+test=reply_stopped`` and the twelve
listed bench runs at 10, 9.615 and 8.333 ns. Neither fits the frozen
outline.

The first form (commit 564f302) compared every entry with both the
write-back address and the port A read address and selected the drained
entry one-hot. Its flow ran to GDS, with the flow's own timing at setup
+1.019 ns and hold +0.027 ns, no router or antenna violation, and 58,204
cells besides fill, 1,748 of them spares. The floorplan check failed::

   check_floorplan: utilization 57.7%, target 53% plus up to 4 points of repair
   check_floorplan: FAIL utilization 57.7% outside 53% to 57%

The second form (commit c00f0d3) keeps only the write-back compare in each
entry, compares the port A address with the entry whose turn it is, and
selects by index. Synthesis grew rather than shrank, and its worst path at
synthesis runs from an entry's valid bit through the round robin, the
turn's address compare and the port B arbiter into the merge queue's turn
register (-1.607 ns before the flow's repair). The flow was stopped after
placement, where the same check read 57.6%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 RTL (r22 build folder)
     - First form
     - Second form
   * - Synthesis cells
     - 36,155
     - 42,487
     - 43,078
   * - Flops
     - 12,914
     - not read
     - 13,322
   * - Placed utilization
     - 55.5%
     - 57.7%
     - 57.6%

The mend was taken out of the RTL again (commit 572ba82), and
``+test=reply_stopped`` stays in the bench as a run of its own that fails
on the RTL, listed in ``tb/pending``. The 32 address compares, the
selection and the ages cost about 1,300 cells a lane by a generic count of
the buffer alone (1,531 cells before, 2,870 after). A form that fits needs
to drop most of that, for example by keeping fewer entries open to a
write-back match. Not run on either form: the sign-off command, the ECO
rounds, equivalence and scan checks.
