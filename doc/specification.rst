Skiathos-SSA specification
==========================

Skiathos-SSA is the shot sorter and dose-tile accumulator of the mask writer's
data path. The ASIC carries eight copies, one for each group of beam-array
rows. A copy takes fractured shots on a 64-bit AXI4-Stream, cuts each shot into
per-tile pieces, rasterizes the pieces into 8-pixel row words in ``LANES``
parallel lanes, and adds the words with 8-bit saturation into eight two-port
SRAM banks. Closed tiles are read out in column, pass and row order on a
128-bit AXI4-Stream and cleared as they are read. An APB3 port on its own
100 MHz clock sets pass offsets and stripe geometry and reads the counters.

The block is closed flat on ASAP7 at 1.125 GHz (888.889 ps) with about 60,000
placed cells and eight fakeregfile_128x64 macros. What is seen at the ports and
registers is given in the interface document, which is the reference for
verification. This page explains how the block works and why it is built as it
is.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Job
   * - Shot input
     - ``ssa_shot_in``
     - Registers at the pins, a 16-entry record queue, the configuration copy,
       pass offsets
   * - Splitter
     - ``ssa_splitter``
     - Clips a shot to the band and the stripe and cuts it into at most four
       pieces, one a cycle
   * - Tile directory
     - ``ssa_tile_dir``
     - Eight slots keyed by {pass, group, column}; allocation, stall, close,
       the choice of the next tile to evict
   * - Dispatch
     - ``ssa_dispatch``
     - Two-entry piece queue for each lane, lane choice by free space
   * - Rasterizer lane
     - ``ssa_raster_lane`` x ``LANES``
     - Row and word walk, coverage, dose x xcov x ycov, rounding, word FIFO
   * - Arbiter and crossbar
     - ``ssa_bank_arbiter``, ``ssa_crossbar``
     - One grant per bank and per lane a cycle over the first two words of
       each lane FIFO, eviction first, two transport stages
   * - Bank
     - ``ssa_bank`` x 8
     - Read, forward, saturating add, write, clear, zeroing after reset
   * - Eviction
     - ``ssa_evict``
     - Tile order, clear-reads of two banks a cycle, output FIFO with credit,
       AXI4-Stream master
   * - Registers
     - ``ssa_apb_regs``
     - APB3 slave, staging and committed configuration, handshakes into the
       core, counters
   * - Wrappers
     - ``ssa_sram_2p``, ``ssa_clock_gate``, ``ssa_sync``, ``ssa_reset_sync``
     - The SRAM macro, ICGx1 clock gates, two-flop synchronizers and reset
       synchronizers

Shot input
----------

The shot pins go straight into a register, and ``s_axis_shot_tready`` comes from
a flip-flop that rises only while the 16-entry queue has room for the beat in
the pin register and one more. Behind the queue, a head register feeds the
offset stage, which adds the pass offset to the corner and drops empty shots
and shots of unused passes. The offset stage's output register is the
splitter's input. The pin register and the queue together never hold more than
16 records, so with the head register up to 17 accepted records wait ahead of
the offset stage, which is where SHOTS counts them.

The core's copy of the configuration is renewed at the first record after
``rst_n`` or after a stripe_end has left the offset stage. A pull-needed flag
holds the record at the head register. The copy is requested only once a record
waits there, the splitter is idle and the output register is empty, so every
record of the old stripe has reached the tile directory first. Only a completed
copy clears the flag.

Geometry
--------

All coordinates are in sixteenths of a pixel. A tile is 32 x 32 pixels, which
is 512 sixteenths on a side. The band of one copy is ``GROUPS`` tile rows high
(``GROUPS`` x 512 sixteenths), and the stripe is ``STRIPE_LEN`` sixteenths
long. A shot's corner is given relative to the band's top edge and the stripe
start, and its pass offset is added before anything else. x is 22-bit signed
and y 13-bit signed in the record, so a shot that lies partly left of the
stripe or above the band can still be sent, and the offset can move it in.
After the offset, x is 23 bits and y 17 bits wide.

The splitter clips the shot to [0, STRIPE_LEN) x [0, GROUPS x 512). Since
width and height are below 512, the clipped shot touches at most two tile
columns and two groups. The splitter emits its pieces in order of group, then
column, each in tile coordinates: x0 and y0 from 0 to 511, x1 and y1 from 1 to
512.

Tile words
----------

A tile holds 128 words of eight pixels. Word index w = row x 4 + column word,
where the column word is pixel x / 8. The bank of a word is w mod 8, and its
address in the bank is {slot, w[6:3]}. Each SRAM therefore holds 16 words of
each of the eight slots, and the 128 x 64 bit array is full.

A lane walks a piece's pixel rows from y0 / 16 to (y1 - 1) / 16, and within a
row the column words from x0 / 128 to (x1 - 1) / 128. For each pixel it needs
the covered sixteenths xcov and ycov (0 to 16). It forms dose x ycov once a
row, then one 13 x 5 bit product a pixel, and rounds:
inc = (dose x xcov x ycov + 128) >> 8. The lane emits one word a cycle with no
bubble between pieces.

A word is {slot, index, eight 8-bit increments}. Increments are never
negative, so saturating additions commute. Neither the lanes nor the two words
at a lane FIFO's head need an order between them.

Banks and the update pipeline
-----------------------------

Every cycle, each bank can take one operation: an update (read, add with
saturation, write back) or a clear-read for eviction (read, return the value,
write zero). The SRAM is the kit's two-port fakeregfile_128x64 with its read and
write ports on ``clk``. A read and a write of one address on one edge return
undefined data, and the pipeline never uses that data.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Edge
     - Stage
     - Work
   * - G
     - grant
     - The arbiter registers one requester for the bank, and the granted word
       is copied into the crossbar's lane register
   * - G+1
     - X1
     - Crossbar output register, beside the lanes
   * - G+2
     - X2
     - Bank input register, which drives the read address
   * - G+3
     - read
     - The SRAM samples the read address. Data is out about 240 ps later
       (218 ps typical plus 10% derate)
   * - G+4
     - RQ
     - ``rd_q`` takes the data. The forward selects are registered here from
       address compares made one stage earlier
   * - G+5
     - WQ
     - Forward mux, eight saturating 8-bit adds, into ``wr_q``, which drives
       the write port. A clear's value goes to the return register
   * - G+6
     - write
     - The write lands, six cycles after the grant

