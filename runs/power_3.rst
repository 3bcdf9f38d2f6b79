Release 1.1 candidate: run power-3
==================================

Run ``power-3`` is one ``make signoff JOBS=8`` in a fresh clone of commit
134564c beside the locked limits, with an empty build folder, threads pinned
as in ``release-1.0.1``. It carries every change of release 1.1: the clock
gates on the record queue and the X1 operation registers, the BUFx4 and
BUFx8 clock trees without dummy loads, the core scan chains cut from one
walk over the leaves, the hold margins by capturing group with HB delay
cells, and the floorplan held to the frozen outline. It took 8,132 s, from
09:25 to 11:40 UTC.

The sign-off gave 28 checks passed and two failed, both as expected before a
release run. ``rebuilt`` compares the committed views, which were still
release 1.0.1's, and ``record`` compares ``runs/signoff.csv``, which the
release run renews. The views of this run are committed after it, so a
release run of the same flow rebuilds them. Every own check of the final
database passed: the shift check through all eight chains, the four-state
run, the floorplan check, the Vt mix with TT leakage, and the views check.

::

    FAIL  rebuilt      0 of 3 items passed
    FAIL  record       18 of 22 items passed
            fail cell_area_um2: 8942, recorded as 9456 (within 189)
            fail excepted_endpoints: 4082, recorded as 4034 (within 0.02)
            fail power_mw: 93.624, recorded as 98.422 (within 1.97)
            fail synth_cells: 52518, recorded as 54723 (within 1.09e+03)
    SIGNOFF FAIL skiathos_ssa (not signed off): 28 passed; failed: rebuilt,
      record; not applicable: frozen, antenna, levels, faults

The exceptions now cover 48 more endpoints. In ``scan_shift`` the bound
and the hold cut from ``rst_n`` each reach the enables of the 24 new clock
gates, whose enables include the core reset. No exception changed.

Against release 1.0.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - ``release-1.0.1``
     - ``power-3``
     - Change
   * - Standard-cell power on the workload (mW)
     - 24.830
     - 20.042
     - -19.3%
   * - of it the clock network: buffers, gates, register clock pins (mW)
     - 15.938
     - 11.281
     - -29.2%
   * - Register files, Liberty power plus 3 mW each (mW)
     - 73.592
     - 73.582
     -
   * - Sign-off power (mW)
     - 98.422
     - 93.624
     - -4.9%
   * - Hold buffers, of them on scan inputs
     - 3,689, 1,388
     - 897, 78
     - -76%
   * - Cell area, sign-off (um2)
     - 9,456.0
     - 8,942.0
     - -5.4%
   * - Placed cells
     - 60,354
     - 54,978
     -
   * - Setup WNS, func at SS (ps)
     - +25.8
     - +27.8
     -
   * - Hold WNS at FF and at SS (ps)
     - +6.5, +27.1
     - +8.4, +27.9
     -
   * - Mean insertion delay of ``clk`` at SS (ps)
     - 276.5
     - 320.8
     - +44.3
   * - Insertion delay spread at SS, register file branches included (ps)
     - 166.9
     - 198.6
     -
   * - Port register skew from the mean, func at SS (ps, limit 44.4)
     - 23.4
     - 17.6
     -
   * - Clock slew at register clock pins, TT (ps, limit 60)
     - 26.6
     - 45.8
     -
   * - Static IR drop, worse rail
     - 1.59%
     - 1.66%
     -
   * - Vt mix: SLVT, LVT, RVT
     - 3.0%, 12.7%, 84.3%
     - 2.8%, 13.3%, 83.9%
     -
   * - Standard-cell TT leakage (OpenSTA, ``make check-final-vt``)
     - 34.9 uW
     - 29.4 uW
     - -15.7%
   * - Throughput on the sustained workload
     - 0.923
     - 0.923
     -

Power comes from ``make power-split`` on each run's sign-off folder
(``runs/power_split.rst``), insertion delay from the fill stage's clock
report, the other figures from the sign-off's report and the recovery
stage's report.

Insertion delay grew by 44 ps, because BUFx4 and BUFx8 are slower than
BUFx12. The spread includes the register file branches, which are early on
purpose; bank 6's lands 38.9 ps ahead of its launching registers at FF
where 12 ps would do. A shorter tree was not attempted in this release. The clock slew
rose with the smaller leaves and stays 14 ps under its limit.

The clock and reset pins moved 1.536 um west along the south edge, to
81.612 um, because they sit under the middle of the lanes' region, whose
west edge follows the front end's synthesized area. The outline and every
other pin are unchanged.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 166
   * - floorplan, macros, pins, grid, scan swap
     - 160
   * - global placement
     - 628
   * - detailed placement
     - 169
   * - scan stitch
     - 106
   * - clock tree, scan order, repair
     - 371
   * - global route and repair
     - 650
   * - detailed route
     - 2,617
   * - Vt recovery
     - 637
   * - fill, extraction, reports
     - 322
   * - GDS and hand-off views
     - 396
   * - sign-off run, own checks, power split
     - about 1,910

Global routing took 650 s against 1,485 s, since its hold repair inserts
344 cells instead of 2,215.
