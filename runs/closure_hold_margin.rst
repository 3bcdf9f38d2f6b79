Closure: hold margin at global route
====================================

Release 1.0.1 repaired hold at global route with a margin of 15 ps on every
endpoint, because ``route-3`` had kept only 0.2 ps at FF on a shot input
register after extraction with 10 ps. That stage added 2,215 of the block's
3,689 hold buffers. We measured where the stage's estimate and the sign-off
differ before choosing smaller margins.

Measurement
-----------

Every hold endpoint of ``func`` at FF was timed three ways on the databases
of ``release-1.0.1`` (25,884 endpoints; ``scan_en`` is held at 0 there, so
no SE pin is an endpoint):

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Session
     - Database and parasitics
     - Libraries and constraints
   * - Stage estimate
     - ``5_1_global_route.odb``, ``estimate_parasitics -global_routing``
     - As the stage reads them: both corners in one session
   * - Stage session, extracted
     - ``5_2_detail_route.odb``, the sign-off's SS and FF SPEF, one a corner
     - As the stage reads them
   * - Sign-off alone
     - ``5_2_detail_route.odb``, the sign-off's FF SPEF
     - FF Liberty alone with the sign-off's flop library copies, the
       sign-off's ``sdc.tcl`` and ``constraints/func.sdc``

The third session gave the sign-off's own hold slack on every endpoint to
0.0005 ps (its ``timing/func/FF`` table of the run on ``route-4``, whose
database is byte-identical). The estimate is optimistic on 86% of the
endpoints, by 1.6 ps on average. Nearly all of it is parasitics.
Extraction gives less wire delay than the global route estimate on both
the data path and the capture clock, and the data path loses more, so the
loss grows with wire length. The two-corner session itself differs from
the sign-off only at the ports, where it picks another reference register
for the port budgets: output ports lose 6.3 ps there, and the shot input
ports gain 7.9 ps.

The repair works on the endpoints that the estimate leaves near the margin.
Of the 15,907 endpoints under 30 ps in the estimate, by the group of the
capturing register (ps, sign-off less estimate):

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - Capturing group
     - Endpoints
     - Mean
     - 1st percentile
     - Worst
   * - Scan inputs
     - 11,975
     - -0.64
     - -3.07
     - -12.56
   * - Lanes
     - 355
     - -1.56
     - -10.84
     - -11.64
   * - Register file inputs
     - 420
     - -5.22
     - -9.78
     - -10.61
   * - Eviction
     - 325
     - -3.88
     - -8.93
     - -9.46
   * - Banks, from registers
     - 2,339
     - -0.80
     - -5.49
     - -8.33
   * - Inputs from ports
     - 100
     - -0.59
     - -3.06
     - -3.45
   * - Shot input
     - 24
     - -0.97
     - -3.12
     - -3.12
   * - Crossbar
     - 192
     - 0.35
     - -2.27
     - -2.59

The worst scan input case is one step from a lane into a bank. The register
slave's worst near-margin loss is 8.2 ps.

Fix
---

``flow/global_route.tcl`` repairs with a base margin of 7 ps, which covers
every group but those below with 2 ps to spare. ``repair_timing`` takes one
margin, so a group's extra margin goes onto its registers' clock pins as
hold uncertainty for the repair alone, and is taken off after it.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Capturing registers
     - Margin (ps)
   * - Lanes
     - 14
   * - Register files
     - 13
   * - Eviction
     - 12
   * - Banks, register slave
     - 11
   * - Scan steps from one unit into another (783 on ``release-1.0.1``'s chains)
     - 15
   * - Everything else
     - 7

Hold cells
----------

The platform bars every fractional-drive cell, the HB delay cells among them,
so hold repair strung BUFx2 cells, about 13 ps each at FF, two to four on an
endpoint. Both repair stages now free the HB cells for hold repair alone and
bar them again after it. A third attempt left hold repair to global route
alone, on its better estimates.

Results
-------

Hold buffers by stage and kind, cell area at global route. ``power-cts-3``
starts from the placement of ``release-1.0.1``, the others from the
synthesis of the release 1.1 RTL. All but ``release-1.0.1`` have the new
chain order (``runs/closure_scan_hold.rst``).

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 10 10 10 14

   * - Run
     - Hold repair
     - Tree stage
     - Global route
     - Scan inputs
     - Total
     - Area (um2)
   * - ``release-1.0.1``
     - 5 ps at the tree, 15 ps at global route, BUFx2
     - 1,474
     - 2,215
     - 1,388
     - 3,689
     - 9,456.0
   * - ``power-cts-3``
     - 5 ps at the tree, the margins above at global route, BUFx2
     - 714
     - 477
     - 87
     - 1,191
     - 9,110.0
   * - ``power-1``
     - As ``power-cts-3``
     - 781
     - 554
     - 104
     - 1,335
     - 8,949.8
   * - ``power-1b``
     - Global route alone, BUFx2
     - 0
     - 1,396
     - 100
     - 1,396
     - 8,954.4
   * - ``power-2``
     - As ``power-1``, HB cells freed
     - 514
     - 361
     - 89
     - 875
     - 8,941.8

``power-1``, ``power-1b`` and ``power-2`` ran before the floorplan kept the
frozen outline, on a die of 190.836 x 127.440 um that the smaller netlist
had shrunk. Their counts are comparisons between settings, and the release
run's counts stand in the README.

Left to global route alone, the repair stopped with 25.4 ps of hold TNS at
FF unrepaired (``RSZ-0064``, worst -14.6 ps on a lane register's scan input)
and more buffers than with both stages, so the tree stage keeps its repair.

Not checked
-----------

The margins come from one database, and the scan steps between units were
counted on the chains of release 1.0.1. Hold at SS and in ``scan_shift`` was
not compared; both have more room than FF in ``func`` in every sign-off run
so far.
