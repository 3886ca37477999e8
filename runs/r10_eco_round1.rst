r10: ECO round 1 at 104 MHz
===========================

The 104 MHz revision starts from the routed base of r08 (RTL of e2e2dcd).
``make eco`` first extracts the base with the sign-off command
(``--only parasitics``), then runs ``eco/round1.tcl`` on a copy of the
routed database with those parasitics at the slow and fast corners and the
revision's constraints: ``clk_core`` at 9.615 ns with 0.3 ns of setup
uncertainty, 50 ps of hold uncertainty, 5% OCV, every port budget at the
same percentage of 9.615 ns and the crossing bounds at 80% of it. The
round ran on 8 threads.

Before the round
----------------

The round's own timing, with both corners in one session:

.. code-block:: text

   before slow: setup 1.021 ns (0 failing, 0 below 0.40), hold 0.208 ns (0 failing, 0 below 0.05)
   before fast: setup 3.647 ns (0 failing, 0 below 0.40), hold 0.015 ns (0 failing, 7 below 0.05)
   round1: setup repair 0, hold repair 0
   round1: every corner meets setup and hold at this period, so no cell is changed

The sign-off command's timing checks on the same layout, with
``signoff/tpoh_eco.toml`` and ``--only slack,sdc,clocks,constrained,exceptions``:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed

.. list-table::
   :header-rows: 1

   * - Figure at 9.615 ns
     - Slow
     - Typical
     - Fast
   * - ``func`` setup slack (ns)
     - +1.064
     - +2.907
     - +3.742
   * - ``func`` hold slack (ns)
     - +0.270
     - +0.139
     - +0.057
   * - ``shift`` setup slack (ns)
     - +1.796
     - +4.151
     - +5.452
   * - ``shift`` hold slack (ns)
     - +0.270
     - +0.139
     - +0.057

Nothing fails at 9.615 ns, so the round repaired nothing and changed no
cell: 0 resized, 0 added, 0 moved and 0 removed of the base's 49,219
instances (fill cells aside). The revision's DEF and netlist therefore
equal the base's. The hold figure of the round's session at the fast
corner (+0.015 ns) is 42 ps below the sign-off's (+0.057 ns), which times
each corner alone. The round only reads it, because no hold endpoint
fails, but a round that repairs hold would work against the pessimistic
figure. The 7 fast-corner endpoints below the base flow's hold margin of
0.05 ns in that session do not fail, and they are left as they are.

What this leaves
----------------

The sign-off's frozen check refuses a start DEF that equals the final one
byte for byte, which is what this round leaves. The revision's
configuration therefore starts the frozen check from the base's routed
netlist (ports, logic, netlist and clock tree), and ``make check-eco``
compares the two DEFs for outline, rows, pins and pin order and adds up
the instance count of every round against 1,476 (3% of 49,219). The
whole sign-off of the revision is in r11.

The repair path of the script was run once on a scratch copy with
``clk_core`` at 8.5 ns, where 13 endpoints fail at the slow corner. It
resized 12 cells, added 5 buffers and moved 4 cells, rerouted 34 nets with
no router violation, and left the 1024x64 reads failing, since their
clock-to-DOUT binds. That run only shows that the script's repair steps
work, and nothing of it is delivered.
