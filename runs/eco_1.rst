Run eco-1: register file gates behind the branch buffers
========================================================

Run ``eco-1`` is the first layout of the release 1.2 engineering change
(specification, Register file clock gates), made by ``make eco-timing`` at
commit 06a78e9 on release 1.1's recovered, routed database, the database of
run ``release-1.1`` rebuilt. It kept each file's BUFx12 branch buffer, put
the two ICGx8DC gates between the buffer and the file's two clock pins, and
moved the buffer's input to an earlier net of the ungated tree, chosen by the
tree stage's model of the branch delay, so that the later pin would arrive at
FF no later than in release 1.1. The other cells were locked while the gates
were legalized, and only the 61 nets whose pins changed lost their wires
before incremental global and detailed routing on eight threads.

The routing was clean after four passes, in 24 minutes:

::

    [INFO DRT-0199]   Number of violations = 550.
    [INFO DRT-0199]   Number of violations = 54.
    [INFO DRT-0199]   Number of violations = 44.
    [INFO DRT-0199]   Number of violations = 0.
    gates_added 16
    nets_rerouted 61
    router_violations 0
    unrouted_nets 0

The timing sessions on the extracted database (one mode at one corner each)
then listed 16 failing endpoints, and the repair stage stopped on the four
setup misses, which it does not mend:

::

    func_SS max g_lane[0].u_lane/head[52]$_DFF_P_/D 18.9
    func_SS max g_lane[0].u_lane/head[47]$_DFF_P_/D 18.9
    func_FF min g_bank[3].u_bank/u_sram/u_macro/waddr_in[2] -5.5
    func_FF min g_bank[3].u_bank/u_sram/u_macro/waddr_in[5] -4.9
    Error: repair.tcl, 35 repair: setup fails at 4 endpoints, ...

Cause
-----

Bank 3's file kept its arrival at FF (its later pin at 154.5 ps before and 153.0 ps after), but
its worst input hold slack fell from 15.4 to -5.5 ps. Its new tap was a net
of the clock gates' part of the tree, where the old one was a net of the
register tree shared with the launching registers. The hold check removes
the pessimism of the 5% derates only on the shared part of the two clock
paths, so a branch that leaves the tree higher up loses hold even at an
equal arrival. Bank 2 shows the same, 4.8 ps earlier and 1.7 ps less hold.

Lane 0's setup fell from 25.1 to 18.9 ps, under the specification's 20 ps.
Banks 0 and 1 moved to ``clknet_2_1__leaf_clk``, a net two levels below the
root, with 37 um stubs, and their pins came out 19 ps earlier than needed.
The stubs' load slowed the net's whole subtree, which holds lane 0's capture
registers, and its old tap lost its load.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18

   * - Bank
     - Later pin at FF (ps), before and after
     - Worst input hold at FF (ps), before and after
     - Tap before
     - Tap after
   * - 0
     - 125.4, 106.1
     - 41.7, 62.7
     - ``delaynet_19_clk``
     - ``clknet_2_1__leaf_clk``
   * - 1
     - 125.0, 106.4
     - 23.7, 41.1
     - ``delaynet_19_clk``
     - ``clknet_2_1__leaf_clk``
   * - 2
     - 136.2, 131.4
     - 25.1, 23.4
     - ``clknet_1_1_0_clk_regs``
     - ``clknet_leaf_11_clk``
   * - 3
     - 154.5, 153.0
     - 15.4, -5.5
     - ``clknet_2_3_0_clk_regs``
     - ``clknet_leaf_14_clk``
   * - 4
     - 138.7, 127.7
     - 24.4, 35.3
     - ``clknet_leaf_21_clk``
     - ``delaynet_5_clk``
   * - 5
     - 156.4, 141.3
     - 8.9, 12.9
     - ``clknet_leaf_17_clk``
     - ``clknet_leaf_25_clk``
   * - 6
     - 107.0, 109.5
     - 34.7, 29.4
     - ``clknet_2_2__leaf_clk``
     - unchanged
   * - 7
     - 156.0, 135.2
     - 17.6, 40.2
     - ``clknet_leaf_18_clk``
     - ``delaynet_13_clk``

Bank 6 found no earlier tap within the 50 um reach and kept its own, and its
pins came out only 2.5 ps later than in release 1.1, where the placement
estimate had said 12.6 ps. With one pin to drive, the ICGx8DC is about as
fast as the BUFx12 was with two.

Fix
---

The gates now take the branch buffer's place and its tap: the buffer and
its net are removed, and both gates hang on the net that fed it. The clock
paths leave the tree where they did, so the shared part of each hold check
stays, and no other net of the tree gains or loses load. Since an ICGx8DC
into one pin is faster than the BUFx12 was into two, the pins should arrive
a little earlier than in release 1.1 with no tap moved.

Not checked: the repair, fill and sign-off of this layout, which were not
run after the repair stage stopped.
