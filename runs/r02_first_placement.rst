r02: first placement
====================

The first netlist of the full RTL (``MERGE_DEPTH`` 16) was placed on the
planned strip: core 4,426 x 1,108 um, sized for 53% and 54.9% after
placement, macros in two rows with 40 um halos, scan stitched into 8
chains.

.. code-block:: text

   Group                                   Slack
   ---------------------------------------------
   asynchronous                           -1.762
   path delay                             -0.122
   clk_core                                0.316
   clk_rx                                  1.280

   Startpoint: scan_mode (input port clocked by clk_rx)
   Endpoint: g_lane[3].u_lane.u_ram.a_men$_DFF_PP0_
             (recovery check against rising-edge clock clk_core)
                            5.144    5.150 v input external delay
                                     9.533   data arrival time
                            8.000    8.000   max_delay
                                    -1.762   slack (VIOLATED)

Both failing groups came from the constraints, not the layout. ``scan_mode``
and ``scan_en`` had input delays against both clocks, so the 8 ns crossing
bound left under 3 ns to reach about 4,400 registers through the reset bypass
and the scan enable tree. The constraints now time ``scan_en``,
``scan_mode`` and ``rst_core_n`` against ``clk_core`` alone and
``rst_rx_n`` against ``clk_rx``, and bound the paths into the other domain
by a maximum delay from the port.

An earlier netlist of the same day missed ``clk_rx`` by 1.16 ns from
``rx_data`` through about 30 levels into the link's credit counters. The
RTL now registers the accepted word at the port (r03).

The placement added 12,000 cells to the 36,405 of synthesis, mostly
buffers of the design repair on the reset and scan-enable nets. Not run:
hold (clocks are ideal before the tree).
