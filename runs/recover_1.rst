Vt recovery and release 1.0
===========================

Run ``recover-1`` takes the routed database of ``route-4`` through the Vt
recovery stage (``flow/vt_recover.tcl``), fill, the hand-off views, the whole
sign-off run and the own checks, in one ``make signoff`` on ``route-4``'s
build folder. Every stage up to detailed routing was unchanged by content, so
make started at recovery.

Recovery
--------

The stage extracts parasitics, loads both modes at both corners as four
scenes, and raises cells from SLVT to LVT to RVT in rounds of falling slack
threshold (250 ps down to 32 ps). After each round it puts back every swap
that takes an endpoint under the smaller of its closed slack and its check's
margin. The margin is 25 ps for setup at SS and 5 ps for hold at SS and FF, or
the check's closed worst slack where that is larger, so no check loses worst
slack. Cells on clock nets, the clock gates and the register files stay. Flops
move only with 7 ps of hold at their data pins. The three LEFs give every
swapped master the same size and pin shapes in L, SL and R, and the router's
check found the same markers before and after the swap.

A first version let an endpoint fall to the 25 ps margin even where the worst
slack lay above it. On ``route-4`` it took func setup at SS from 25.52 to
25.20 ps and scan shift setup from 4,810 to 4,544 ps, so it was stopped before
fill and the margin was raised to the closed worst slack.

::

    Vt mix by instance count, every cell with an L, SL or R master but tap, fill and decap
                cells      LVT            SLVT            RVT
    before     60354   18700  31.0%   11363  18.8%   30291  50.2%
    after      60354    6393  10.6%    1874   3.1%   52087  86.3%

    mode        check          before WNS  before TNS   after WNS   after TNS
    func        setup slow          25.52        0.00       25.57        0.00
    scan_shift  setup slow        4810.35        0.00     4817.28        0.00
    func        hold slow           16.16        0.00       34.06        0.00
    func        hold fast            3.16        0.00        4.29        0.00
    scan_shift  hold slow           35.59        0.00       39.37        0.00
    scan_shift  hold fast            3.16        0.00       11.90        0.00

    Swaps kept of 28046 candidates (30759 tried, 6923 reverted)
      flop L to R          10488
      logic L to R          3859
      logic SL to L         2040
      logic SL to R         7449

The stage took 963 s at four threads. Its own session, with both modes as
scenes, reads hold at FF 2.4 ps below the sign-off run of ``route-4`` (3.16
against 5.54 ps), so it errs on the safe side. The figures of the targets
table are the sign-off's.

Miss: setup slack at FF
~~~~~~~~~~~~~~~~~~~~~~~

The rule guarded setup at SS only, so setup at FF was free to fall, and it
did. The sign-off runs give func setup WNS at FF of 314.8 ps on ``route-4``
and 289.9 ps on ``recover-1``, and 238.2 and 195.1 ps at TT. Every other slack
figure held or rose, and setup at FF keeps nearly a third of the period, but
the specification asks that recovery lose no WNS at SS or FF, so this is a
miss. A version of the stage that holds setup at FF and in scan shift by the
same rule kept FF setup WNS at 323.0 against 321.6 ps before on ``route-3``'s
routed database, with about three fewer swaps. On ``route-4``'s database it
made almost the same swaps (SLVT 3.1%, RVT 86.3%) and kept its own FF setup
WNS at 332.3 against 332.2 ps. Its own session reads FF setup 17 ps above the
sign-off's (332.2 against 314.8 ps on the same database), so it does not see
the path that the sign-off run reports, and whether it holds the sign-off's
figure was not checked. It is not part of release 1.0. The next pass must
find the sign-off's worst FF setup path and hold the stage to it.

Vt mix and TT leakage
---------------------

