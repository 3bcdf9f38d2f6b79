Clean rebuild for closure
=========================

Run ``route-4`` is one ``make signoff JOBS=8`` in a fresh clone of commit
f313d02 with an empty build folder, from synthesis to GDS, the whole sign-off
run and the own checks of the final database. It started at 17:14 and ended
at 19:36 UTC, 8,499 s in all. Threads were pinned: four for every stage,
eight for global placement and global routing, 14 for detailed routing.
Global placement took as long at eight threads as at four (719 s against
721 s), so the extra threads bought nothing there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 190
   * - floorplan, macros, pins, grid, scan swap
     - 181
   * - global placement
     - 719
   * - detailed placement
     - 186
   * - scan stitch
     - 121
   * - clock tree, scan order, repair
     - 510
   * - global route and repair
     - 1,679
   * - detailed route (seven passes, 17,743 markers after the first, 0 after the last)
     - 2,815
   * - fill, extraction, reports
     - 397
   * - GDS
     - 16
   * - sign-off run and own checks
     - about 1,650

The sign-off run gave SIGNOFF FAIL, and only for bookkeeping. Every item of
``ir``, ``clocks`` and ``electrical`` passed, and each of the three failed on
the rule that a pending row under which nothing fails must go (the rows of
``route-3``). ``record`` failed on two figures that moved more than 2% from
``runs/signoff.csv``, cell area (9,456 against 9,805 um2) and wire length
(350,794 against 337,700 um). Those rows were removed and the next run renews
the record. The own checks passed: the shift check through all eight chains of
the routed netlist, the four-state run, the floorplan check of the final DEF
and the Vt mix.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-3``
     - ``route-4``
   * - Static drop at TT, VDD
     - 5.99%, bank 7's register file
     - 1.53%, clock buffer of bank 5's file branch
   * - Static drop at TT, VSS
     - 6.09%, bank 7's register file
     - 1.61%, same buffer
   * - Worst clock-pin slew at TT (sign-off, registers)
     - 81.5 ps, 16 pins over 60 ps
     - 27.1 ps, none over
   * - Worst leaf at TT (flow report, register files included)
     - 81.5 ps
     - 39.7 ps
   * - Ports without a buffer
     - 8
     - 0
   * - Hold buffers: scan SI, functional, register file, mixed
     - 6,644, 819, 0, 956
     - 1,388, 2,170, 0, 131
   * - Hold buffers in all
     - 8,419
     - 3,689
   * - Placed cells
     - 65,095
     - 60,354
   * - Cell area without the register files
     - 9,805 um2
     - 9,456 um2
   * - Utilization of the L's free area after routing
     - 61.5%
     - 59.3%
   * - WNS / TNS at SS, func
     - +23.4 ps / 0
     - +25.5 ps / 0
   * - Hold at FF / SS, func
     - +0.2 ps / +7.8 ps
     - +5.5 ps / +16.2 ps
   * - Workload power
     - 99.6 mW
     - 99.4 mW
   * - Signal wire length
     - 337,700 um
     - 350,794 um

The longer scan chains cost 13 mm of wire. Workload power barely moved: the
4,730 hold buffers that went were small cells, and the scan chains toggle in
functional mode too, since each SI follows the previous flop.

What limits the clock
---------------------

The ten worst setup endpoints at SS, with the number of cells on each path
(buffers included), are listed in the record of the recovered run, which is
the one that signs off.
