Integration notes
=================

Skiathos-SSA is delivered as a hardened flat block with its GDS, LEF, Liberty
at the slow and fast corners, the scan-inserted netlist, SPEF and SDC. The ASIC
instantiates it eight times, once for each group of beam-array rows. This page
gives what the chip must provide around it and what it can expect at the
block's edges.

Measured figures come from run ``release-1.2``, one ``make signoff`` from a
clean clone into an empty build folder at commit e6c35cc, which signs off
release 1.2. It builds release 1.1 from synthesis through routing and the Vt
recovery stage, then makes release 1.2's engineering change on that recovered
database: a clock gate on each register file's read and write clock, delay
cells where the gates took hold from the files' inputs, then fill, the views
and the sign-off. The hand-off views are the change's. Each table of measured
figures names its run and where its figures were taken.

Outline
-------

The outline is an L in a 192.456 x 128.520 um bounding box. The northeast
notch, from (128.304, 64.260) to (192.456, 128.520), is left for the
formatter that drives the blanking plate. Coordinates are in um from the
block's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Vertex
     - x (um)
     - y (um)
   * - Southwest
     - 0.000
     - 0.000
   * - Southeast
     - 192.456
     - 0.000
   * - East end of the notch's south edge
     - 192.456
     - 64.260
   * - Elbow
     - 128.304
     - 64.260
   * - North end of the notch's inner edge
     - 128.304
     - 128.520
   * - Northwest
     - 0.000
     - 128.520

The L covers 20,612.0 um2. In the layout database the die is the whole
bounding box, and the notch inside it is blocked for cells, for wires and vias
on every layer and for the power grid. The abstract LEF of the views draws the
L by obstructions on M1 to M9 and leaves the notch open, so the chip sees the
notch as free. The outline is fixed from RTL freeze on and never grows.

The tile output pins sit on the notch's inner vertical edge, so the formatter
abuts them. The shot input enters on the west edge, and the APB, test,
``clk`` and ``rst_n`` pins are on the south edge.

Pins
----

Signal pins sit 0.384 um apart along their edge, and neighbours alternate
between two layers, and pins on one layer are 0.768 um apart. Each pin is a
rectangle of its layer's width (0.024 um on M4 and M5, 0.032 um on M6 and M7)
that reaches 0.2 um into the block from the edge. Positions are pin centres
along the edge. The table is read from the final DEF of run
``release-1.2``, the same as release 1.1's, since the change keeps every pin.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 40 24

   * - Edge
     - Layer
     - Pins
     - Ports
     - Centres (um)
   * - West, x = 0
     - M4
     - 33
     - ``s_axis_shot_tvalid``, even bits of ``s_axis_shot_tdata``
     - y 51.852 to 76.428
   * - West, x = 0
     - M6
     - 33
     - ``s_axis_shot_tready``, odd bits of ``s_axis_shot_tdata``
     - y 52.240 to 76.816
   * - Notch, x = 128.304
     - M4
     - 74
     - Even bits of ``m_axis_tile_tdata`` and ``m_axis_tile_tuser``,
       ``m_axis_tile_tvalid``
     - y 68.172 to 124.236
   * - Notch, x = 128.304
     - M6
     - 74
     - Odd bits of ``m_axis_tile_tdata`` and ``m_axis_tile_tuser``,
       ``m_axis_tile_tlast``, ``m_axis_tile_tready``
     - y 68.560 to 124.624
   * - South, y = 0
     - M5
     - 42
     - ``apb_pclk``, ``apb_psel``, ``apb_pwrite``, ``apb_pslverr``, odd bits
       of ``apb_paddr``, ``apb_pwdata`` and ``apb_prdata``
     - x 2.124 to 33.612
   * - South, y = 0
     - M7
     - 41
     - ``apb_presetn``, ``apb_penable``, ``apb_pready``, even bits of
       ``apb_paddr``, ``apb_pwdata`` and ``apb_prdata``
     - x 2.512 to 33.232
   * - South, y = 0
     - M5
     - 9
     - ``test_mode``, ``scan_in`` and ``scan_out`` 0, 2, 4 and 6
     - x 35.532 to 41.676
   * - South, y = 0
     - M7
     - 9
     - ``scan_en``, ``scan_in`` and ``scan_out`` 1, 3, 5 and 7
     - x 35.920 to 42.064
   * - South, y = 0
     - M5
     - 1
     - ``clk``
     - x 81.612
   * - South, y = 0
     - M7
     - 1
     - ``rst_n``
     - x 82.000