An update that reads at edge R misses the writes landing at R, R+1 and R+2.
Those values are held in ``wr_q``, ``byp1`` and ``byp2``, and the forward mux
takes the newest match first. Taking an older register first would lose the
newer update, which already includes the older one (review finding DR-9). The
loop from ``wr_q`` through the mux and the adds back into ``wr_q`` is one
cycle, and the bypass registers sit at the SRAM pins.

The forward selects are registered already decoded by priority, with a
fourth select for the SRAM data, so the loop's mux is a single AND-OR level.
A clear writes zero whatever data it carries, and its return register is
gated, so it holds its last value while ``ret_valid`` is low.

After ``rst_n`` each bank writes zero to all 128 words through ``wr_q``, which
takes 128 cycles. ``s_axis_shot_tready`` rises only after every bank has
finished. With the reset synchronizer's two edges and the input's ready
flip-flop, that is the 131st ``clk`` edge after ``rst_n`` rises.

Arbitration
-----------

The eviction unit is granted at once on its two banks, 2k mod 8 and 2k mod 8 +
1 for beat k, and it issues only against free space in its output FIFO. The
bank pipeline therefore never stalls. On the other banks, each bank first
grants round robin among the lanes whose first FIFO word targets it. A bank
that is still free then grants round robin among the lanes not yet granted
whose second word targets it. A lane gets at most one grant a cycle.

Each bank keeps one round-robin pointer, shared by both phases, which moves
past the lane it granted. Eviction does not move it. The grant is registered
as a one-hot select, and the popped word is copied into the crossbar's register
for its lane on the same edge.

The second word matters while eviction runs. A lane on one-word pieces
alternates banks b and b+4, and with eviction on bank b it would wait every
other cycle with only the first word visible (review finding DR-3).

Tile lifecycle
--------------

A slot is free, open, closed or evicting, and carries the stripe parity it was
opened in. Each slot counts its pieces that a lane has not finished and its
words that wait in lane FIFOs. A slot is drained when both are zero. A lane
reports a piece done in the same cycle as it pushes the piece's last word, so
the counts never pass through zero while work is on its way.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Directory action
   * - Piece, open slot with its key and the current parity
     - The piece takes that slot
   * - Piece, no such slot
     - The lowest free slot is opened for it. With none free, the splitter and
       the shot stream stall. If all eight slots are open, DIR_OVERFLOW is set
       and the stall lasts until ``rst_n``
   * - Piece for a closed column of this stripe
     - Dropped and counted
   * - Marker C
     - Open slots of this stripe with column C or lower become closed
   * - stripe_end
     - Waits while a slot of the older stripe or its end packet remains. Then
       every open slot closes, the parity flips and the closed-column mark is
       cleared
   * - Eviction
     - Takes the least closed slot by {older stripe first, column, pass,
       group}, once it is drained. The slot is free after its last clear-read
       is granted, and a new tile's words are granted only after that

The end packet of a stripe is sent when no slot of that stripe remains, so it
follows the stripe's last tile, and it is sent for a stripe with no tile too
(second review, R2-1). While an end packet is pending, only slots of the ended
stripe may be taken for eviction. The eviction unit takes its next tile in the
same cycle as it issues the last clear-read of the previous one, and without
this rule a drained tile of the new stripe could slip in ahead of the end
packet. The tile lifecycle model found this case.

The directory registers the lanes' push, done and grant reports before it
counts them, so push and done of a piece's last word arrive together and a slot
never looks drained early. The eviction choice is an eight-way minimum over two
register stages, so the offered slot is two cycles old. That is safe, because a
slot closed later always has a higher column, and a slot already taken is no
longer closed.

Eviction
--------

The eviction unit issues 64 clear-reads for a tile, one a cycle, beat k to
banks 2k mod 8 and 2k mod 8 + 1 at address {slot, k / 4}. Each clear-read takes
a credit of the ten-entry output FIFO, which comes back when its beat leaves
the FIFO for the output register. A credit takes nine cycles to return, so ten
entries keep the output at one beat a cycle. A clear-read comes back on its two
banks five edges after its grant edge, and a six-stage delay line in the
eviction unit carries the beat number, the key and the end flag alongside it.
The slot is freed when beat 63 is issued. The end packet travels the same delay
line, so it stays in order behind the tile.

With ``PASSES`` x ``GROUPS`` at most 4 and markers sent as the interface
requires, at most two columns are open at once, which is eight tiles.

Configuration
-------------

The configuration registers live in the APB domain and take their reset values
from ``apb_presetn``. Software writes a staging set and makes it current with
a COMMIT write, which copies the whole set in one ``apb_pclk`` cycle (R2-4).
The core keeps its own copy, which it renews at the first record after
``rst_n`` or after a stripe_end. It sets a pull-needed flag at those points,
and only a completed copy clears it (R2-3). The first record of the new stripe
waits until every record ahead of it has been handed to the tile directory, so
the old stripe's last shot is never clipped with the new geometry (R2-5).

The copy is a toggle request from the core, synchronized into ``apb_pclk``.
The APB side copies the committed set into a holding register, clears
PENDING and toggles an acknowledge back. The core loads the holding register
when it sees the acknowledge, and the register is stable by then, so the
crossing is a qualified one. Counter reads use a second toggle handshake in the
other direction, with the counter value held in the core domain.

Clocks, resets and modes
------------------------

``clk`` clocks everything but the APB slave. ``apb_pclk`` (100 MHz) is
asynchronous to it. ``rst_n`` is asserted asynchronously and leaves through
``ssa_reset_sync``. Every other flip-flop resets synchronously, because the
ASAP7 scan flip-flops have no asynchronous reset. ``s_axis_shot_tready`` and
``m_axis_tile_tvalid`` are each a flip-flop ANDed with the synchronized
reset, so they fall as soon as ``rst_n`` is asserted.

Both sides' handshake flip-flops are reset by either reset, each synchronized
into its own clock, so the toggles always restart together (DR-5). If an APB
reset cuts a configuration copy, the core issues the request again once the
reset has ended.

