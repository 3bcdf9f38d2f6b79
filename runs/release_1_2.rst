Release 1.2
===========

Release 1.2 is an engineering change on release 1.1: a clock gate on each
register file's read clock and one on its write clock (specification,
Register file clock gates). It is signed off by run ``release-1.2``, one
``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
e6c35cc with an empty build folder, from 22:34 to 00:35 UTC (7,256 s).
The run builds release 1.1 from synthesis to its views and signs it off with
the base configuration, then makes the change on release 1.1's recovered,
routed database, writes its views and signs it off with the change's
configuration.

Verdicts
--------

The base configuration gave SIGNOFF PASS with 29 checks passed and frozen,
antenna, levels, faults and record not applicable (``--record`` renewed the
record). Every stage's database of the base was equal to run ``release-1.1``'s
byte for byte, and so were its LEF, Liberty and netlist views. The change's
configuration gave SIGNOFF PASS with 30 checks passed, among them
``frozen``, ``equiv``, ``rtl``, ``gatesim`` on the patched RTL's netlists and
``rebuilt`` on the committed views, with antenna, levels, faults and record
not applicable:

::

    SIGNOFF PASS skiathos_ssa: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS skiathos_ssa_eco1: 30 passed; not applicable: antenna, levels, faults, record
    register_file_mw 20.951 max 24.8 pass
    standard_cell_mw 20.113 max 20.6 pass
    standard_cell_leakage_uw 34.515 max 34.9 pass

The project's checks passed on both databases: the shift check through the
eight chains, the four-state run after reset, the Vt mix, the routed
floorplan check, the views check, and the change's power and leakage
targets, which release 1.1's power split fails as it must (49.580 mW of
register file power). The change's final DEF and netlist, its LEF and
Liberty views, its branch table, power split and sign-off figures were equal
to those of run ``eco-5``, whose views the release commit holds, byte for
byte apart from run times. Its database files differ from ``eco-5``'s in
their bytes, although the DEFs written from them are equal.

With the renewed ``runs/signoff.csv`` committed (da45caf), ``signoff run
--release`` on the change's configuration on the same build, from 00:37 to
00:48 UTC, gave SIGNOFF PASS with 31 checks passed, ``record`` among them:

::

    SIGNOFF PASS skiathos_ssa_eco1: 31 passed; not applicable: antenna, levels, faults

The change
----------

The patch in ``eco/rf_clock_gate/rtl.patch`` gives ``ssa_sram_2p`` a
``scan_en`` input and two ``ssa_clock_gate`` instances, and ``make`` applies
it to a copy of ``rtl/`` in ``build/eco/rtl``. The copy is synthesized as the
base is, and that netlist is the change's ``files.synth``, so ``equiv`` and
``rtl`` compare the change's final netlist with the patched RTL. The locked
testbench passes on the patched RTL unchanged, and on its netlists.

The layout stages run on release 1.1's database after Vt recovery and
before fill:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Stage
     - Work
     - Time (s)
   * - ``7_1_gate_insert``
     - 16 ICGx8DC gates behind the eight branch buffers, legalized with the
       other cells locked. The 48 nets whose pins changed lose their wires,
       and global and detailed routing run incrementally on eight threads
     - 1,029
   * - Timing sessions
     - each mode at SS and FF in an OpenROAD of its own on the extracted
       database, as the sign-off times it
     -
   * - ``7_2_repair``
     - a delay cell on each of the 80 file inputs under 8.5 ps of hold
       slack, legalized with every other cell locked, routed again
     - 889
   * - ``7_3_fill``
     - fill, final database, DEF, netlist, extraction, reports, drop
     - 188

From the insertion stage's and the repair stage's logs:

::

    gates_added 16
    nets_rerouted 48
    [INFO DRT-0199]   Number of violations = 388.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 0.
    hold_pins_to_mend 80
    setup_pins_failing 0
    hold_cells_added 80
    [INFO DRT-0199]   Number of violations = 315.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

What broke and how it was mended
--------------------------------

The gates add their delay to each file's clock branch. Behind the BUFx12,
which now drives two gate inputs in place of two 25 fF pins, the pins came
out 4.6 to 16.9 ps later at FF than in release 1.1, most where the channel
was full and the legalizer put the gates far from their buffer. Setup and hold at SS stayed as
they were, and at FF 13 file inputs of bank 5 missed hold, the worst
by 12.7 ps:

::

    session func FF
    worst_max_ps 311.3 tns_max_ps 0.0
    worst_min_ps -12.7 tns_min_ps -84.7
    failing min g_bank[5].u_bank/u_sram/u_macro/waddr_in[6] -12.7

