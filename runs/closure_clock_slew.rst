Closure: clock slew
===================

Run ``route-3`` broke the sign-off's 60 ps clock-pin slew at TT on 16 pins.

::

    slew/func/TT  fail  81.491 ps (at most 60), g_bank[6].u_bank/rd_q[6]$_DFF_P_/CLK; 16 of 12487 pins over

Cause
-----

All 16 pins hang on one leaf of the tree behind bank 6's ``rq_clk`` gate
(``clknet_4_15__leaf``). Its buffer stood at (145.6, 45.4) um and its 16 flops
between (168.0, 11.5) and (176.8, 21.7) um, about 50 um away on the other side
of bank 6's register file. The tree builder had put the leaf's branch point on
the register file, and legalization pushed the buffer out of the file's halo
to the west, so the leaf's wire ran round the file. The gate and its driver
were not the cause: every gate drives one BUFx12, and the buffers below it
drive 2 to 16 pins.

Fix
---

The clock tree stage moves every leaf buffer that stands more than 10 um from
the middle of its loads to that middle, before detailed placement, so the
longer wire goes to the net above, which drives two to eight buffers. In
``route-4`` 80 leaf buffers moved. The stage's TT report
(``flow/clock_slew.tcl``) loads the typical libraries alone and lists the
worst clock-pin slew of every leaf, after the tree on placement estimates and
on the final database with its SPEF. On ``route-3``'s final database it gives
the sign-off's 81.491 ps at the same pin.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Worst leaf at TT, flow report (ps)
     - Leaves over 60 ps
     - Sign-off slew at TT (ps)
     - Clock latency at SS, mean (ps)
   * - ``route-3``
     - 81.5 (bank 6 ``rq_clk`` leaf)
     - 1
     - 81.491, 16 pins over
     - 276.9
   * - ``route-4``, after the tree
     - 38.0 (bank 4 register file branch)
     - 0
     - 
     - 300.9
   * - ``route-4``, final
     - 39.7 (bank 4 register file branch)
     - 0
     - 27.064 at registers, 0 pins over
     - 276.6

The worst leaves are now the register file branches, which drive two pins of
50 fF each.
