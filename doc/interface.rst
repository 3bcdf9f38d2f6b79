Interface
=========

Skiathos-SSA takes fractured shots on a 64-bit AXI4-Stream, accumulates their
dose into 32 x 32 pixel tiles, and sends each closed tile on a 128-bit
AXI4-Stream. An APB3 port on its own clock sets the geometry and reads the
counters. This page gives everything that is seen at the ports and registers.
The internal structure is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously, released inside
       through a synchronizer
   * - ``s_axis_shot_tvalid``
     - in
     - 1
     - Shot record valid
   * - ``s_axis_shot_tready``
     - out
     - 1
     - Shot record accepted when both are high on a ``clk`` edge
   * - ``s_axis_shot_tdata``
     - in
     - 64
     - Shot or marker record
   * - ``m_axis_tile_tvalid``
     - out
     - 1
     - Tile beat valid
   * - ``m_axis_tile_tready``
     - in
     - 1
     - Tile beat taken when both are high on a ``clk`` edge
   * - ``m_axis_tile_tdata``
     - out
     - 128
     - Sixteen 8-bit pixels, pixel i in bits 8i+7:8i
   * - ``m_axis_tile_tlast``
     - out
     - 1
     - Last beat of a tile (beat 63) or the one-beat stripe end packet
   * - ``m_axis_tile_tuser``
     - out
     - 17
     - {stripe, pass[1:0], group[1:0], column[11:0]}
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - Byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - Ends the access; low for wait states
   * - ``apb_pslverr``
     - out
     - 1
     - Error response, valid with ``apb_pready``
   * - ``test_mode``
     - in
     - 1
     - 1 in scan modes; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - Scan chains 0 to 7; ``scan_out`` is 0 while ``test_mode`` is 0

Shot records
------------

Every accepted beat of the shot stream is one record. Sizes and corners are in
sixteenths of a pixel. x counts from the stripe start and y from the top edge
of this copy's band, both before the pass offset.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Bits
     - Shot (bit 63 is 0)
     - Marker (bit 63 is 1)
   * - 63
     - 0
     - 1
   * - 62
     - Sign of x
     - stripe_end: 1 ends the stripe, 0 is a column marker
   * - 61:60
     - pass
     - unused
   * - 59:52
     - dose
     - unused
   * - 51:43
     - height, 0 to 511
     - unused
   * - 42:34
     - width, 0 to 511
     - unused
   * - 33:21
     - y, 13-bit signed
     - unused
   * - 20:0
     - low bits of x, which is 22-bit signed with bit 62
     - column C in bits 11:0 (ignored for stripe_end)

A shot covers [x, x + width) by [y, y + height) after its pass offset is added
to the corner. It is then clipped to the band, [0, GROUPS x 512) in y, and to
the stripe, [0, STRIPE_LEN) in x, and cut at tile edges (every 512 sixteenths)
into at most 2 x 2 pieces. The tile column is x[20:9] and the group y[10:9],
after the offset.

The following shots are counted and dropped:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Counter
   * - width or height is 0
     - SHOTS_EMPTY
   * - pass is PASSES or higher
     - SHOTS_BAD_PASS
   * - nothing is left after clipping
     - SHOTS_CLIPPED
   * - a piece for a column that a marker of this stripe has closed
     - PIECES_LATE (once per piece)

Every shot record, dropped or not, adds 1 to SHOTS as it leaves the input
queue, which holds up to 17 accepted records, so while the shot stream is
stalled SHOTS can trail the accepted shot records by up to 17. Markers are not
counted. A shot that meets more than one of the first three cases counts only
in the first of them. Counters lag their events by a cycle or two.

Column markers and stripes
^^^^^^^^^^^^^^^^^^^^^^^^^^

A marker with column C closes every open tile of column C or lower in the
current stripe, in every pass and group. The source must send marker C before
the first shot whose pieces, after the offset, reach column C+2. With PASSES x
GROUPS at most 4, at most eight tiles are then open, which the eight slots
hold.