There are 317 signal pins. The tile output pins reach west from the notch edge
into the block. No signal pin or wire of the block lies above M7.

Power
-----

Supply pins
~~~~~~~~~~~

The supply pins are the M9 straps of the block's grid, 17 for ``VDD`` and 18
for ``VSS``, and the block has no other supply pin. The chip's grid must land
on them. Every strap is 1.600 um wide, and the straps of each net are 10.8 um
apart. Each ``VDD`` strap lies 3.2 um east of a ``VSS`` strap, and the
easternmost ``VSS`` strap has no ``VDD`` strap beside it. The six easternmost
straps of each net stop below the notch. The table is read from the final DEF
of run ``release-1.2``, whose grid is release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 10 10 27 27 26

   * - Net
     - Straps
     - x of the first (um)
     - x of the last (um)
     - y span (um)
   * - ``VSS``
     - 12
     - 6.280 to 7.880
     - 125.080 to 126.680
     - 1.071 to 127.449
   * - ``VSS``
     - 6
     - 135.880 to 137.480
     - 189.880 to 191.480
     - 1.071 to 63.260
   * - ``VDD``
     - 11
     - 9.480 to 11.080
     - 117.480 to 119.080
     - 1.071 to 127.880
   * - ``VDD``
     - 6
     - 128.280 to 129.880
     - 182.280 to 183.880
     - 1.071 to 63.260

Grid layers
~~~~~~~~~~~

M8 and M9 carry the block's mesh and nothing else. The core's M7 straps join
M6 to it, and two M7 straps of each net over every register file take the
file's current straight up to M8. The figures are those of the grid stage
that built the grid of run ``release-1.2``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 32 14 14 16

   * - Layer
     - Direction
     - Shapes
     - Width (um)
     - Spacing (um)
     - Pitch of a pair (um)
   * - M7
     - Vertical
     - Straps from M6 to the mesh
     - 0.544
     - 0.448
     - 21.6
   * - M7
     - Vertical
     - Two straps of each net over every register file
     - 0.544
     - 0.448
     - 4.18
   * - M8
     - Horizontal
     - Mesh
     - 1.600
     - 1.600
     - 10.8
   * - M9
     - Vertical
     - Mesh, the supply pins
     - 1.600
     - 1.600
     - 10.8

Vias between M8 and M9 use a cut pitch of 0.114 um, because the default via
array breaks the V8 spacing rule of the kit's deck.

Static drop
~~~~~~~~~~~

The block's sign-off holds its static drop to 3% of the 0.7 V TT supply
on each rail, 21 mV, measured from the M9 straps held ideal. The power is that
of the sustained workload, with each register file at its Liberty power plus
3 mW. At the chip level the drops add, so the chip's grid down to the straps
gets what remains of the chip's limit after the block's 3% on each rail.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, run ``release-1.2``, sign-off ``ir`` and ``power``
     - ``VDD``
     - ``VSS``
   * - Block's share of the limit
     - 3% (21 mV)
     - 3% (21 mV)
   * - Worst drop inside the block
     - 0.83% (5.8 mV)
     - 0.98% (6.9 mV)
   * - Where
     - ``clkbuf_leaf_10_clk``, at (82.8, 82.4)
     - ``clkbuf_sram_5``, at (146.1, 47.5)
   * - Power on the workload at TT
     - 65.1 mW
     - 65.1 mW
   * - Mean supply current
     - 93 mA
     - 93 mA