A side must not reset its own toggle while the other side is still running,
because the other side would see the reset as a toggle. Each side therefore
freezes while its own reset or the other side's synchronized reset status is
set, and resets its toggles only while the other side is frozen too. The core
side holds its frozen state after ``rst_n`` until it has seen the APB side
freeze, and the APB side follows the core's status one cycle late. Both restart
at zero together. This needs ``clk`` to be the faster clock, so that the core
freezes within one ``apb_pclk`` cycle.

The bounds in the interface follow from these steps. STATUS.CORE_RESET is the
core's frozen state seen through a two-flop synchronizer on ``apb_pclk``, so it
is set at most one ``clk`` and two ``apb_pclk`` cycles after ``rst_n`` is
asserted, 21 ns at the rated clocks. After the release, the reset synchronizer
takes two ``clk`` cycles and the frozen state one more, and the status falls
two ``apb_pclk`` cycles later, 23 ns in all. A reset shorter than 31 ns ends
before the core has seen the APB side freeze, which takes one ``apb_pclk``
and two ``clk`` cycles after the status rises, so the status then falls at
most 54 ns after the assertion. The APB side leaves its link reset one
``apb_pclk`` cycle after the status falls and the core two ``clk`` cycles after
that, at most 35 ns after the release or 66 ns after the assertion. After an
APB reset alone, the link restarts at most 32 ns after the release, which is
two ``apb_pclk`` cycles in the reset synchronizer, one more, and two ``clk``
cycles.

A counter read toggles its request at the end of the setup phase. The core
sees it after two ``clk`` edges and answers on the third, the answer crosses in
two ``apb_pclk`` edges, and ``apb_pready`` rises on the next, which makes three
wait states. Each ``apb_pclk`` edge that falls within the core's three cycles
adds one, up to three while ``clk`` is the faster clock. A read that starts in
the first cycle after STATUS.CORE_RESET falls waits one more cycle for the APB
side's link reset. After ``apb_presetn`` rises, the reset synchronizer holds
every access for up to two cycles, and a core read can wait one more for the
link.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Reset
     - What it clears
   * - ``rst_n``
     - The pipeline, the tiles, the counters, the core's copy of the
       configuration, the core side of both handshakes
   * - ``apb_presetn``
     - Staging and committed sets, PENDING, the APB transfer state, the APB
       side of both handshakes
   * - Neither
     - The holding registers of both handshakes, which are always written
       before they are read

In ``scan_shift`` mode, ``test_mode`` and ``scan_en`` are 1, and ``clk`` and
``apb_pclk`` each run at 100 MHz. Chains 0 to 6 hold the core's flip-flops,
balanced, and chain 7 holds the APB domain's, so no chain crosses a clock.
While ``test_mode`` is 1 the reset synchronizers pass their reset input
straight through. Clock gates are ICGx1 cells with SE on ``scan_en``, on the
lane pipelines, the bank data stages, the eviction FIFO data, each entry of the
record queue and each bank's X1 operation register in the crossbar. Every
gate's enable includes the core reset, and valid bits and pointers stay on the
free-running clock, so a synchronous reset always reaches them (DR-7). Since
release 1.2 each register file's two clock pins also have a gate each, an
ICGx8DC in the layout, with SE on ``scan_en`` and without the reset in their
enables (Register file clock gates, below).

Timing exceptions
~~~~~~~~~~~~~~~~~

Both modes bound the asynchronous resets and the crossings between ``clk``
and ``apb_pclk`` to one period of the clock that they enter, with
``set_max_delay -ignore_clock_latency``, and drop their hold check with
``set_false_path -hold``. Neither mode has a multicycle path, a minimum delay,
a disabled arc or a clock group. Clock groups would remove the bounds on the
crossings, so a path between the two clocks that no exception names stays
timed and fails. The endpoint counts are those of the sign-off runs of
``release-1.1`` and ``release-1.2``, which agree, for each exception alone, and
a bound covers the same endpoints as the hold cut that goes with it. The pins
that a case analysis holds were counted on the final database of
``release-1.2``.

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 46

   * - Exception
     - ``func``
     - ``scan_shift``
     - Reason
   * - ``set_case_analysis`` on ``test_mode``
     - 0, 12 pins
     - 1, 12 pins
     - Test mode is off in functional use and on while shifting. It gates
       the eight ``scan_out`` ports and selects the bypass of both reset
       synchronizers
   * - ``set_case_analysis`` on ``scan_en``
     - 0, 12,620 pins
     - 1, 12,620 pins
     - Shift enable, on the SE pins of the 12,483 scan flip-flops and the 137
       clock gates, 16 of them on the register files' clocks
   * - ``set_false_path -setup`` from ``scan_in[*]``
     - 8 endpoints
     - none
     - With ``scan_en`` at 0 no flip-flop samples SI, but the SDFH setup arcs
       from SI do not depend on SE, so the 4.5 ns scan input budget would be
       timed against the core period. The hold check from ``scan_in`` stays
   * - Bound and hold cut from ``rst_n``
     - 888.889 ps, 3 endpoints each
     - 10 ns, 1,070 endpoints each
     - Asserted at any time and released through ``ssa_reset_sync``, which
       makes the release safe. In functional mode it reaches only the
       synchronizer's two flip-flops and its bypass. In scan shift it passes
       the synchronizer and reaches the flip-flops that the core reset clears
       and the two outputs that it gates, and the tester holds it still
   * - Bound and hold cut from ``apb_presetn``
     - 10 ns, 3 endpoints each
     - 10 ns, 511 endpoints each
     - As ``rst_n``, for the APB domain
   * - Bound and hold cut from ``apb_pclk`` to the first stages of
       ``u_apb_reset_seen``, ``u_pull_ack_seen`` and ``u_read_request_seen``
     - 888.889 ps, 3 endpoints each
     - 10 ns, 3 endpoints each
     - The first stage of a toggle synchronizer may sample a changing value
   * - Bound and hold cut from ``pull_hold`` and ``read_index`` to ``clk``
     - 888.889 ps, 187 endpoints each
     - 10 ns, 187 endpoints each
     - The held configuration and counter index stay still until their
       toggle has crossed
   * - Bound and hold cut from ``clk`` to the first stages of
       ``u_core_reset_seen``, ``u_read_ack_seen`` and
       ``u_pull_request_seen``
     - 10 ns, 3 endpoints each
     - 10 ns, 3 endpoints each
     - As the core side's synchronizers
   * - Bound and hold cut from ``read_hold`` to ``apb_pclk``
     - 10 ns, 32 endpoints each
     - 10 ns, 32 endpoints each
     - The held counter value stays still until the read toggle has crossed
   * - Path exceptions in all
     - 13, with 470 endpoints
     - 12, with 3,612 endpoints
     - A bound and its hold cut count as two

