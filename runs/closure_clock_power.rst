Closure: clock power
====================

The workload power of release 1.0.1 (``runs/power_split.rst``) puts 15.9 mW
of the standard cells' 24.8 mW in the clock network: 8.5 mW in clock buffers,
7.3 mW at register clock pins and 0.1 mW in clock gates. Every buffer of the
tree was a BUFx12, the 265 leaves of the ungated tree alone drew 3.4 mW, and
the tree builder added 714 dummy loads. Two register arrays that no gate
stopped, the shot input's record queue and the crossbar's X1 operation
registers, drew 1.8 mW at their clock pins.

Changes
-------

- Leaf buffers are BUFx4, the root and all other levels BUFx8, and the tree
  builder adds no dummy loads (``flow/cts.tcl``).
- Each entry of the record queue and each bank's X1 operation register has a
  clock gate (``rtl/ssa_shot_in.sv``, ``rtl/ssa_crossbar.sv``), reviewed as
  ``doc/design_review.rst`` records under release 1.1.

Trials at the tree stage
------------------------

Each change was judged at the tree stage, with the workload's activity of the
sign-off run of ``release-1.0.1`` on the stage's database and placement
parasitics (``scripts/power_split.py --estimate``). These are estimates for
comparison only: new instances take activity propagated through the logic,
not simulated. The first three trials start from the placement of
``release-1.0.1``, ``power-1`` from its own synthesis of the release 1.1 RTL.
Power in mW at TT, latency at SS from the flow's clock report.

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 10 10 10 7 7

   * - Run
     - Tree
     - Clock buffers
     - Standard cells
     - Mean latency (ps)
     - Spread (ps)
     - Hold buffers
     - Area (um2)
   * - ``route-4``
     - BUFx12 everywhere, dummy loads
     - 8.72
     - 25.78
     - 300.9
     - 174.1
     - 1,474
     - 9,293.9
   * - ``power-cts-1``
     - BUFx4 leaves, BUFx8 levels, BUFx12 root and wire buffers, no dummy
       loads
     - 6.68
     - 23.79
     - 333.0
     - 163.0
     - 1,144
     - 9,149.7
   * - ``power-cts-2``
     - BUFx4 leaves, BUFx8 everywhere else, no dummy loads
     - 6.08
     - 23.19
     - 336.8
     - 165.8
     - 1,115
     - 9,099.0
   * - ``power-1``
     - As ``power-cts-2``, with the clock gates of release 1.1
     - 5.78
     - 21.54
     - 356.5
     - 247.8
     - 781
     - 8,909.1

``power-1`` ran before the floorplan kept the frozen outline, on a die of
190.836 x 127.440 um that the smaller netlist had shrunk.

``power-cts-1`` still built the 600 leaves of the gated trees and their roots
with BUFx12, which the root buffer and the buffer list still offered, so
``power-cts-2`` leaves BUFx12 out of both. The gated trees' leaves are then
BUFx8, since the leaf buffer setting reaches only the clustered leaves of the
ungated tree. The smaller buffers add about 36 ps
to the mean insertion delay at SS. The worst leaf's clock slew at TT is
44.7 ps in ``power-1`` (limit 60 ps), at a BUFx4 leaf of 20 shot input pin
registers. The spread of ``power-1`` includes bank 6's register file branch,
whose tap landed 67 ps ahead of its launching registers (171 ps at SS)
where 15 ps was needed; that costs the file's input setup, which has
hundreds of picoseconds to spare, and no hold.

With the clock gates the shot input's standard-cell power falls from 2.58 to
0.77 mW at this stage. The crossbar's rises from 2.37 to 2.79 mW here,
because the new gates' outputs have no simulated activity in this estimate
and take the clock's. The sign-off run of ``power-3`` measured the shot input
at 0.64 mW and the crossbar at 1.90 mW, and the clock buffers at 5.34 mW
(``runs/power_split.rst``).