Run ``release-1.2`` keeps both rails within the block's share. The worst drop on
``VDD`` is at a leaf buffer of the clock tree in the upper leg, and on ``VSS``
at the clock buffer beside the register file of bank 5, in the leg below the
notch. With the register files' clocks gated, the block draws 28.6 mW less
than in release 1.1, and the worst drop fell from 1.66% to 0.98%.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Clock
     - Requirement
   * - ``clk``
     - 1.125 GHz (888.889 ps) in functional use, 100 MHz in scan shift
   * - ``apb_pclk``
     - 100 MHz in both modes, asynchronous to ``clk``. The handshakes assume
       that ``clk`` is the faster clock in functional use

The constraints give both clocks 27 ps of setup and 8 ps of hold
uncertainty, and the jitter that the chip delivers at the clock pins must fit
inside it. Both clocks must run while either reset is asserted and after it
is released, as the resets section explains.

Insertion delay
~~~~~~~~~~~~~~~

Arrivals run from the clock pin to the register clock pins on the rising
edge. The earliest is an early arrival and the latest a late one, with 5% OCV
on both. The mean is the one that the port budgets count from. For ``clk`` the
earliest arrival is a register file's, whose branches are hung early on
purpose and, since release 1.2, pass a clock gate. The figures are from run
``release-1.2``. The means are the
sign-off's, and the earliest and latest arrivals come from the flow's clock
report after fill, which loads no typical corner.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
   * - ``clk``
     - SS
     - 321.3
     - 204.4
     - 390.1
   * - ``clk``
     - TT
     - 232.9
     -
     -
   * - ``clk``
     - FF
     - 182.6
     - 116.6
     - 220.0
   * - ``apb_pclk``
     - SS
     - 120.1
     - 107.7
     - 132.9
   * - ``apb_pclk``
     - TT
     - 86.6
     -
     -
   * - ``apb_pclk``
     - FF
     - 68.0
     - 60.8
     - 75.9

Port registers
~~~~~~~~~~~~~~

The shot input pins go straight into registers, and the tile output pins come
straight from registers. ``s_axis_shot_tready`` and ``m_axis_tile_tvalid``
are each a register ANDed with the synchronized reset, and the reset
synchronizer counts among their registers. ``m_axis_tile_tready`` and the APB
ports pass logic on the way to and from theirs. The ranges are midway between
early and late arrival, from a timing session a corner on the final database
of run ``release-1.2`` with the fill stage's parasitics
(``scripts/port_figures.tcl``), whose worst slacks equal the sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 24 24

   * - Interface
     - Registers
     - Clock
     - SS (ps)
     - FF (ps)
   * - Shot input
     - 65
     - ``clk``
     - 316.8 to 336.6
     - 183.5 to 199.0
   * - ``s_axis_shot_tready``
     - 2
     - ``clk``
     - 316.8 to 322.4
     - 183.5 to 185.8
   * - Tile output
     - 148
     - ``clk``
     - 307.1 to 328.4
     - 177.1 to 187.9
   * - ``m_axis_tile_tready``
     - 20
     - ``clk``
     - 305.1 to 316.8
     - 175.3 to 182.1
   * - APB input
     - 352
     - ``apb_pclk``
     - 116.8 to 123.1
     - 65.4 to 70.7
   * - APB output
     - 34
     - ``apb_pclk``
     - 117.9 to 122.2
     - 66.5 to 69.7

The sign-off holds every port register within 5% of the period of the mean
arrival, 44.4 ps for ``clk``. In functional mode run ``release-1.2`` has
them within 16.3 ps at SS, 15.9 ps at TT and 16.4 ps at FF.
``m_axis_tile_tready`` also enables the clock gate of the output FIFO, whose
clock arrives at 204.3 ps at SS and 117.2 ps at FF.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Requirement
   * - ``rst_n``
     - Asserted asynchronously, released inside through a two-flop
       synchronizer on ``clk``. Hold it for at least two ``clk`` cycles
   * - ``apb_presetn``
     - As ``rst_n``, on ``apb_pclk``

