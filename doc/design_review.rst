Design review
=============

The plan was reviewed against the requirements by readers who had no part in it.
Each finding below came with a failing case worked by hand or by a short cycle
model. The plan was then fixed, and every finding is covered by a bench run, a
model or a layout run. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With two groups and four passes, eight tiles of one column are open when
       a pass-0 shot straddles into the next column and needs a ninth slot.
       Nothing can close, and the block stalls until reset.
     - serious
     - PASSES x GROUPS is at most 4, enforced at the GEOMETRY write (pslverr,
       no change). Marker C comes before the first shot that reaches column
       C+2, so two columns always fit the eight slots.
     - ``workload`` (four tiles a column, shots straddling columns),
       ``overflow`` (ninth tile sets DIR_OVERFLOW), ``apb`` (rejected
       GEOMETRY write), the tile lifecycle model
   * - DR-2
     - A stripe_end closes stripe S at column 41 while stripe S+1 reuses
       column 41 and closes column 0 first. Keys collide, and S+1's column 0
       would leave before S's column 41.
     - serious
     - Each slot carries the stripe parity it was opened in. Lookups match open
       slots only, eviction takes the older stripe first, a second stripe_end
       waits for the older stripe, and ``tuser`` carries the parity.
     - ``stripes``
   * - DR-3
     - While eviction holds two banks a cycle, a lane on one-word pieces is
       blocked every other cycle, which gives 0.51 words a cycle a lane.
     - serious
     - Each bank may grant either of a lane FIFO's first two words. The
       workload bounds are stated (pieces of at least 2.8 words, tiles with at
       least 1.4 updates a word).
     - Reference model cycle estimate, ``workload`` figure, ``widths`` figures
   * - DR-4
     - With four groups and a +4 px pass offset, a shot near the bottom of the
       band reaches the next copy, which could only receive it with a negative
       y.
     - serious
     - y is signed, and the source sends each copy every shot that reaches its
       band after the offset.
     - ``seams``
   * - DR-5
     - A core reset between an APB write's request and its acknowledge leaves
       the toggles out of step, so a transfer is lost or performed twice.
     - serious
     - Both sides' handshake flops are reset by either reset, each synchronized
       to its own clock. A write cut by a reset may or may not land.
     - ``core_reset``, ``apb_reset``
   * - DR-6
     - The core's copy of the configuration is unknown after power-on, so the
       first stripe runs on random geometry.
     - serious
     - Registers live in the APB domain with defaults, and the core pulls them
       at the first record after a reset or a stripe_end.
     - ``apb``, ``apb_reset``, the four-state run after reset
   * - DR-7
     - A synchronous reset cannot pass a closed clock gate, so pointers behind
       a gate keep their power-up value.
     - serious
     - Every gate's enable includes the core reset, and valid bits and pointers
       stay on the free-running clock.
     - The four-state run after reset, gate-level runs from random and all-ones
       starts
   * - DR-8
     - A core reset mid-tile drops ``tvalid`` before ``tlast``, and a formatter
       that is not reset joins the cut tile to the next one.
     - minor
     - The integration notes state that the formatter takes ``rst_n``.
     - ``core_reset`` (no beat of the cut tile after the reset), the
       integration notes
   * - DR-9
     - Bypass priority written oldest first lets byp2 win over ``wr_q``, which
       already includes it, so an update is lost.
     - minor
     - Priority is ``wr_q``, then byp1, then byp2.
     - ``bypass``, the bank pipeline model
   * - DR-10
     - The first region table left a quarter of the L unassigned, gave the lanes
       too little area and the SRAM pairs too little width.
     - serious
     - Regions are sized from their units' synthesized area at 54%, and the
       outline is set from trial synthesis with halos included.
     - Trial placement with each region's utilization in its run record, the
       floorplan check in CI
   * - DR-11
     - SRAM inputs need 50 ps of hold plus 8 ps of uncertainty against about
       42 ps of clock to output at FF.
     - minor
     - SRAM clock pins hang on an early branch, and each bank channel keeps
       room for hold buffers.
     - FF hold after the clock tree, with the hold buffer count in the run
       record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A stripe with no shots in this copy's band sends no tile, so the next
       stripe has the same parity and the formatter cannot see the boundary.
       The last stripe of a job has no visible end at all.
     - serious
     - After each stripe's last tile, one beat with ``tlast`` set, zero data
       and the stripe's parity is sent, even for an empty stripe.
     - ``stripes``
   * - R2-2
     - A pass with a positive x offset moves a shot that starts left of the
       stripe into column 0, but x was unsigned and such a corner could not be
       sent.
     - serious
     - Bit 62 of a shot record is the sign of a 22-bit x. Pieces are clipped to
       the stripe after the offset.
     - ``seams``
   * - R2-3
     - An APB reset during the configuration pull abandons the handshake, so
       the core waits forever or captures registers that are being reset.
     - serious
     - The core keeps a pull-needed flag that only a completed capture clears,
       and issues the request again after the APB reset.
     - ``apb_reset``
   * - R2-4
     - Software needs several writes to change the offsets, and the pull can
       fall between them, so a stripe runs with half of the new set.
     - serious
     - Writes go to a staging set. A COMMIT write copies the whole set at once,
       and the core pulls only the committed set. STATUS.PENDING shows that the
       core has not taken it yet.
     - ``apb``
   * - R2-5
     - A geometry change for the next stripe reaches the last shot of the old
       stripe while it is stalled in the splitter, and its pieces are clipped
       with the new band.
     - serious
     - The pull starts only when every record ahead of the new stripe has been
       handed to the tile directory.
     - ``apb``