The sign-off run of ``release-1.1`` counts 29 exceptions, the 25 path
exceptions of both modes and the four case analyses. Its 4,082 excepted
endpoints are the sum of the endpoints of every path exception over both
modes, and an endpoint under a bound and its hold cut counts twice. The resets
give 3,174 of them, almost all in scan shift, the held registers of the
crossings 876, the synchronizers' first stages 24 and the scan inputs 8.
Counted once, the exceptions cover 239 endpoints in ``func`` and 1,806 in
``scan_shift``. The run timed 51,831 endpoints, 25,908 in ``func`` and 25,923
in ``scan_shift``. The change of release 1.2 adds the 16 gates' enable
checks in each mode, so its sign-off run times 51,863 endpoints with the same
29 exceptions and 4,082 excepted endpoints. Each run records the endpoints of
each exception in its timing audit, and an exception that widens shows in its
record check.

Floorplan
---------

The outline is an L inside a 3:2 bounding box. The notch in the northeast
corner, a third of the width and half of the height, is left for the
formatter, which abuts the tile output pins on the notch's inner vertical
edge. The shot input enters on the west edge, and the APB, scan, clocks and
resets on the south edge.

The size of the L was derived from the synthesis figures, as review finding
DR-10 asks. Each region is given its units' cell area at 54% utilization,
and the SRAMs with their halos count at their full area, since the
utilization leaves them out. Every flop counts at the size of the SDFH scan
flop that replaces it in the scan stage, so the L keeps its utilization once
scan is in. The floorplan stage (``flow/floorplan.tcl``) searches the die
width in steps of two sites (0.108 um), with the height at two thirds of the
width rounded to whole pairs of rows (0.54 um), and takes the first box whose
L has rows for the sum. At RTL freeze the cells came to 8,671.9 um2, which needs
16,059.1 um2 of rows at 54%, and the eight SRAMs with their halos take
3,846.6 um2.

In the layout database the die is the rectangle. The notch inside it is
blocked for cells, for wires and vias on every layer and for the power grid,
because the formatter will sit there and the die box alone would not keep the
block out. Rows that would reach the notch stop one core margin (1.08 um)
short of its west edge. The abstract that goes with the hand-off views must
show the L, so that the chip sees the notch as free. The views stage
(``flow/views_lef.tcl``) writes it with the bounding box as its size,
obstructions over the L on M1 to M9 and none in the notch.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

RTL freeze was declared with the first full pass to GDS (run ``route-3``).
The outline is fixed from then on and never grows, and the floorplan check
holds every placed layout to its die size. A later RTL change needs a reason
from a report, a review or a failing test, and it must fit the outline below.

Coordinates are in um from the die's southwest corner. The notch's west edge
lies a third of the width in from the east edge, on the 0.054 um site grid,
and its south edge half the height down from the north edge, on the 0.27 um
row grid. The core lies one core margin inside the die and the notch.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - Die
     - Core
   * - Southwest
     - (0.000, 0.000)
     - (1.080, 1.080)
   * - Southeast
     - (192.456, 0.000)
     - (191.376, 1.080)
   * - East end of the notch's south edge
     - (192.456, 64.260)
     - (191.376, 63.180)
   * - Elbow
     - (128.304, 64.260)
     - (127.224, 63.180)
   * - North end of the notch's inner edge
     - (128.304, 128.520)
     - (127.224, 127.440)
   * - Northwest
     - (0.000, 128.520)
     - (1.080, 127.440)

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - Bounding box
     - 192.456 x 128.520 um. The ratio is 1.497, since the height is
       rounded to whole pairs of rows
   * - Notch
     - 64.152 x 64.260 um, from (128.304, 64.260) to (192.456, 128.520)
   * - L area
     - 20,612.0376 um2
   * - Core area
     - 19,923.39504 um2, the 190.296 x 126.360 um core box less
       64.152 x 64.260 um at the elbow
   * - Rows
     - 468 rows of 0.27 um, 230 across the whole core width and 238 above
       the elbow, which end at x = 127.224

Regions
~~~~~~~

The floorplan stage divides the core's L into six regions. The front end
and the APB slave share the west strip, whose width is their combined area
over the core height, with the APB slave in its south corner near its pins.
The eviction strip runs down the notch's inner edge from the top of the core
to the elbow, so the tile output registers sit at their pins. Banks 0-3 lie
west of it in the upper leg, at least 58 um wide for two SRAM pairs, and
banks 4-7 take the quadrant under the notch. The lanes, with the arbiter and
the crossbar, fill the lower leg between the west strip and the elbow. If
banks 0-3 needed less width, the lanes would also take the upper leg's west
middle, but at RTL freeze banks 0-3 reach the west strip.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 14 14

   * - Region
     - Units
     - Box (um)
     - Area (um2)
     - Planned (um2)
   * - Front end
     - ``ssa_shot_in``, ``ssa_splitter``, ``ssa_tile_dir``,
       ``ssa_dispatch``
     - (1.080, 37.759) to (39.008, 127.440)
     - 3,401.4
     - 3,401
   * - APB
     - ``ssa_apb_regs`` and the reset synchronizers
     - (1.080, 1.080) to (39.008, 37.759)
     - 1,391.2
     - 1,391
   * - Lanes
     - The lanes, the arbiter, the crossbar and every other cell
     - (39.008, 1.080) to (127.224, 63.180)
     - 5,478.2
     - 5,119
   * - Banks 0-3
     - Banks 0 to 3 with their SRAMs
     - (39.008, 63.180) to (102.738, 127.440)
     - 4,095.3
     - 4,231
   * - Eviction
     - ``ssa_evict``
     - (102.738, 63.180) to (127.224, 127.440)
     - 1,573.5
     - 1,573
   * - Banks 4-7
     - Banks 4 to 7 with their SRAMs
     - (127.224, 1.080) to (191.376, 63.180)
     - 3,983.8
     - 4,231