The two flip-flops of each synchronizer are the only ones with an asynchronous
reset. Every other flip-flop that has a reset takes it synchronously, which
needs the clocks to run while a reset is asserted. Each reset can be asserted
alone, at any time and in either order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - What the chip sees
   * - ``rst_n`` alone
     - ``s_axis_shot_tready`` and ``m_axis_tile_tvalid`` fall at once. All
       tiles are dropped, and a tile in flight ends without ``tlast``. After
       the release the banks write zero for 128 ``clk`` cycles, and
       ``s_axis_shot_tready`` rises on the 131st ``clk`` edge after ``rst_n``
       rises, or on the 132nd if the release comes too close to the first edge
       for the synchronizer. The counters and the stripe parity return to 0,
       and the APB registers keep their values. APB accesses to core
       registers end with ``apb_pslverr`` while STATUS.CORE_RESET is 1. At
       the rated clocks it is set at most 21 ns after the assertion and
       cleared at most 23 ns after the release, or 54 ns after the assertion
       if that is later
   * - ``apb_presetn`` alone
     - The staging and committed configuration return to their reset values.
       The core keeps its counters and the stripe in progress, and takes the
       defaults from its next stripe unless software commits another set
       first. An access to a core register in progress is abandoned
   * - Either reset during an APB write
     - The write may or may not have landed

Either reset freezes the link between the two clock domains, and the link
restarts only after each side has seen the other freeze. The core takes its
configuration over that link before it processes its first record, so the first
record waits at the head of the shot queue until both resets have ended and
both clocks run. At power-up the chip asserts both resets with both clocks
running, releases them in either order, and starts APB accesses in the first
``apb_pclk`` cycle after ``apb_presetn`` rises. Shot records are sent once
``s_axis_shot_tready`` is high.

The formatter must take ``rst_n`` as well. A core reset in the middle of a
tile drops ``m_axis_tile_tvalid`` before ``tlast``, and a formatter that is
not reset would join the cut tile to the next one.

Port budgets
------------

The views assume the following budgets, drivers and loads, which the
sign-off's limits lock. Budgets count from the mean clock arrival at the
block's registers, given above. An input's maximum delay is the time the
chip may take after that arrival, and its minimum of 0 means the chip holds
the input at least until that arrival. An output's maximum delay is the time
the chip needs before the next edge, and its minimum of 0 means it needs no
hold from the block.

.. list-table::
   :header-rows: 1
   :widths: 26 16 20 20 10

   * - Ports
     - Mode
     - Input and output delay (ps)
     - Driver
     - Load (fF)
   * - ``s_axis_shot_*``
     - func
     - 0 to 355
     - BUFx4_ASAP7_75t_R
     - 3
   * - ``m_axis_tile_*``
     - func
     - 0 to 310
     - BUFx4_ASAP7_75t_R
     - 3
   * - ``apb_*``
     - func, scan_shift
     - 0 to 4,500
     - BUFx4_ASAP7_75t_R
     - 5
   * - Test and scan ports, and every port in scan_shift
     - func, scan_shift
     - 0 to 4,500
     - BUFx4_ASAP7_75t_R
     - 5

The driver applies to every input, the clocks included. Chain 7 and its
ports belong to ``apb_pclk`` and the other test ports to ``clk``. ``rst_n``
and ``apb_presetn`` have no budget. Each is bounded to one period of its
clock from the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slack left, run ``release-1.2``, ``scripts/port_figures.tcl``
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Shot input
     - 136.0
     - 12.3
   * - ``s_axis_shot_tready``
     - 182.8
     - 76.1
   * - Tile output
     - 197.9
     - 49.1
   * - ``m_axis_tile_tready``
     - 96.3
     - 28.9
   * - APB input
     - 4,830.2
     - 15.7
   * - APB output
     - 5,275.4
     - 50.3

``m_axis_tile_tready`` keeps the least setup slack, 96.3 ps at the enable of
the output FIFO's clock gate. Its worst path to a register ends at the
FIFO's occupancy count, with 107.8 ps in the session.