The repair gave a delay cell to each file input under 8.5 ps of hold slack,
the lead rule's 5.5 ps and 3 ps for the routing after the repair. Bank 5 got
50, bank 7 24, bank 3 four and bank 4 two. The routing after the repair took
three inputs of bank 5 that it had left alone down by 1.1 to 2.0 ps, the worst
from 9.5 to 7.5 ps, so the release used 2.0 ps of the 3 ps. Four first
layouts went otherwise (``runs/eco_1.rst``).

Before and after
----------------

The ECO's timing sessions on release 1.1's recovered database and on the
change's final database (``make eco-timing``), at FF for the files' pins:

.. list-table::
   :header-rows: 1
   :widths: 8 18 18 18 18 20

   * - Bank
     - ``rclk`` arrival (ps)
     - ``wclk`` arrival (ps)
     - ``rclk`` lead (ps)
     - ``wclk`` lead (ps)
     - Worst hold slack (ps)
   * - 0
     - 125.4, 130.0
     - 124.9, 130.2
     - 43.0, 38.4
     - 44.9, 39.6
     - 41.7, 33.9
   * - 1
     - 124.5, 129.9
     - 125.0, 129.6
     - 43.8, 38.5
     - 32.3, 27.8
     - 23.7, 16.8
   * - 2
     - 136.2, 144.0
     - 135.4, 143.0
     - 28.5, 20.8
     - 29.4, 22.0
     - 25.1, 14.5
   * - 3
     - 153.7, 160.5
     - 154.5, 160.3
     - 12.7, 6.0
     - 10.1, 4.3
     - 15.4, 9.5
   * - 4
     - 138.7, 146.3
     - 137.9, 151.7
     - 32.1, 24.5
     - 30.8, 17.0
     - 24.4, 9.8
   * - 5
     - 156.3, 172.3
     - 156.4, 173.3
     - 13.6, -2.4
     - 18.1, 1.4
     - 8.9, 7.5
   * - 6
     - 107.0, 120.2
     - 106.2, 116.6
     - 62.8, 49.6
     - 40.8, 30.6
     - 34.7, 20.9
   * - 7
     - 155.2, 168.6
     - 156.0, 168.0
     - 15.5, 2.1
     - 25.6, 13.7
     - 17.6, 8.2

At SS, each bank's worst read-path setup into ``rd_q`` and worst input setup,
before and after, and the gates' enables:

.. list-table::
   :header-rows: 1
   :widths: 10 25 25 20 20

   * - Bank
     - Read-path setup (ps)
     - Input setup (ps)
     - Enable setup at SS (ps)
     - Enable hold at FF (ps)
   * - 0
     - 644.0, 630.2
     - 387.6, 396.5
     - 426.7
     - 133.5
   * - 1
     - 614.1, 599.3
     - 449.1, 458.1
     - 432.7
     - 114.5
   * - 2
     - 590.2, 572.8
     - 444.2, 456.5
     - 477.9
     - 119.1
   * - 3
     - 571.1, 554.3
     - 438.3, 448.9
     - 500.9
     - 103.9
   * - 4
     - 609.4, 591.0
     - 428.0, 446.6
     - 469.3
     - 107.8
   * - 5
     - 561.8, 534.8
     - 411.9, 422.1
     - 341.6
     - 128.5
   * - 6
     - 697.2, 674.2
     - 409.4, 412.6
     - 333.2
     - 161.8
   * - 7
     - 580.1, 554.6
     - 449.0, 470.0
     - 464.4
     - 79.3

Power and size
--------------

By the same power split on each configuration's sign-off folder
(``runs/power_split.rst``), in mW on the sustained workload:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - Release 1.1
     - Release 1.2
   * - Register files, Liberty
     - 49.580
     - 20.951
   * - Standard cells
     - 20.118
     - 20.113
   * - Sign-off power
     - 93.698
     - 65.064

The sign-off's ``frozen`` check against release 1.1's recovered database
gives the size of the change: 96 cells added (the 16 gates and 80 delay
cells), none removed, resized or moved, and 485 nets rerouted. Ports, pins,
pin order, outline, placement and clock tree are unchanged apart from the
gates and the files' clock pins, which the exception list names. Setup at SS
stays at +25.1 ps, hold at SS at +27.8 ps and hold at FF falls from +8.4 to
+7.5 ps, at a bank 5 write input. The Vt mix is 3.1% SLVT and 79.7% RVT, and
the standard cells' TT leakage 34.5 uW, against 34.4 uW.

Not checked
-----------

The register files' timing and power rest on their typical-only abstract
views. The move of the files' pins is judged against release 1.1 by the
change's own timing sessions, and the sign-off checks the result. No layout
that kept the pins no later than in release 1.1 was found. The netlist with
physical cells was not compared with the layout.