Both columns come from ``scripts/vt_report.py`` on the final database of each
run, with the typical Liberty at 0.7 V and 25 C. Cells are counted by instance
without tap, fill and decap. OpenSTA gives combinational cells half the mean
of their Liberty leakage states, so the report prints both.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-4``, before
     - ``recover-1``, after
   * - LVT
     - 18,700 (31.0%)
     - 6,393 (10.6%)
   * - SLVT (at most 28%)
     - 11,363 (18.8%)
     - 1,874 (3.1%)
   * - RVT (at least 35%)
     - 30,291 (50.2%)
     - 52,087 (86.3%)
   * - Standard cell leakage at TT, OpenSTA
     - 127.3 uW
     - 32.8 uW
   * - Standard cell leakage at TT, Liberty state mean
     - 222.1 uW
     - 57.5 uW
   * - Register file leakage at TT (8 files)
     - 1.031 mW
     - 1.031 mW
   * - Block leakage at TT, OpenSTA
     - 1.159 mW
     - 1.064 mW

The standard cells lose three quarters of their leakage. The register files'
abstract view gives them 1.031 mW whatever the logic does, so the block's
total falls by 8%.

Where cells stayed low
----------------------

Of the cells still below RVT, 4,622 LVT and 1,339 SLVT cells were refused
because raising them broke the rule, and 289 never reached a round's
threshold. They sit on the paths that set the clock. The stage lists the ten
worst setup paths at SS after recovery with their cells by Vt: each holds 3 to
7 SLVT and 7 to 12 LVT cells, most of them on the data path below every
threshold and the rest on the clock nets, which recovery leaves alone.

What limits the clock
---------------------

The ten worst setup endpoints of ``func`` at SS, on the recovered database
with its SPEF and the slow corner alone, with the cells between the launching
register and the endpoint:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Cells
     - Unit
     - Endpoint
     - Launched by
   * - 25.6
     - 12
     - lanes
     - ``g_lane[0]`` store entry 0 clock gate enable
     - ``u_arbiter/turn[13]``
   * - 25.7
     - 16
     - front end (tile directory)
     - ``u_dir/finalist_order[20]``
     - ``u_dir/entry[162]``
   * - 25.7
     - 15
     - lanes
     - ``g_lane[2].u_lane/head[121]``
     - ``stage_dose_cover[2]``
   * - 25.8
     - 14
     - lanes
     - ``g_lane[1]`` store entry 1, bit 55
     - ``stage_dose_cover[7]``
   * - 25.9
     - 14
     - lanes
     - ``g_lane[1]`` store entry 1 clock gate enable
     - ``g_lane[2].u_lane/head_valid[0]``
   * - 25.9
     - 14
     - lanes
     - ``g_lane[1]`` store entry 2, bit 55
     - ``stage_dose_cover[7]``
   * - 26.1
     - 10
     - lanes
     - ``g_lane[2]`` first stage clock gate enable
     - ``u_arbiter/turn[2]``
   * - 26.4
     - 14
     - lanes
     - ``g_lane[1]`` store entry 3, bit 55
     - ``stage_dose_cover[7]``
   * - 26.5
     - 15
     - lanes
     - ``g_lane[2].u_lane/head[81]``
     - ``stage_cover[3]``
   * - 26.6
     - 17
     - lanes
     - ``g_lane[0].u_lane/head[97]``
     - ``stage_dose_cover[5]``

Three paths set the clock. The lanes' last product stage adds the pixel
products, rounds them and writes the word FIFO's entries and head, 14 to 17
cells. The arbiter's grant pops a lane FIFO and, in the same cycle, enables
the clock gates of the FIFO entries and the lane's first stage, 10 to 14
cells, which is the one-cycle request, grant and pop that the plan fixes. The
tile directory's pick of the next tile to evict takes 16 cells. All ten sit
within 1 ps of each other because the timing repair and then recovery spent
every path's slack down to the same 25 ps floor, so the list names the paths
that stop at the floor, not one critical path.

Release run
-----------

``signoff run signoff/skiathos_ssa.toml --release`` on the same build folder,
with the views and ``runs/signoff.csv`` committed (992f100 and 91ab3aa), ran
from 21:17 to 21:45 UTC:

::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS skiathos_ssa: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``lock`` does not apply in a clone that has no locked source folder beside
it, ``frozen`` and ``faults`` have no entries, the kit has no antenna rules,
and the block has no hardened level below it.