Test
----

Scan shift runs at 100 MHz on both clocks with ``test_mode`` and ``scan_en``
at 1. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The clock tree
stage stitches the core's flip-flops again in one walk over all the clock
leaves and cuts the walk into chains 0 to 6 of balanced length, and chain 7
is walked alone. The table is read from the chain list of the clock tree
stage of run ``release-1.2``, which holds the final order, since the change keeps the chains.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chains
     - Clock
     - Flip-flops
   * - 0 to 4
     - ``clk``
     - 1,710 each
   * - 5 and 6
     - ``clk``
     - 1,709 each
   * - 7
     - ``apb_pclk``
     - 515

The chains hold 12,483 flip-flops, and every chain delivers its data at
``scan_out`` as it was shifted in, not inverted. Every ``scan_out`` is driven
through an AND gate with ``test_mode`` and a BUFx4 placed beside the pin, and
is 0 while ``test_mode`` is 0. While ``test_mode`` is 1 the reset
synchronizers pass ``rst_n`` and ``apb_presetn`` straight through, and the
tester holds both still while shifting. The constraints time shift alone,
and capture is not a timed mode.

Views
-----

The hand-off views of release 1.2 are the change's. ``make eco-views``
writes them into ``build/eco/flow/views`` from the change's final database
with the base flow's view scripts, and ``make check-eco-views`` checks them.
``make views`` still writes release 1.1's into ``build/flow/views``. Each view
names the flow script that wrote it in its first line.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``skiathos_ssa.gds``
     - Layout of the block. The register files stay empty cells, as the kit
       gives them
   * - ``skiathos_ssa.lef``
     - Abstract with the signal and supply pins. Obstructions on M1 to M9
       draw the L and leave the notch open
   * - ``skiathos_ssa.v``
     - Scan-inserted netlist without taps, fill and decap
   * - ``skiathos_ssa.physical.v``
     - Netlist with every instance and the supply pins, for layout versus
       schematic
   * - ``skiathos_ssa.spef``
     - Parasitics of the routed block. The kit has one extraction rules file,
       so one SPEF serves every corner
   * - ``skiathos_ssa.func.sdc``, ``skiathos_ssa.scan_shift.sdc``
     - Constraints of each mode after the clock tree, with propagated clocks.
       Each port budget refers to a register near the mean clock arrival
   * - ``skiathos_ssa_ss.lib``, ``skiathos_ssa_ff.lib``
     - Timing model at SS and at FF, each written in a session with that
       corner alone

The Liberty views model the block in functional mode only, from its
functional constraints without the input drivers and output loads, so that
the chip's own drivers and loads are not counted twice. They leave out the
derates and the clock uncertainty of the block's constraints, and the chip's
timing must allow for them. ``test_mode`` and ``scan_en`` are held at 0, so
the scan ports have no arcs, apart from the hold check of ``scan_in``. Scan
shift must be timed flat, from the netlist, the SPEF and the ``scan_shift``
constraints.

Estimates
---------

The register files are fakeregfile_128x64 macros with an abstract view and a
Liberty view at typical only. The view gives a flat 218 ps clock to data, 50
ps setup and 50 ps hold, and the constraints derate its delays by 10% at every
corner. Every timing figure that touches a register file is therefore an
estimate, and so is the lead of its clock branch. The power and the static
drop are estimates as well, because a register file is counted at its Liberty
power plus a flat 3 mW, and the activity comes from a simulation without cell
delays, which leaves out glitch power.

Software
--------

Software writes the staging registers and then COMMIT. The block takes the
committed set at the first record of the next stripe, and STATUS.PENDING stays
set until then. GROUPS x PASSES must not exceed 4. The source must send marker
C before the first shot whose pieces, after the pass offset, reach column C+2,
and it must send each copy every shot that reaches its band after the offset.
DIR_STATUS.DIR_OVERFLOW shows that the marker rule was broken, and only
``rst_n`` clears it.
