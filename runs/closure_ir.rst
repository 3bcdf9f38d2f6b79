Closure: static IR drop
=======================

Run ``route-3`` dropped 5.99% on VDD and 6.09% on VSS at TT, against 3% per
rail. The sign-off run feeds each net over its M9 pins and counts every
register file at its Liberty power on the workload (6.2 mW) plus the 3 mW of
the limits, 9.2 mW a file, so the eight files draw 74 of the 100 mW.

::

    Net              : VDD
    Total power      : 9.96e-02 W
    Worstcase IR drop: 4.19e-02 V
    Percentage drop  : 5.99 %
    Maximum current  : 8.43e-03 A

Where the drop is
-----------------

``scripts/ir_path.py`` reads the grid's resistances from an OpenROAD
``write_pg_spice`` netlist of the routed database (with the layer and via
resistances that the sign-off log prints), the segment currents of the sign-off
run's ``ir/VDD.current.csv`` and its pin voltages. The drop at a node is the
least sum of current times resistance over the paths from M9, which is the
true drop along a path on which the current never turns, and it gave back the
run's 41.91 mV at the worst pin exactly. The worst pin is the VDD pin of bank
7's register file in the southeast corner, and its path splits as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Drop (mV)
     - Share
   * - M6 straps
     - 25.98
     - 62.0%
   * - M8 straps
     - 10.98
     - 26.2%
   * - V6 (M6 to M7)
     - 1.52
     - 3.6%
   * - M7 straps
     - 1.01
     - 2.4%
   * - V7 (M7 to M8)
     - 0.89
     - 2.1%
   * - V8 (M8 to M9)
     - 0.69
     - 1.7%
   * - M4 pin bars, V4, V5
     - 0.81
     - 1.9%

The drop is the register file's own current. Logic far from the files
dropped at most 14.7 mV (2.1%), in the lower leg's west part. Every file
dropped 18 to 42 mV, the four under the notch the most. A file is 8.36 um wide
and 33.6 um tall, and the core grid's M7 straps come every 21.6 um, so the
nearest M7 strap of each net stood up to 10 um beside the file. The file's
current went up its M5 straps to the 0.288 um M6 straps and then sideways along
them to that M7 strap, and at the top the 21.6 um M8 and M9 mesh met M7 only
once every 21.6 x 21.6 um.

Fix
---

The register file grid gets two M7 straps of each net over every file (0.544
um wide, 4.18 um apart), joined to the core M6 below and to M8 above, and the
M8 and M9 mesh goes from 21.6 to 10.8 um. M8 and M9 carry no signals, so the
denser mesh costs no routing. The core M7 straps keep their 21.6 um pitch,
because M7 also routes signals and a second trial showed no gain from more.

Trials
------

Each trial built the grid with ``pdngen`` on the database before placement,
as the flow does, then took the placement of ``route-3``'s scan stitch stage
(54,784 cells, without the clock tree and hold buffers) and the sign-off run's
instance powers, with the kit's layer resistances, and solved each net fed over
its M9 straps. The first trial reproduced the old grid's drop of the routed run within 0.5 mV
(41.4 against 41.9 mV), although its cells lack the clock tree and hold buffers.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
     - Worst path
   * - ``route-3``: M7, M8, M9 at 21.6 um
     - 41.4
     - 42.1
     - M6 and M8 beside bank 7
   * - M8 and M9 at 10.8 um, core M7 at 10.8 um, M7 over the files
     - 4.7
     - 6.1
     - M4 bars and M8 over bank 6
   * - M8 and M9 at 10.8 um, core M7 at 21.6 um, M7 over the files (chosen)
     - 4.9
     - 6.2
     - M8, M4 bars and V4 over bank 4

With the straps over the files the worst path runs straight down from M9 to
the file's M4 bars, and no M6 strap carries current sideways.

Result
------

Run ``route-4``, the clean rebuild with this grid, passes with half the
limit to spare.

::

    drop/VDD  pass  1.5299 % (at most 3), 10.7 mV at clkbuf_sram_5 (146.07, 47.25)
    drop/VSS  pass  1.6056 % (at most 3), 11.2 mV at clkbuf_sram_5 (146.07, 47.52)
    note: static, with ideal supplies: VDD over its 17 pin shapes on M9; VSS over its 18 pin shapes on M9

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - Worst pin
     - Workload power
   * - ``route-3``
     - 5.99% (41.9 mV)
     - 6.09% (42.6 mV)
     - bank 7's register file
     - 99.6 mW
   * - ``route-4``
     - 1.53% (10.7 mV)
     - 1.61% (11.2 mV)
     - the clock buffer of bank 5's register file branch
     - 99.4 mW

The worst pin is now a clock buffer beside bank 5's file, which switches every
cycle and sits where the file's current also flows. The trial on the placement
gave 4.9 mV because its cells had no clock tree yet.