A stripe_end closes every open tile and starts the next stripe. The stripe bit
of ``tuser`` is the parity of the stripe count since ``rst_n``, starting at 0.
Column markers of a new stripe start again from no closed column.

If the source breaks the marker rule and a piece needs a ninth tile while all
eight are open, the block stalls the shot stream until ``rst_n`` and sets
DIR_STATUS.DIR_OVERFLOW.

Pixel dose
^^^^^^^^^^

Each pixel of a piece receives (dose x xcov x ycov + 128) >> 8, where xcov and
ycov are the pixel's covered sixteenths in x and y (0 to 16). The increment is
added to the tile pixel with saturation at 255. Because increments are never
negative, the result does not depend on the order of shots.

For example, a full-row shot of dose 200 from x = 8 to x = 40 gives pixel 0
(8 sixteenths covered) (200 x 8 x 16 + 128) >> 8 = 100, pixel 1 gives 200, and
pixel 2 gives 100. A shot of dose 1 covering a whole pixel gives 1, and one
covering half a pixel in x and half in y gives (64 + 128) >> 8 = 0.

Tile output
-----------

A tile is sent when it has been closed and every piece that reached it has been
added. Only tiles that received a piece are sent. A tile is 64 beats. Beat b
holds pixel row b / 2, pixels 0 to 15 for even b and 16 to 31 for odd b, pixel i
of the beat in bits 8i+7:8i. ``tlast`` marks beat 63. ``tuser`` is {stripe,
pass, group, column} of the tile on every beat.

