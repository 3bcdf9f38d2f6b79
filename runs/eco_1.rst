Runs eco-1 to eco-4: first layouts of the register file gates
=============================================================

Runs ``eco-1`` to ``eco-4`` are the first layouts of the release 1.2
engineering change (specification, Register file clock gates), each made by
``make eco-timing`` on release 1.1's recovered, routed database, the database
of run ``release-1.1`` rebuilt. In each, the other cells were locked while the
16 ICGx8DC gates were legalized, and only the nets whose pins changed lost
their wires before incremental global and detailed routing on eight threads.
Only the last reached fill.

Run eco-1
---------

Run ``eco-1`` (commit 06a78e9) kept each file's BUFx12 branch buffer, put the
two gates between the buffer and the file's two clock pins, and moved the
buffer's input to an earlier net of the ungated tree, chosen by the tree
stage's model of the branch delay, so that the later pin would arrive at FF no
later than in release 1.1. The routing was clean after four passes, in 24
minutes:

::

    [INFO DRT-0199]   Number of violations = 550.
    [INFO DRT-0199]   Number of violations = 54.
    [INFO DRT-0199]   Number of violations = 44.
    [INFO DRT-0199]   Number of violations = 0.
    gates_added 16
    nets_rerouted 61

The timing sessions then listed 16 failing endpoints, and the repair stage
stopped on the four setup misses, which it does not mend:

::

    func_SS max g_lane[0].u_lane/head[52]$_DFF_P_/D 18.9
    func_FF min g_bank[3].u_bank/u_sram/u_macro/waddr_in[2] -5.5
    Error: repair.tcl, 35 repair: setup fails at 4 endpoints, ...

These figures cannot be trusted. The gates were named after the wrapper's
instances (``g_bank[3].u_bank/u_sram/u_write_gate/u_icg``) but created at the
top of the database's module hierarchy, and OpenSTA looks for such a name in
the module that its path names. The SPEF reader therefore found neither the
gates nor the nets on their pins, and the sessions timed those nets without
wires. They had no check for that yet. Equal arrivals at ``rclk`` and
``wclk`` of every file, to 0.1 ps, were the visible sign.

The re-tap was dropped anyway, for two reasons. A tap higher in the tree
shares less of the clock path with the launching registers, so the hold check
loses pessimism removal even at an equal arrival (design review, row R4-3).
And the long stubs that banks 0 and 1 took to ``clknet_2_1__leaf_clk``, two
levels below the root, load that net's whole subtree. The model also missed: it put bank 6, which
kept its tap, 12.6 ps later than release 1.1, and 2 and 3 later by 3.3 and
1.7 ps.

Run eco-2
---------

Run ``eco-2`` (the insertion of commit b067d94) removes each file's BUFx12
and its net and hangs the two gates on the buffer's tap, at the buffer's
place. The clock paths then leave the tree where they did, and no other tree
net gains or loses load. Routing was again clean, in 23 minutes, with 47
nets rerouted. The timing sessions stopped at once:

::

    [WARNING STA-1648] build/eco/flow/7_1_gate_insert.spef line 3091993,
        instance g_bank\[7\].u_bank/u_sram/u_write_gate/u_icg:GCLK not found.
    Error: timing.tcl, 46 111 routed drivers have no parasitics, among them
        clkbuf_1_1_0_clk_regs/Y {g_bank\[2\].u_bank/u_sram/u_read_gate/u_icg/CLK} ...

The new check in the sessions (a routed net that the SPEF misses fails the
session) had found the naming fault of ``eco-1``.

Run eco-3
---------

Run ``eco-3`` is ``eco-2`` with the gates created at the top of the
hierarchy under names of their own, ``clkgate_sram_<bank>_read`` and
``clkgate_sram_<bank>_write``, driving ``clknet_sram_<bank>_read`` and
``clknet_sram_<bank>_write``, as the tree stage named the branch buffers and
their nets. OpenSTA found every gate and net, and the sessions ran on a fully
annotated database. They listed 181 failing endpoints:

::

    session func SS
    worst_max_ps -3.7 tns_max_ps -27.1
    worst_min_ps -6.6 tns_min_ps -229.2
    failing max u_splitter/split[34]$_DFFE_PP_/D -2.3
    failing min g_bank[6].u_bank/rd_q[20]$_DFF_P_/D -6.6
    session func FF
    failing min g_bank[5].u_bank/u_sram/u_macro/waddr_in[6] -7.4

Two things had gone wrong. First, a branch that taps a leaf net (banks 4, 5
and 7) now has the leaf's BUFx4 drive the whole stub to the gates, and the
gates switch later on the slower edge: bank 5's pins came out 9.6 ps later at
FF than in release 1.1 and its write address missed hold by 7.4 ps. Second,
the tap nets lost their wires with the buffer, and four of them are trunks
near the root (``clknet_1_1_0_clk_regs`` one level below the register tree's
root). Routed again, they moved the clocks of the registers below them, and
109 setup endpoints in the splitter, the lanes and eviction fell under the
20 ps margin. The banks whose pins came out early, such as bank 6 (8.4 ps
earlier at FF), lost read-path hold into ``rd_q`` at SS.

Run eco-4
---------

Run ``eco-4`` keeps the branch buffer and its tap, so no net of the tree is
routed again. The buffer drives the two gates, each beside it, and each gate
drives one pin. The gates add their delay, less what the buffer gains by
driving two gate inputs in place of two 25 fF pins, and where the channel was
full the legalizer put them up to 17 um from their buffer. The pins came out 4.6 to
17.0 ps later at FF than in release 1.1, and setup and SS hold were as in
release 1.1:

::

    session func SS
    worst_max_ps 25.1 tns_max_ps 0.0
    worst_min_ps 27.8 tns_min_ps 0.0
    session func FF
    worst_min_ps -12.7 tns_min_ps -84.7
    failing min g_bank[5].u_bank/u_sram/u_macro/waddr_in[6] -12.7

The repair stage gave a delay cell to each of the 48 file inputs under the
lead rule's 5.5 ps of hold slack (HB1, or HB2 under -10 ps), legalized them
with the other cells locked and routed again. Its first run stopped at the
placement check (DPL-0033, 48 cells off the site grid): the tool puts each
new cell in its load's module and adds a number to the name, so the stage
did not find the cells under the names it had given, and locked them with
the rest. The stage now takes the new cells to be those that were not there
before. After fill every endpoint
passed, setup at SS at +25.1 ps and hold at FF at +5.1 ps, but that worst
hold was a bank 5 input that the repair had left alone at 5.8 ps or more and
that the routing after the repair took down to 5.1 ps. The ECO's sign-off of this database
passed 29 checks. ``frozen`` failed on its exception list, which named the
removed buffers of ``eco-2`` and not the files whose clock pins had moved,
and ``record`` had no row yet.

Fix
---

The repair now also mends file inputs up to 3 ps above the lead rule, at
8.5 ps of hold slack, and the exception list names the gates and the files
(run ``eco-5``, the layout of release 1.2).