Clock gates for power, release 1.1
----------------------------------

The workload power of release 1.0.1 (``runs/power_split.rst``) showed the shot
input's record queue and the crossbar's X1 operation registers as the largest
arrays that a clock gate did not stop. Release 1.1 gives each queue entry and
each bank's X1 operation register an ICGx1 gate, whose enable is the core
reset or a write to that entry (for X1, any grant to that bank). The change
was reviewed by a reader who had no part in it, against the requirements and
the changed plan. The reader compared every port, every valid X1 operation
and every queue word read, cycle by cycle, between the old and the new RTL in
all twelve bench runs, and found them equal. No fault was shown. The rows
below are what the review raised.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The X1 operation register now keeps its last value on a cycle without
       a grant, and the bank copies its address into ``x2_addr`` on every
       cycle. A bank that used the address without ``x2_valid`` would act on
       a stale operation.
     - no fault
     - None needed. The register file reads only with ``x2_valid``, and the
       forwarding selects, the write and the clear return are each qualified
       by a valid bit further down. Only the idle register file's address
       pins change.
     - ``bypass``, ``random``, ``workload``; gate-level runs from random
       starts and all ones
   * - R3-2
     - A queue entry's gate is its load enable. Stuck open, the entry takes
       every beat, which the bench sees, so the gate is no mere power saver.
     - no fault
     - None needed. ``scan_en`` opens it only while shifting.
     - ``workload``, ``core_reset``, ``backpressure``, ``bypass``, ``random``
   * - R3-3
     - The pin register now feeds 1,024 queue flops behind gated leaves,
       whose clocks may arrive later than the pin register's, and the shot
       input's hold at FF had little room in earlier runs.
     - minor
     - Hold repair covers it, and the tree stage reports hold by endpoint.
     - FF hold in the sign-off run of release 1.1
   * - R3-4
     - The specification's counts of clock gates and of pins under the
       ``scan_en`` case analysis, and its scan order and clock tree sections,
       describe release 1.0.1.
     - minor
     - Counts and sections renewed from the release 1.1 run.
     - Specification, clocking and floorplan sections

Register file clock gates, release 1.2
--------------------------------------

