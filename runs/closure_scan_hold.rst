Closure: hold buffers on scan paths
===================================

In ``route-3`` hold repair added 8,419 buffers, 5,545 in the clock tree stage
and 2,874 at global route. Counted on its final database by the kind of pin
that each buffer serves, 6,644 sat on scan inputs, 819 on functional inputs,
none on register file inputs, and 956 served several kinds.

Cause
-----

The scan stitch orders each chain by location, in serpentine bands six rows
high, before the clock tree exists. Almost every step of a chain then goes
from one leaf of the tree to another, and the tree's spread is 170 ps at SS.
A step from an early leaf to a late one misses shift hold by the difference,
less the flop's clock-to-output, about 30 ps at FF and 56 ps at SS. Before
repair, ``route-3``'s tree stage showed hold WNS of -48.8 ps at FF and TNS of
-23,368 ps, most of it on SI pins.

Fix
---

The clock tree stage orders the chains again once the tree stands
(``flow/scan_order.tcl``). Each chain keeps its flops, so chains 0 to 6 stay
balanced and chain 7 stays on ``apb_pclk``, and a synchronizer's first stage
keeps its second stage right behind it. The leaves of a chain are taken in
bands of falling slow-corner arrival, 15 ps wide, and within a band leaf by
leaf and within a leaf flop by flop, nearest first. Inside a band a step to a
later leaf is at most about 15 ps at SS, which the clock-to-output covers.
The chains grow from 2.1 to 3.1 mm to 3.7 to 5.7 mm each.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Hold TNS at FF before the tree stage's repair (ps)
     - Tree stage buffers
     - Global route buffers
     - Scan SI
     - Functional
     - Register file
     - Mixed
   * - ``route-3``
     - -23,368
     - 5,545
     - 2,874
     - 6,644
     - 819
     - 0
     - 956
   * - ``route-4``
     - -6,967
     - 1,474
     - 2,215
     - 1,388
     - 2,170
     - 0
     - 131

After the tree stage of ``route-4`` the scan inputs held 465 buffers. Global
routing repairs hold with a margin of 15 ps, up from 10 ps, and then took scan
SI to 1,388. A step to a later leaf leaves about 26 ps at FF less the rise in
arrival, and the 5% derate on the parts of the two clock paths that they do
not share takes several more, so steps within a band can fall under the
margin. Bands narrower than 15 ps, or bands of the fast corner's early and
late arrivals with the derate applied, would remove most of these, at the cost
of longer chains. Functional buffers rose from 819 to 2,170 with the wider
margin, which the shot input registers needed (``route-3`` kept 0.2 ps at FF
after extraction).

Release 1.1
-----------

The bands above held the slow corner's late arrival, but shift hold fails at
FF, where a step from one leaf to another costs the second leaf's late
arrival against the first one's early arrival. The 5% derate on the part of
the tree that the two leaves do not share adds several picoseconds to every
change of leaf, and each chain changed leaf 114 to 263 times, 1,489 times
in all. Three attempts, each judged at the tree stage and the first two on
the placement of ``release-1.0.1``:

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 13 13

   * - Run
     - Order
     - Leaf changes
     - Scan input hold buffers, tree stage
     - After global route
   * - ``route-4``
     - Each chain keeps its flops, bands of 15 ps at SS
     - 1,489
     - 465
     - 1,388
   * - ``power-cts-1``
     - Each chain keeps its flops, bands of 6 ps of the fast corner's late
       arrival
     - 1,489
     - 445
     -
   * - ``power-cts-3``
     - One walk over all the core's flops, cut into seven chains; in each
       10 ps band of late arrival at FF the nearest leaf whose step costs at
       most 4 ps, with the shared tree's early and late difference taken
       back, else the cheapest
     - 1,137
     - 16
     - 87
   * - ``power-1``
     - As ``power-cts-3``, with the release 1.1 RTL
     - 1,248
     - 21
     - 104

The cost of a step is computed from the fast corner's early and late
arrivals at the leaf and at every buffer above it, so the pessimism that the
timer removes on the shared part is left out, as the timer leaves it out.
The chains grow to 5.7 to 8.8 mm (``power-1``) from 3.7 to 5.7 mm, and the
longer scan wires toggle with the flops' outputs in functional use, which
the workload's power counts under the registers (about 0.05 mW at the tree
stage).
