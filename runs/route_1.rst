First full pass
===============

Run ``route-1`` took the scan-stitched placement through the clock tree and
global routing, and was stopped in detailed routing, which was not converging.
Run ``route-2`` routed the same global route again with a changed clock trunk
rule, and routed clean, but its stage script failed on a report line before
writing the database. Run ``route-3`` repeated that detailed route with the
script mended and went on to fill, GDS and the whole sign-off. All three ran
from one build folder that started empty, with four threads, and eight for
routing in the first two and 14 in the third. Placement repeated
``place-2`` exactly (WNS -11.3 ps, TNS -42.8 ps, 54,484 cells).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Cells
     - Area (um2)
     - Hold buffers
   * - scan stitch
     - 135 s
     - -11.3 / -42.8
     - -9.9 / -401
     - 54,484
     - 8,780
     -
   * - clock tree, before repair
     - 146 s
     - -160.0 / -2,071
     - -48.8 / -23,368
     - 56,654
     - 9,189
     -
   * - clock tree, repaired
     - 394 s
     - +0.3 / 0
     - +3.7 / 0
     - 62,207
     - 9,594
     - 5,545
   * - global route, before repair
     - 527 s
     - -33.0 / -963
     - -8.4 / -54
     - 62,207
     - 9,594
     -
   * - global route, repaired
     - 2,155 s
     - +1.2 / 0
     - +9.5 / 0
     - 65,095
     - 9,805
     - 2,874

Detailed routing of route-1
---------------------------

Detailed routing went from 22,876 markers after the first pass to 4,851,
3,900, 1,577, 1,113 and 950 after the next five, 98 minutes in all. By then
921 of the 950 were Rect Only markers on M4 and M5, every one on a clock
net, and the count was falling by a few percent a pass:

::

  [INFO DRT-0199]   Number of violations = 950.
  Viol/Layer          M2     M3     M4     M5     M6
  Metal Spacing        0      3     19      3      2
  Rect Only            0      0    573    345      3
  Short                0      0      1      0      0

The kit's M2 to M7 take rectangles only (LEF58_RECTONLY). The clock tree
stage gave the 380 trunk nets a rule of double width and double spacing, and
a double-width wire makes a non-rectangular shape wherever it meets a via or
a normal-width stub. The run was stopped in its seventh pass. The detailed
route stage now moves the trunks to a rule of double spacing at the default
width before routing, and route-2 started from route-1's global route with
that change alone (commit 37b1b00).

Detailed routing of route-2 and route-3
---------------------------------------

