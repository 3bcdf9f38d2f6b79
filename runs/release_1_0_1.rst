Release 1.0.1
=============

Run ``release-1.0.1`` is one ``make signoff JOBS=8 SIGNOFF_FLAGS=--record``
in a fresh clone of commit 5d6d84b with an empty build folder, from synthesis
to GDS, the hand-off views, the whole sign-off run and the own checks. It
started at 03:15 UTC and ended at 05:48 UTC, 9,196 s in all. Threads were
pinned as in ``route-4``: four for every stage (the recovery stage's six timing
sessions take one each), eight for global placement and global routing, 14 for
detailed routing. The clone sat beside the folder of the locked limits, so
``lock`` applied.

The routed database came out byte for byte the same as ``route-4``'s, and
the recovery stage's report the same as ``recover-2``'s apart from its times,
so the views committed from ``recover-2`` before the run (5d6d84b) were rebuilt
exactly, and ``rebuilt`` passed inside the run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 187
   * - floorplan, macros, pins, grid, scan swap
     - 150
   * - global placement
     - 728
   * - detailed placement
     - 178
   * - scan stitch
     - 127
   * - clock tree, scan order, repair
     - 473
   * - global route and repair
     - 1,485
   * - detailed route
     - 2,359
   * - Vt recovery (six timing sessions, two router checks)
     - 744
   * - fill, extraction, reports
     - 357
   * - GDS
     - 17
   * - hand-off views
     - 400
   * - sign-off run and own checks
     - about 1,991

Verdict
-------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 66 s
    PASS  size         2 of 2 items passed, 71 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  grid         7 of 7 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  crossings    9 of 9 items passed, 285 s
    PASS  lvs          7 of 7 items passed, 351 s
    PASS  parasitics   3 of 3 items passed, 434 s
    PASS  electrical   13 of 13 items passed, 434 s
    PASS  slack        42 of 42 items passed, 437 s
    PASS  corners      11 of 11 items passed, 437 s
    PASS  macros       7 of 7 items passed, 522 s
    PASS  coverage     3 of 3 items passed, 525 s
    PASS  bench        16 of 16 items passed, 534 s
    PASS  power        4 of 4 items passed, 919 s
    PASS  exceptions   3 of 3 items passed, 958 s
    PASS  constrained  19 of 19 items passed, 959 s
    PASS  clocks       16 of 16 items passed, 960 s
    PASS  sdc          21 of 21 items passed, 960 s
    PASS  routing      6 of 6 items passed, 1014 s
    PASS  gatesim      24 of 24 items passed, 1204 s
    PASS  drc          3 of 3 items passed, 1284 s
    PASS  ir           2 of 2 items passed, 1299 s
    PASS  mutants      2 of 2 items passed, 1338 s
    PASS  rtl          7 of 7 items passed, 1393 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS skiathos_ssa: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks of ``make check-final`` then passed, each bad case failing as
it must: the shift check through all eight chains (``SCAN_SHIFT PASS``), the
four-state run after reset (``FOUR_STATE PASS``), the floorplan check (0
failed, 59.3% of the L's free rows after routing), the Vt mix (meets the
target) and the views check (``views check passed``, 782 arcs a corner, the
largest gap 1.4 ps). ``make signoff`` ended with exit 0. ``record`` does not
compare in a run that writes the record; the committed ``runs/signoff.csv`` is
that run's output.

Figures
-------

The targets table of the README and the integration notes take their figures
from this run. Worst slack in ps from the sign-off, before recovery (the
routed database, the same as ``route-4``'s) and after:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - func setup at SS
     - 25.52
     - 25.83
   * - func setup at FF
     - 314.78
     - 316.57
   * - func setup at TT
     - 238.21
     - 240.19
   * - func hold at SS
     - 16.16
     - 27.07
   * - func hold at FF
     - 5.54
     - 6.50
   * - func hold at TT
     - 15.76
     - 16.97
   * - scan_shift setup at SS
     - 4,811.86
     - 4,818.71
   * - scan_shift setup at FF
     - 5,074.47
     - 5,079.38
   * - scan_shift hold at FF
     - 5.54
     - 6.50

Vt mix by instance count, from the recovery stage's report, and TT leakage
from ``scripts/vt_report.py`` on the final database, the same tool and method
as for release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``route-4``)
     - Release 1.0 (``recover-1``)
     - Release 1.0.1
   * - LVT
     - 18,700 (31.0%)
     - 6,393 (10.6%)
     - 7,678 (12.7%)
   * - SLVT (at most 28%)
     - 11,363 (18.8%)
     - 1,874 (3.1%)
     - 1,784 (3.0%)
   * - RVT (at least 35%)
     - 30,291 (50.2%)
     - 52,087 (86.3%)
     - 50,892 (84.3%)
   * - Standard cell leakage at TT, OpenSTA
     - 127.3 uW
     - 32.8 uW
     - 34.9 uW
   * - Standard cell leakage at TT, Liberty state mean
     - 222.1 uW
     - 57.5 uW
     - 59.0 uW
   * - Block leakage at TT, OpenSTA
     - 1.159 mW
     - 1.064 mW
     - 1.066 mW

Release run
-----------

``signoff run signoff/skiathos_ssa.toml --release`` on the same build folder,
from the same clone moved on to commit 97aee51 (the renewed
``runs/signoff.csv`` committed), ran from 05:45 to 06:07 UTC:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS skiathos_ssa: 30 passed; not applicable: frozen, antenna, levels, faults

``frozen`` and ``faults`` have no entries, the kit has no antenna rules, and
the block has no hardened level below it. The own checks were not run again
in the release run; they ran in ``make signoff`` above.

Not checked
-----------

The netlist with physical cells was not compared with the layout. The flow's
repair stages and the fill stage's own report still time both corners in one
session, so their FF figures read above the sign-off's (the fill report gives
func setup at FF 322.6 ps against the sign-off's 316.6 ps); no figure here
comes from them. CI (``.ci/run`` on a clean clone of 5d6d84b with an empty
HOME) passed in 1,544 s beside this run.