The planned area is the units' area at 54% utilization. The six boxes tile
the core's L exactly. The quadrant under the notch is fixed by the outline,
and banks 0-3 are bounded by the west strip, so the lanes take the area the
banks leave. The regions are not fences for the placer. They place the SRAMs
and the pins, and detailed placement reports the utilization of each.

SRAMs
~~~~~

Each group of four banks sits side by side across its region as two
mirrored pairs, one pair in each half of the region. The SRAM's pins lie
along one long edge, the west edge in R0. The west SRAM of a pair is
mirrored (MY) and the east one stays in R0, so both face a channel of about
11 um between them. The bank logic is placed in that channel at the pins,
which keeps the bank loop and the read path into ``rd_q`` short. The SRAMs
are centred in their region's height, with x on the site grid and y on the
0.048 um M4 pitch, so that their M4 pins stay on track.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Bank
     - Orientation
     - Lower left (um)
     - Pins face
   * - 0
     - MY
     - (41.148, 78.528)
     - East
   * - 1
     - R0
     - (60.372, 78.528)
     - West
   * - 2
     - MY
     - (73.008, 78.528)
     - East
   * - 3
     - R0
     - (92.232, 78.528)
     - West
   * - 4
     - MY
     - (129.384, 15.312)
     - East
   * - 5
     - R0
     - (148.770, 15.312)
     - West
   * - 6
     - MY
     - (161.460, 15.312)
     - East
   * - 7
     - R0
     - (180.846, 15.312)
     - West

An SRAM is 8.360 x 33.600 um. Its halo is a placement blockage 2.16 um wide
all round, and the rows are cut around SRAM and halo before the tap cells go
in.

Pins
~~~~

Pins sit 0.384 um apart, each on a track of its layer, and reach 0.2 um into
the die. Neighbouring pins alternate between two layers, M4 and M6 on the
vertical edges and M5 and M7 on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 38 12 20

   * - Interface
     - Pins
     - Edge
     - Layers
     - Span (um)
   * - Shot input
     - 66
     - West, centred on the die's height
     - M4, M6
     - y 51.840 to 76.832
   * - Tile output
     - 148
     - The notch's inner vertical edge at x = 128.304, centred above the
       elbow. The pins reach west from the edge into the die
     - M4, M6
     - y 68.160 to 124.640
   * - APB, with ``apb_pclk`` and ``apb_presetn``
     - 83
     - South, in the APB slave's corner
     - M5, M7
     - x 2.112 to 33.624
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 18
     - South, east of the APB pins
     - M5, M7
     - x 35.520 to 42.080
   * - ``clk``, ``rst_n``
     - 2
     - South, under the middle of the lanes
     - M5, M7
     - x 81.600 to 82.016

The supply pins are the M9 straps of the power grid.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Layer
     - Shapes
     - Width and pitch (um)
   * - M1, M2
     - Rails along the rows
     - 0.018, along every row edge
   * - M5
     - Straps
     - 0.120, a pair every 5.4
   * - M6
     - Straps
     - 0.288, a pair every 5.4
   * - M7
     - Straps that only join M6 to the mesh above
     - 0.544, a pair every 21.6
   * - M8, M9
     - Mesh, the block's supply pins on M9
     - 1.600, a pair every 10.8
   * - M5 over the SRAMs
     - Straps across the SRAM's M4 supply bars, joined to the core's M6
     - 0.120, a pair every 1.08

The SRAM's supply pins are M4 bars across the whole macro, so the grid over
each SRAM adds M5 straps at 1.08 um that cross every bar and meet the core
grid's M6. The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9
vias a cut pitch of 0.114 um, because the default via arrays break the V6
and V8 spacing rules of the kit's rule deck. The other layer pairs take the
default vias.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7 in the flow, and M1 is left to the cells' pins.
Clock nets route on M4 to M7. M8 and M9 carry the power mesh alone, and no
signal pin or net may lie above M7. Global routing holds back 50% of the
capacity on M2, 40% on M3 and 15% on M4 to M7. M2 and M3 carry the cells' pin
access, and crowding them slows detailed routing most.

Clock tree
~~~~~~~~~~

``clk`` and ``apb_pclk`` each get a tree from their pins on the south edge.
Leaves hold at most 20 registers within 25 um, because leaf wires with the
default 50 um put the shot input registers at the west edge well behind the
mean arrival. The leaf buffers of the ungated trees are BUFx4, and the root,
the levels above the leaves and the trees below the clock gates are BUFx8.
The tree builder adds no dummy loads. The ICGx1 clock gates hang on the
``clk`` tree, and each gate drives a tree of its own.

The sizes come from the workload's power. Release 1.0.1 built the trees of
BUFx12 alone, and its clock buffers drew 8.5 mW of the standard cells'
24.8 mW, half of it their own internal power (``runs/power_split.rst``).
Smaller buffers are slower, so the insertion delay grows, but the leaves stay
well inside the 60 ps clock slew limit at TT.

The tree builder would put the SRAMs on a tree of their own, far ahead of the
registers that launch into them. Their clock pins are therefore taken off
``clk`` before the tree is built. Afterwards each SRAM gets a BUFx12 in the
channel beside its clock pins, and its input taps the ungated tree, the part
reached from ``clk`` through buffers only. The tap is chosen so that the
fast-corner arrival at the SRAM's clock pins comes out about 25 ps ahead of
the earliest register that launches into it. The SRAM thus leads its launching
registers, which gives its inputs room for their 50 ps hold (DR-11). Each bank
channel also keeps room for hold buffers. Since release 1.2 the BUFx12 drives
the file's two clock gates, and each gate drives one clock pin.

Trunks, the clock nets that drive no register, get double spacing on M4 to
M7. The tree stage also gives them double width, which global routing
reserves, but detailed routing routes them at the default width, because the
kit's M2 to M7 take rectangles only and a wide wire breaks that rule where it
meets a via. Up to the tree the clocks are
ideal. Once the tree stands, the stage reads the constraints again, so the
port budgets count from the registers' mean clock arrival.

