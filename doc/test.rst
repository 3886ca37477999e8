Scan and reset checks
=====================

Every flop of the function is a mux-D scan flop (``sg13g2_sdfrbpq_1`` or
``_2``) on one of 8 chains. The chains are stitched by location after the
first global placement, and no chain mixes the two clock domains. The layout
flow writes the order it chose to ``build/flow/reports/scan_chains.txt``, one
line a chain with its clock, its length and its first and last flop. The
routed layout has these chains, 12,744 flops in all.

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in``, ``scan_out`` bit)
     - Clock
     - Flops
   * - 0
     - ``clk_core``
     - 1,750
   * - 1
     - ``clk_core``
     - 1,751
   * - 2
     - ``clk_core``
     - 1,751
   * - 3
     - ``clk_core``
     - 1,751
   * - 4
     - ``clk_core``
     - 1,751
   * - 5
     - ``clk_core``
     - 1,751
   * - 6
     - ``clk_core``
     - 1,751
   * - 7
     - ``clk_rx``
     - 488

The SRAMs are not on the chains, and neither are the 164 spare flops
(``spare_*``, plain ``sg13g2_dfrbpq_1`` cells held in reset), which serve
no function. The scan figures count the function's flops alone. Each chain starts at a ``scan_in`` pin, runs
through the SCD input and Q output of each flop, and ends at ``scan_out``,
where the last Q drives the pin through a buffer. Hold buffers may sit
between flops.

Shifting
--------

To shift, you hold ``scan_mode`` and ``scan_en`` high and both resets
released, and you run both clocks at 40 ns. ``scan_en`` selects SCD in every
flop and opens every clock gate, and ``scan_mode`` passes the reset pins
straight to the flops, past the reset synchronizers. Change ``scan_in`` on
the falling edge and sample ``scan_out`` before the rising edge. A bit then
appears on ``scan_out`` exactly as many cycles after it was driven as the
chain has flops. The two clocks need no fixed phase to each other, because
no chain crosses between them.

Scan shift check
----------------

``make scan-shift`` simulates shifting on the routed netlist
(``build/flow/final.v``) and then on the placed one
(``build/flow/placed.v``), with the kit's cell and SRAM models and no
timing. Run ``make final`` first, because the target reads these files and
does not rebuild them. It reads each chain's length from the scan report and
shifts all 8 chains at once for twice the longest length plus 68 cycles. Each
chain gets its own pattern, as long as the chain plus 64 bits: a walking one,
a walking zero, and then random bits. The check passes when every bit comes
out of its own chain after exactly the reported number of cycles, with no
unknown bit in between.

A chain that fails is diagnosed. The testbench reports unknown bits at its
output, or finds the chain and the delay whose pattern it carries, inverted
or not. A chain that is shorter or longer than reported, one that carries
another chain's bits and one that is cut therefore each give their own
message.

``make scan-shift-bad`` checks the check. It makes two broken copies of the
routed netlist under ``build/dft/``. In the first, the scan inputs of the
first flops of chains 2 and 5 are swapped, and in the second the scan input
of the last flop of chain 3 is left unconnected. The target passes only when
the first run reports that chains 2 and 5 carry each other's pattern and the
second reports unknown bits on chain 3 alone.

Four-state reset check
----------------------

``make xcheck`` simulates the RTL in four states, with every register,
memory word and input unknown at the start. Both clocks run at their
functional periods. After three ``clk_rx`` cycles, both resets are asserted
together for their minimum length of 5 ``clk_rx`` cycles while ``scan_en``,
``scan_mode`` and the valid inputs are driven low. After release, the
testbench waits out the initialization sweep and 300 idle cycles, then sends
43 payload words of ten tag kinds and six link words (an HO and a VT
record, an ``HO_CFG`` write and two reads). Between transfers, data and tags
are driven unknown, and ``pay_out_ready`` and ``ret_ready`` toggle at random
once the checks have started.

From the second edge of its clock after its reset is released, each control
output below is checked on both edges of that clock. The run fails on the
first unknown or floating value, and also if a transfer is never taken or if
not every word and answer leaves the block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Outputs checked
   * - ``clk_core``
     - ``pay_in_ready``, ``pay_out_valid``, ``pay_out_sof``, ``scan_out[6:0]``
   * - ``clk_rx``
     - ``rx_ready``, ``ret_valid``, ``scan_out[7]``

Note that ``pay_out_sof`` is checked while ``pay_out_valid`` is low too.
A framer that looks at ``pay_out_sof`` alone must never see a false frame
start.

``make xcheck-bad`` copies the RTL into ``build/dft/xcheck_bad/`` and removes
the reset of the sweep's done flag (``init_done`` in ``tpoh_init``). The flag
then stays unknown, and the target passes only when the run reports
``pay_in_ready`` and ``rx_ready`` as unknown.

Both checks write their logs to ``build/dft/``, print their progress and
end with a one-line verdict. A missing input, a crash or a run over its time
limit counts as a failure.

What the checks do not show
---------------------------

The scan shift check runs without delays, so setup and hold during shift are
left to the static timing of the shift mode. It shows that every flop shifts
and that the chains are as long as reported. It does not show capture with
``scan_en`` low, fault coverage, or that each flop is reached from its
functional input. The four-state check covers the RTL only, where ``scan_out`` is tied low. In
the netlist, ``scan_out`` follows the last flop of each chain. These flops
have no reset and capture unqualified input data, so ``scan_out`` can be
unknown in functional operation there. The check
runs a single reset of both domains at one seed. Resets of one domain alone,
resets in mid-traffic and the behaviour of the outputs during reset are
checked by the top-level testbench.