Release 1.2 gates each register file's ``rclk`` and ``wclk`` with its own
port's enable, as an engineering change on the release 1.1 database
(specification, Register file clock gates). The changed plan, the RTL patch
and the modules it patches were reviewed against the requirements by a reader
who had no part in them, before the change was run on the full design. The
reader worked each case below from the kit's Liberty tables and release 1.1's
clock report after fill.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The wrapper's ICGx1 driving a 25 fF file clock pin and its wire gives
       about 385 ps of slew at SS and 237 ps at TT, over the kit's 320 ps
       limit and the 60 ps clock slew limit.
     - serious
     - The layout sizes both gates of each file to ICGx8DC, behind the
       branch's BUFx12. The RTL keeps ``ssa_clock_gate``, and the
       equivalence check takes the size as any other.
     - Sign-off slew and clock slew checks and ``equiv`` on the ECO's
       database; pin slews in the ECO's branch table
   * - R4-2
     - With ICGx1 the branch at FF would be 68 ps slower, more than any tap
       within 50 um can give back, and every file would fail input hold at
       FF by 30 to 62 ps.
     - serious
     - As R4-1. The ICGx8DC gates sit behind the branch's BUFx12, which
       then drives two gate inputs in place of two pins. No tap moves, and
       the branch grows by 4.6 to 16.9 ps at FF. Each file input under
       8.5 ps of hold slack, the lead rule's 5.5 ps and 3 ps for the routing
       after the repair, gets a delay cell.
     - FF hold of every file input in the ECO's sign-off run and branch table
   * - R4-3
     - A tap higher in the tree keeps the arrival but shares less of the
       clock path with the launching registers, which costs about 0.1 ps of
       hold for every picosecond that the tap moves up.
     - minor
     - No tap moves (R4-2), so each file's clock path leaves the tree where
       it did. A first layout that moved taps was dropped for this reason.
       The routed database is timed in each mode and corner, and the repair
       stage mends any endpoint that fails.
     - ECO timing sessions before and after, and the ECO's sign-off run;
       ``runs/eco_1.rst``
   * - R4-4
     - The lead is measured at ``rclk`` only, while the write inputs of
       every file are timed at ``wclk``, which now has a gate of its own. In
       seven files the worst hold of release 1.1 was at a write input.
     - minor
     - Arrival, lead and worst hold slack are reported for each pin.
     - The ECO's branch table
   * - R4-5
     - The ``scan_en`` case analysis holds 16 more SE pins, which widens it.
     - minor
     - The timing exceptions table gives the ECO's counts.
     - Specification, Timing exceptions; the ECO's timing audit
   * - R4-6
     - The two gates of a file leave the core reset out of their enables,
       against the rule that every gate's enable includes it (DR-7).
     - minor
     - The specification states the exception and its reason. A file holds
       no reset state, and both enables are flip-flops that the core reset
       clears.
     - ``core_reset`` on the patched RTL and the ECO's netlists; the
       four-state run on the ECO's netlist
   * - R4-7
     - A file gate's enable tied to 1 changes no port, since the macro still
       checks its own enables, so the mutant survives every bench run.
     - minor
     - An equivalent mutant, which the locked testbench cannot catch. The
       change's draw picked the read gate's enable inverted and the write
       gate's clock inverted, and the bench caught both, so no entry keeps
       the gates' module out of the draw. Under another draw the mutant
       would survive, and the README lists it.
     - The ECO configuration's mutant check
   * - R4-8
     - The power figures rest on the files' typical-only abstract view, with
       no condition on the enables.
     - minor
     - The specification marks them as estimates, and the ECO has its own
       power targets, measured by the same split on the workload's activity.
     - The ECO's power split
   * - R4-9
     - The signed-off database holds fill, so with every other cell locked
       the new gates would find no free site.
     - minor
     - The ECO starts from the recovered database before fill and fills
       afterwards.
     - The ECO's placement check, routed floorplan check and DRC
   * - R4-10
     - After the patch the wrapper's first line still said that both ports
       run on ``clk``.
     - minor
     - The patch rewords it.
     - None needed

The cases that did not fail: the enable's setup at an early gate at SS (about
300 ps to spare) and its hold at FF, glitches on the gated clock, the 128
zeroing writes after the core reset and the first access after it, a core
reset in mid-traffic, eviction's clear-reads and zero writes, the read data
held between reads, a read and a write of one word on one edge, scan shift
and the move from shift to capture, setup into the files and the read path
into ``rd_q`` at SS.