Register file lead after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A file's lead is how far its clock pin's early arrival at FF comes ahead of
the earliest register that launches into it. A branch that becomes d ps
slower moves the file's early clock arrival, on which the lead is measured,
by 0.95d, and its late arrival, which the hold check uses, by 1.05d. A lead
cut by x therefore costs 1.105x of slack, and a file with lead L and worst
input hold slack S keeps its hold down to a lead of L - S / 1.105. We add
5 ps to that for the lead that a file needs. The check already holds the 8 ps
hold uncertainty, 5% OCV on the clock and data paths and the pessimism
removal on their shared tree, but the derates scale delays and not the
file's 50 ps hold, which comes from a view at typical only. The 5 ps are a
tenth of it. A file's lead covers its hold when it is at least the lead
needed, which is to say when its worst input hold slack is at least 5.5 ps.

Since release 1.2 the read inputs (``ren_in``, ``raddr_in``) are timed at
``rclk`` and the write inputs (``wen_in``, ``waddr_in``, ``wdata_in``) at
``wclk``, and each pin has a gate of its own, so the lead is given for each
pin. The clock gates made the files' pins 4.6 to 16.9 ps later at FF than in
release 1.1, and the leads shorter, and 80 file inputs got a delay cell in
the ECO's repair stage, which gives one to every file input under 8.5 ps of
hold slack. The figures are those of run ``release-1.2``, from the ECO's
timing sessions at FF on the final database, one mode and corner a session
as the sign-off times them. In every bank the worst hold slack is at a
``wclk`` input.

.. list-table::
   :header-rows: 1
   :widths: 8 13 13 16 18 16 16

   * - Bank
     - ``rclk`` lead (ps)
     - ``wclk`` lead (ps)
     - Worst hold slack (ps)
     - At pin
     - ``wclk`` lead needed (ps)
     - Delay cells
   * - 0
     - 38.4
     - 39.6
     - 33.9
     - ``wdata_in[58]``
     - 13.9
     - 0
   * - 1
     - 38.5
     - 27.8
     - 16.8
     - ``wdata_in[54]``
     - 17.6
     - 0
   * - 2
     - 20.8
     - 22.0
     - 14.5
     - ``wdata_in[60]``
     - 13.9
     - 0
   * - 3
     - 6.0
     - 4.3
     - 9.5
     - ``waddr_in[4]``
     - 0.7
     - 4
   * - 4
     - 24.5
     - 17.0
     - 9.8
     - ``waddr_in[4]``
     - 13.1
     - 2
   * - 5
     - -2.4
     - 1.4
     - 7.5
     - ``wdata_in[14]``
     - -0.4
     - 50
   * - 6
     - 49.6
     - 30.6
     - 20.9
     - ``wdata_in[47]``
     - 16.7
     - 0
   * - 7
     - 2.1
     - 13.7
     - 8.2
     - ``wdata_in[61]``
     - 11.3
     - 24

Bank 5 has the shortest margin: its ``wclk`` lead of 1.4 ps is 1.8 ps more
than it needs, against 3.0 ps in release 1.1. Bank 5's ``rclk`` now arrives
2.4 ps after its earliest launching register, and its read inputs still hold
with 20.0 ps, because their paths are longer. Setup into the files at SS
keeps at least 396 ps of slack, the read path into ``rd_q`` at least 534 ps,
and the gates' enables at least 333 ps of setup at SS and 79 ps of hold at
FF. The figures hold for this run's placement and routing only, and are
worked out again from every routed run (``eco/rf_clock_gate/branches.py``
sets release 1.1's recovered database and the change's final database side
by side).

Register file clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 changes the register files' clocks as an engineering change on
the signed-off release 1.1 database. The files' clock pins draw power on
every rising and falling edge, whatever ``ren_in`` and ``wen_in`` are. By the
files' abstract Liberty view, that pin power was about half of the block's
sign-off power on the sustained workload in release 1.1
(``runs/power_split.rst``), and the read and write enables are high in 39 to
42% of the cycles there. The view is typical only and has no condition on
the enables. These figures, and the savings below, are therefore estimates.

Each file's ``rclk`` now comes from an ICG enabled by the read enable, the
bank's ``x2_valid``, and its ``wclk`` from a second ICG enabled by the write
enable, ``wr_q_valid``. Both gates are ``ssa_clock_gate`` instances in the
register file wrapper, with SE on ``scan_en``. The macro keeps its enable
pins, and a gated edge and a disabled access give the same result.
The zeroing after reset writes through ``wr_q`` with ``wr_q_valid`` set, so
each of its 128 writes gets its edge. An eviction read is a read like any
other, and its clearing write sets ``wr_q_valid``. In ``scan_shift`` mode SE
opens both gates. The files are outside the scan chains, and their enables
come from chain flip-flops. The shifted data may therefore read and write
them.

These two gates are the exception to the rule that every gate's enable
includes the core reset (DR-7). That rule lets a synchronous reset reach the
flip-flops behind a gate. A file holds no reset state, and its enables are
themselves cleared by the core reset, so the gates stay closed in reset.

Both enables come from flip-flops on the ungated tree, and each gate's
latch takes its enable while ``clk`` is low. The gate's clock arrives ahead
of the registers, by the file's lead and the gate's delay, and the enable
must reach the gate that much earlier than a register's input. The path is
one flip-flop and a short wire in the bank channel, and it keeps several
hundred picoseconds at SS.

The change is made on the recovered, routed database, before fill, and the
rest of the layout stays where it is. In release 1.1 each file hangs on a
BUFx12 in the channel beside its clock pins, and the buffer's input taps
the ungated tree. The buffer and its tap stay, and no net of the tree
changes. The buffer now drives the file's two gates, which sit beside it,
each driving one pin. The wrapper's ICGx1 would drive a 25 fF clock pin and
its wire with about 385 ps of slew at SS, over the kit's 320 ps limit. The
layout therefore sizes both gates to ICGx8DC. The gate adds its delay to the
branch, less what the buffer gains by driving two gate inputs in place of two
pins. The equivalence check takes the gate's size as it takes any other.