With the trunks at the default width, the markers fell from 16,328 after the
first pass to 1,957, 1,093, 42, 5, 5 and 0, in 57 minutes at eight threads,
with no Rect Only marker left after the second pass. The stage then stopped on
its own wire length sum (``can't use non-numeric string as operand of "+"``)
before ``write_db``, so the route was lost. The stage now writes the database
before it counts anything, leaves the wire length to sign-off, and counts
unrouted nets by their terminals. That count was tried on the global route
database before route-3 started. Route-3 ran the same detailed route with 14
threads (commit a5805b2).

Route-3 routed clean in 42 minutes (16,328 markers after the first pass, 0
after the seventh). Fill, extraction and GDS followed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Router markers
   * - detailed route
     - 2,491 s
     -
     -
     - 0, no unrouted net
   * - fill, extracted
     - 166 s
     - +23.4 / 0
     - +0.9 / 0
     -

Sign-off
--------

``make signoff`` ran the whole sign-off on the final database in both modes
(21 minutes at 14 jobs), then the own checks of the final database. Its
first verdict was SIGNOFF FAIL, and every failure but three was a row of
signoff/pending that no longer failed. Those rows were removed and the run
was repeated, which gave SIGNOFF OPEN: 25 checks passed, and ir, clocks
and electrical are open as listed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, both modes
     - Setup +23.4 ps at SS, hold +0.2 ps at FF (``s_axis_shot_tdata[56]``
       into its pin register), +7.8 ps at SS
   * - clocks
     - Port registers within 16 to 21 ps of the mean (limit 44 ps). Clock
       slew 81.5 ps at TT on 16 pins of the ``rd_q`` leaf of bank 6 against
       60 ps: open
   * - electrical
     - The eight ``scan_out`` ports come straight from their ``test_mode``
       AND gates with no buffer: open
   * - ir
     - 5.99% on VDD and 6.09% on VSS at TT against 3%, worst at the SRAM of
       bank 7, fed over the nine M9 pin shapes of each net: open
   * - power
     - 99.6 mW on the sustained workload (an estimate, since the SRAMs are
       abstract), 1.21 mW of it leakage
   * - routing, drc, lvs
     - 0 router markers. DRC found nothing beyond the 25,570 markers in 18
       rules that stock blocks break too, on 52 of the 260 windows. LVS
       traced every pin, with the SRAMs as black boxes
   * - gatesim, equiv, rtl
     - The bench passes on the synthesized and final netlists from three
       random starts and all ones. Equivalence with the synthesized netlist
       is proved. Against the RTL, 14 of 38,718 points rest on random
       cycles
   * - crossings, structure
     - Every crossing is listed by scheme. The 13 unread APB input bits are
       listed with their reason

The own checks of the final database all passed: the scan shift through
all eight chains of the routed netlist, the four-state run after reset, the
floorplan check on the final DEF (61.5% of the L's free rows after routing,
fill left out) and the Vt report (28.7% LVT, 17.4% SLVT, 53.8% RVT of
65,095 cells, TT leakage 1.159 mW by OpenSTA, 1.031 mW of it in the SRAMs).

What comes next: a buffer after each ``scan_out`` gate in the scan stitch
stage, a stronger driver or a split for the ``rd_q`` leaf of bank 6, a denser
M8 and M9 mesh over the quadrant under the notch with the SRAM straps tied to
it, and a scan stitch along the clock leaves to shed most of the hold
buffers. These change the stitch, the tree and the grid, so the next pass
starts again from the floorplan. The spacing-only trunk rule then belongs in
the clock tree stage, where the rule is made, so that global routing sees it
too; it sits in the detailed route stage now only so that route-3 could start
from route-1's global route.

Clock tree
----------

The setup miss before repair sat on the lanes' clock gate enables, as in the
routing trial: the gates hang early on the tree, so their enables lose the
gates' insertion delay. Resizing fixed them. The clock tree report gives a
mean latency of 305 ps at SS (176 ps at FF), 197 to 363 ps over all registers,
and the port registers at most 16.5 ps from the mean, against the 30 ps limit.

The SRAM clock branches reached their taps, but the tap choice left two
SRAMs with less lead than planned. The fast-corner lead over the earliest
launching register was 3.5 ps for bank 0 and 5.8 ps for bank 3, and 16 to 37
ps for the others, against 25 ps planned:

::

  sram g_bank[0].u_bank/u_sram/u_macro  fast_early 136.0 earliest_launch 139.5 lead 3.5
  sram g_bank[3].u_bank/u_sram/u_macro  fast_early 149.8 earliest_launch 155.6 lead 5.8
  sram g_bank[2].u_bank/u_sram/u_macro  fast_early 112.0 earliest_launch 148.7 lead 36.7

Hold repair after the tree and after global routing added 8,419 buffers,
three times the routing trial's 1,875 + 1,567 on the placement without scan.
A trace of each hold buffer's chain on the globally routed database shows
why: 7,266 of the 7,891 chains that it found end on a scan flop's SI pin.
The chains are stitched from each flop's QN straight to its neighbour's SI,
and neighbours on different clock leaves see up to 40 ps of skew at FF. These
buffers serve the scan shift mode, where hold matters at any frequency, and
they cost about 800 um2 of cell area. Stitching along the clock leaves, or
one delay cell on each hop that crosses leaves, would remove most of them.
This is left for the recovery pass.

Global routing ended with no overflow on any layer (M2 at 53.3% of its
derated capacity, 449,142 um of wire before repair).