Closed tiles leave in order of the older stripe first, then column, then pass,
then group. After the last tile of a stripe, or at once for a stripe that sent
no tile, the block sends one beat with ``tdata`` 0, ``tlast`` 1 and ``tuser``
{stripe, 0, 0, 12'hFFF}, where stripe is the ended stripe's parity. The
formatter tells it from a tile by its length of one beat. Note that a tile of
pass 0, group 0 in column 4095 carries the same ``tuser``, so only the length
separates the two.

A tile is cleared as it is read, so the next tile that takes its slot starts
from zero.

APB registers
-------------

All registers are 32 bits wide and word aligned. Accesses to other addresses
end with ``apb_pslverr``. The configuration registers are staging registers.
A write to COMMIT copies all of them into the committed set in one
``apb_pclk`` cycle. The core takes a copy of the committed set at the first
record after ``rst_n`` or after a stripe_end, once every record of the old
stripe has been split, so a stripe runs on one complete set.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x55A00100
     - Block identifier
   * - 0x004
     - GEOMETRY
     - RW
     - 0x00000011
     - [2:0] GROUPS, 1 to 4. [6:4] PASSES, 1 to 4. A write with either field 0
       or above 4, or with GROUPS x PASSES above 4, ends with pslverr and
       changes nothing.
   * - 0x008
     - STRIPE_LEN
     - RW
     - 0x001FFFFF
     - [20:0] stripe length in sixteenths
   * - 0x010 + 4p
     - X_OFFSET0 to 3
     - RW
     - 0
     - [15:0] signed x offset of pass p in sixteenths
   * - 0x020 + 4p
     - Y_OFFSET0 to 3
     - RW
     - 0
     - [15:0] signed y offset of pass p in sixteenths
   * - 0x030
     - COMMIT
     - WO
     - 
     - Writing 1 to bit 0 copies the staging set into the committed set and
       sets STATUS.PENDING. Reads return 0.
   * - 0x034
     - STATUS
     - RO
     - PENDING 0
     - [0] PENDING: the core has not yet taken the committed set. [1]
       CORE_RESET: the core is in reset. ``apb_presetn`` does not clear it.
   * - 0x100 + 4n
     - counters
     - RO, core
     - 0
     - 32-bit wrapping counters, n = 0 to 8: SHOTS, SHOTS_EMPTY,
       SHOTS_BAD_PASS, SHOTS_CLIPPED, PIECES, PIECES_LATE, WORDS, TILES, STALLS
   * - 0x140
     - DIR_STATUS
     - RO, core
     - 0
     - [0] DIR_OVERFLOW, sticky until ``rst_n``

Reads of staging registers return the staging value. Bits outside the fields
are ignored on writes and read as 0. Writes to read-only registers end with
pslverr, and a COMMIT write with bit 0 at 0 does nothing. Address bits 1:0 are
ignored.

PIECES counts pieces given a slot. WORDS counts word updates granted to the
banks. TILES counts tiles whose last beat was taken (end packets are not
counted). STALLS counts core cycles in which a piece waited for a free slot.

Registers not marked "core" answer without wait states, except that an access
that starts in the ``apb_pclk`` cycle in which ``apb_presetn`` rises, or in the
next one, can take up to two. Registers marked "core" are read from the core
clock domain. Such an access takes three wait states while the value crosses.
It takes up to six if it starts in the ``apb_pclk`` cycle in which
``apb_presetn`` rises or in the two after it, or in the first cycle after
STATUS.CORE_RESET falls. A slower ``clk``, which must still be faster than
``apb_pclk``, adds up to three.

A core access ends at once with pslverr and read data 0 while
STATUS.CORE_RESET is 1. At the rated clocks, CORE_RESET is set at most 21 ns
after the assertion of ``rst_n`` and cleared at most 23 ns after its release,
or 54 ns after the assertion if that is later. A core read in progress when
``rst_n`` is asserted, or started before STATUS.CORE_RESET rises, ends either
with pslverr and read data 0 or with a value from before the reset.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Outcome
   * - ``rst_n`` alone
     - The pipeline is emptied and all tiles are dropped. A tile in flight ends
       without ``tlast``, so the formatter must take ``rst_n`` too. The banks
       write zero to every word for 128 cycles, and ``s_axis_shot_tready``
       rises on the 131st ``clk`` edge after ``rst_n`` rises, or on the 132nd
       if the release comes too close to the first edge for the synchronizer.
       The counters return to 0 and the stripe parity to 0. The APB registers
       keep their values, and the core takes the committed set again before
       its first record. While the core is in reset, ``s_axis_shot_tready``
       and ``m_axis_tile_tvalid`` are low. APB accesses to core registers end
       with pslverr while STATUS.CORE_RESET is 1.
   * - ``apb_presetn`` alone
     - The staging and committed sets return to their reset values, and the
       core takes the defaults from its next stripe unless software commits
       another set first. The core keeps its counters and the stripe in
       progress. An access to a core register in progress is abandoned.
   * - Either reset during an APB write
     - The write may or may not have landed.

An APB access may start in the first ``apb_pclk`` cycle after
``apb_presetn`` rises. Shot records are accepted once
``s_axis_shot_tready`` is high.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Several lanes and the eviction unit want one bank in one cycle
     - Eviction wins its two banks. Lanes share the rest round robin, and a
       lane that loses waits. The result does not depend on the order, since
       saturating additions of non-negative increments commute.
   * - Two updates of one word a few cycles apart
     - Each sees the other. The later update is forwarded the earlier one's
       result, whatever the distance.
   * - A marker arrives while pieces of its column are still in the lanes
     - The tiles close at once but are sent only when every piece that
       reached them has been added.
   * - A piece arrives after the marker that closed its column
     - The piece is dropped and counted in PIECES_LATE.
   * - A stripe_end arrives while tiles of the previous stripe are still being
       sent
     - The stream stalls until the previous stripe's tiles and its end packet
       have left. Then all open tiles close.
   * - An APB write to a staging register during the core's copy
     - The core takes only the committed set, so the write has no effect on
       the copy. A COMMIT during the copy is taken by either this copy or the
       next one, and STATUS.PENDING shows which.
   * - Two COMMIT writes before the core takes the set
     - The core takes the set of the later one.