The gates take hold from the files' inputs. The ECO times each mode at SS
and FF on its routed database, one session a mode and corner as the sign-off
does, and gives a delay cell to each file input under 8.5 ps of hold slack.
That is the lead rule's 5.5 ps (Register file lead after routing) and 3 ps
for the routing after the repair, which can move the inputs that it leaves
alone. Any other endpoint that misses hold gets a delay cell as well, and one
that misses setup stops the stage. In release 1.2 only file inputs needed
one.

Earlier layouts did otherwise (``runs/eco_1.rst``). Moving the branch
to an earlier tap shares less of the clock path with the launching
registers, so the hold check loses pessimism removal even at an equal
arrival. Hanging the gates straight on the tap, in the buffer's place, left
the weak leaf buffers to drive the stubs, and some files came out later.
Routing the trunks again also moved the clocks of the registers below them.

On the sustained workload of run ``release-1.2``, the files' Liberty power
fell from 49.58 mW in release 1.1 to 20.95 mW and the block's sign-off power
from 93.70 mW to 65.06 mW, both estimates on the files' abstract view. The
standard cells draw 20.11 mW, as before. The 16 gates' 0.15 mW is made up by
the branch buffers, which now drive two gate inputs in place of two pins
(``runs/power_split.rst``).

Scan chains
~~~~~~~~~~~

There are eight chains, each from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 hold the core's flops, balanced to within one flop, and chain 7
holds the ``apb_pclk`` domain's flops. The flops become SDFH cells after the
grid stage, and the chains are stitched by location after detailed placement
(``flow/scan_stitch.tcl``). The core's flops are split from west to east into
seven strips of equal count. Each chain runs up the west half of its flops
and back down the east half in bands six rows high, so it starts and ends on
the south side near the scan pins.

A synchronizer's first stage travels with its second stage, so it feeds only
that stage and never ends a chain. SDFH has only an inverted output, so a
chain of odd length ends on an inverter. Each ``scan_out`` is driven through
an AND gate with ``test_mode``, which replaces the tie low of the RTL, and a
BUFx4 beside the pin.

Once the clock tree stands, the clock tree stage stitches the core's chains
again (``flow/scan_order.tcl``). A step of a chain from one flop to the next
meets shift hold by itself when both hang on one leaf. A step from one leaf to
another costs hold at FF: the second leaf's late arrival against the first
one's early arrival, less the early and late difference of the tree that both
share, which the timer removes again. The flop's clock-to-output of about
28 ps at FF covers about 4 ps of such a cost, after the SI hold time, the
8 ps of hold uncertainty and the repair margin.

The stage therefore walks all the core's flops at once, leaf by leaf, and cuts
the walk into chains 0 to 6 of balanced length. A leaf's flops follow one
another, and a chain changes leaf about once in ten flops. The walk takes the
leaves in bands of falling late arrival at FF, 10 ps wide, and in each band
goes to the nearest leaf whose step costs at most 4 ps, or else to the
cheapest. Chain 7 keeps its flops and is walked alone in the same way. The
chains are 5 to 9 mm long, against 4 to 6 mm when each chain kept the flops
of its strip, and the hold buffers on scan inputs fall from 1,388 in release
1.0.1 to 76 in run ``release-1.1``. The final chain list is
``reports/4_1_scan_chains.txt``, which the shift check of the routed netlist
reads.

Vt recovery
~~~~~~~~~~~

After detailed routing, the recovery stage raises cells from SLVT to LVT or
RVT and from LVT to RVT where slack allows. It times each mode at SS, FF and
TT in a session of its own, with that corner's Liberty alone, as the sign-off
does, and it guards setup and hold at SS and FF. A swap is put back if it
takes an endpoint below the smaller of its slack before recovery and its
check's margin (25 ps for setup, 5 ps for hold), and no check may lose worst
slack. A swap is also put back if it takes the slew at any pin over 315 ps,
the kit's 320 ps limit less 5 ps, or a pin already over that before
recovery above its slew then; the swap's cell is blamed when it sits on the
pin's net or on a net into the net's driver. The sessions' slews equal the
sign-off's, which checks every pin against 320 ps. TT is timed for the report
only. Cells on clock nets, the clock gates and the register files keep their
masters. The Vt shares are counted by instance without tap, fill and decap,
and the slacks are the worst func slacks. Both columns come from the recovery
stage's report of run ``release-1.1``, and its sign-off agrees with the after
column to 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before recovery
     - After recovery
   * - SLVT
     - 20.0%
     - 3.1%
   * - LVT
     - 33.6%
     - 17.3%
   * - RVT
     - 46.4%
     - 79.7%
   * - Setup at SS (ps)
     - 25.0
     - 25.1
   * - Setup at FF (ps)
     - 309.3
     - 311.3
   * - Setup at TT (ps)
     - 228.5
     - 230.3
   * - Hold at SS (ps)
     - 26.0
     - 27.8
   * - Hold at FF (ps)
     - 5.1
     - 8.4
   * - Hold at TT (ps)
     - 14.6
     - 17.0

Floorplan check
~~~~~~~~~~~~~~~

The floorplan check (``scripts/check_floorplan.py``) holds every floorplanned
and placed layout to this section. It checks the 3:2 outline and the notch's
size and corner, and that the notch has no rows, cells or supply shapes and
is blocked on every routing layer. It checks that each SRAM is in R0 or MY
with its halo and lies inside the L, and that the cells fill the L's free
rows at 54% within three points. It also checks the pins' edges and layers,
that nothing above M7 carries a signal, and that all eight chains reach their
``scan_out`` pins with every scan flop on them.

Sustained workload
------------------

The throughput target is an average of 0.7 updated words per cycle per lane,
2.8 a cycle with four lanes, on this workload:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Geometry
     - GROUPS 2, PASSES 2, STRIPE_LEN 24 columns (12,288 sixteenths)
   * - Pass offsets
     - pass 0 (0, 0); pass 1 (x +40, y -24) sixteenths
   * - Shots
     - For each column, 80 shots whose corner lies in that column after the
       offset, sorted by x, pass 0 or 1 at random, y uniform over the band
       after the offset, width and height uniform from 64 to 255 sixteenths
       (4 to 16 pixels), dose uniform from 1 to 255
   * - Markers
     - Marker c after the shots of column c, one stripe_end after column 23
   * - Output
     - ``m_axis_tile_tready`` held at 1
   * - Figure
     - Increase of WORDS over LANES x core cycles, from the acceptance of the
       marker of column 3 to that of the marker of column 21

A workload must meet two bounds for the target to be reachable. The splitter makes one piece a cycle, so pieces must average at
least 2.8 words. Eviction empties at most two words a cycle, and each column
of four tiles takes 256 cycles to evict, so the tiles must see at least 1.4
updated words per word. For this workload a shot of 4 to 16 pixels in each
direction covers on average about 10 pixel rows and 2.2 column words, so a
piece averages well above 2.8 words even after cutting at tile edges. Eighty
shots a column give about 1,750 word updates over four tiles of 128 words,
about 3.4 updates a word. The reference model's figures for this workload are
in the verification section.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Budget
     - Plan
   * - Period
     - 888.889 ps at SS 0.63 V 100 C, 27 ps setup and 8 ps hold uncertainty,
       5% OCV on cells and nets, 10% on the SRAM's typical-only view
   * - Bank loop
     - ``wr_q`` to forward mux, add, saturate and back in one cycle
   * - SRAM read
     - 240 ps clock to data, then straight into ``rd_q``
   * - Lane to arbiter
     - Request, grant and pop in one cycle, the arbiter beside the lanes; long
       wires only after the grant
   * - Shot input
     - 355 ps outside, so the pins go straight into registers
   * - Tile output
     - 310 ps outside, so the outputs come straight from registers at the
       notch edge
   * - APB
     - 4.5 ns outside
   * - SRAM hold
     - 50 ps hold plus 8 ps uncertainty against about 42 ps of clock to output
       at FF. The SRAM clock pins hang on an early branch, and each bank
       channel keeps room for hold buffers
   * - Vt
     - Close with LVT and SLVT (SLVT on at most 28% of cells), then recover to
       at least 35% RVT, counted by instance without tap, fill and decap

Verification
------------

The reference model (``model/ssa_model.py``) takes records and configurations
and gives the exact beat stream and counters. It also holds a cycle model of
the bank side, with the lanes' two-word heads, the per-bank round robin,
eviction on its two banks and the directory's stalls, which was run before the
arbiter was written. Both agree beat for beat on every run below. With
``LANES`` = 3 (seed 1):

.. list-table::
   :header-rows: 1

   * - Stream
     - Words a lane cycle
     - Words a piece
     - Updates a tile word
   * - Sustained workload
     - 0.922
     - 14.4
     - 3.42
   * - Width 1 px
     - 0.639
     - 9.3
     - 1.72
   * - Width 2 px
     - 0.684
     - 10.2
     - 1.94
   * - Width 4 px
     - 0.761
     - 11.3
     - 2.28
   * - Width 8 px
     - 0.911
     - 13.8
     - 3.07
   * - Width 16 px
     - 0.960
     - 17.3
     - 4.58

The workload meets both bounds. Narrow shots sorted by x fall
into the same 8-pixel word column one after another, so all lanes want the
same two banks, and widths of 1 and 2 px stay below 0.7. The target applies to
the sustained workload only.

The testbench (``tb/``) was written from this specification and the interface
document. Its scoreboard predicts every tile beat and the counters, and the
bench compares each beat. It has twelve runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``workload``
     - The sustained workload, with the throughput figure
   * - ``widths``
     - Each shot width alone, with a figure for each
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, an access in the first cycle after it
   * - ``apb_reset``
     - ``apb_presetn`` alone during a write, a counter read and the
       configuration copy, an access in the first cycle after it
   * - ``overflow``
     - The marker rule broken at exactly the ninth tile
   * - ``late``
     - Pieces for closed columns
   * - ``stripes``
     - Back-to-back stripes reusing columns, empty stripes, end packets
   * - ``seams``
     - Shots above and below the band, both band edges, positive and
       negative offsets, negative x
   * - ``backpressure``
     - Random tile ``tready``
   * - ``apb``
     - Registers, the GEOMETRY rule, COMMIT and PENDING, a geometry change
       while the old stripe's last shot is stalled
   * - ``bypass``
     - Updates of one word one to four cycles apart
   * - ``random``
     - Random legal configurations, shot sizes, input gaps and ``tready``

The ``workload`` run fails below the target of 0.7, and both the ``workload``
and ``widths`` runs fail more than 10% below the cycle model's figures in the
table above. The second bound catches an arbiter that drops grants while the
target still holds. A mutant that kept one lane out of the second-word phase
gave 0.758 on the workload, which the target alone let through.

The sign-off tool's mutant draw is caught at 96.7% (29 of 30) over all modules
and 95% (19 of 20) in control logic. Two mutants survive, and no test at the
ports can catch either:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - An SRAM's write clock inverted
     - The write then lands half a cycle early. Every read that could see the
       difference is of a word whose newer value the bypass registers already
       supply, so the ports see the same data. Only timing shows it, as a
       write-port setup path of half a period.
   * - Bit 27 of the SHOTS_CLIPPED counter stuck at 0
     - The counter would need 2^27 clipped shots to reach it, which no
       simulation run can send.

Coverage is 100% of lines and 99.4% of branches. The two branches not reached
are the reset synchronizer's test-mode bypass, which the functional bench
never selects, and a directory branch for a split kind that the splitter never
sends. No exclusion is used. The coverage and mutant checks run in CI
from RTL freeze on.

Every run of the bench also passes on the synthesized netlist and on the
final netlist of run ``release-1.1``, from three random starts and from all
ones, in the sign-off tool's gate-level check. The final netlist also passes
the scan shift check through all eight chains and the four-state run after
reset.

Two Murphi models run with ``make model``, outside CI. The tile lifecycle model
has two slots, one lane, three columns and two stripes, and checks ownership,
data, order and deadlock, with overflow as the only stop and only when the
marker rule is broken (1.8 million states, 46 s). It leaves out a third stripe,
more lanes and deeper queues. A run with three stripes also passed but took
over five minutes. The bank pipeline model has two addresses and values that
saturate at 3, and checks every read-modify-write and clear against an ideal
memory (480,000 states, 3 s). It leaves out the grant and X1 registers, which
are pure delays. The lifecycle model found the end-packet ordering case
described under Tile lifecycle. Deliberately broken copies of both models gave
the counterexamples that the ``stripes``, ``late``, ``overflow`` and
``bypass`` runs repeat.
