Workload power by group and unit
================================

The sign-off gives one power figure for the sustained workload and five
sums (internal, switching, leakage, clock, sequential, combinational and
macro power). To decide where to save power we split its own per-instance
table by group and by unit. ``make power-split`` does this on a finished
sign-off run, and ``make signoff`` runs it after the sign-off.

Method
------

``scripts/power_split.tcl`` opens the run's final database and TT
parasitics in OpenROAD with the typical Liberty of all three Vt flavours,
the run's register file view, its port loads and its activity file, which
holds the toggle rate and duty of every pin in the workload's gate-level
simulation. These are the sign-off's own inputs to its power check, so each
instance's power comes out equal to the sign-off's ``power/instances.tsv``,
and ``scripts/power_split.py`` fails if a single instance or the total
differs by more than 0.1%. The register files get the specification's
3 mW each on top of their Liberty power, as the sign-off counts them.

Each instance falls into one group:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Instances
   * - Clock buffers and inverters
     - Buffers and inverters on a clock net, including the register file
       branches and the tree builder's dummy loads
   * - Clock gates
     - ``ICGx1`` cells
   * - Register clock pins
     - The part of each flip-flop's internal power that is left with all
       its other pins held still. The script sets the data, scan and output
       pins of every register to zero activity and times the registers
       again
   * - Registers, the rest
     - The rest of the flip-flops' power: data, scan and output toggles,
       and the output nets
   * - Hold buffers
     - Buffers that hold repair inserted (``hold`` followed by a number)
   * - Combinational logic
     - Everything else except taps, fill and decap, which draw nothing in
       the typical view
   * - Register files
     - The eight ``fakeregfile_128x64`` macros

Cells inside a unit carry its instance name. Cells that the flow added at
the top (clock, hold and repair buffers) take the unit of what they drive,
followed through buffers; one that reaches several units is counted as
shared.

Release 1.0.1
-------------

Run ``release-1.0.1``, final database of commit 5d6d84b, 14,978 ns of the
sustained workload at 1.125 GHz, TT. Power in mW.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock buffers and inverters
     - 2,165
     - 4.311
     - 4.170
     - 0.011
     - 8.493
   * - Clock gates
     - 97
     - 0.086
     - 0.026
     - 0.000
     - 0.112
   * - Register clock pins
     - (12,487)
     - 7.334
     -
     -
     - 7.334
   * - Registers, the rest
     - 12,487
     - 3.194
     - 0.749
     - 0.011
     - 3.955
   * - Combinational logic
     - 41,916
     - 1.647
     - 2.956
     - 0.025
     - 4.628
   * - Hold buffers
     - 3,689
     - 0.216
     - 0.093
     - 0.000
     - 0.309
   * - **Standard cells**
     -
     -
     -
     -
     - **24.830**
   * - Register files, Liberty
     - 8
     - 48.497
     - 0.064
     - 1.031
     - 49.592
   * - Register files, 3 mW each
     -
     -
     -
     -
     - 24.000
   * - **Total (the sign-off's power_mw)**
     -
     -
     -
     -
     - **98.422**

The clock network (buffers, gates and register clock pins) takes
15.94 mW, 64% of the standard cells' power. The 1,452 ``BUFx12`` cells of the
tree draw 8.27 mW, and the 265 leaf buffers of the ungated tree alone
3.42 mW, half of it the buffers' own internal power. 714 dummy loads that
the tree builder added for balance draw 0.23 mW and load the tree further.

By unit, in mW. The clock column holds the unit's clock buffers, clock
gates and register clock pins, and is part of the standard cells' column.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14

   * - Unit
     - Cells
     - Standard cells
     - Clock
     - Hold buffers
   * - Banks (8)
     - 16,182
     - 8.732
     - 5.431
     - 0.158
   * - Lanes (3)
     - 15,629
     - 4.578
     - 2.162
     - 0.034
   * - Shared clock tree
     - 1,372
     - 2.630
     - 2.588
     - 0.003
   * - Shot input
     - 6,944
     - 2.578
     - 2.107
     - 0.010
   * - Crossbar
     - 4,290
     - 2.374
     - 1.097
     - 0.094
   * - Registers
     - 4,619
     - 1.032
     - 0.869
     - 0.000
   * - Eviction
     - 4,125
     - 1.028
     - 0.496
     - 0.008
   * - Tile directory
     - 3,410
     - 0.661
     - 0.473
     - 0.000
   * - Dispatch
     - 1,501
     - 0.500
     - 0.376
     - 0.002
   * - Splitter
     - 1,487
     - 0.456
     - 0.285
     - 0.001
   * - Arbiter
     - 581
     - 0.227
     - 0.049
     - 0.000
   * - Ports and reset synchronizers
     - 222
     - 0.036
     - 0.003
     - 0.000

Register clock pins by array show where the ungated registers sit. A
flip-flop that is clocked every cycle draws about 1.11 uW at its clock pin,
half of them less because a clock gate stops them. The two largest arrays
that no gate stops are the shot input's 16-entry record queue (1,024 flops,
1.14 mW), whose entries load one beat in sixteen, and the crossbar's X1
operation registers (584 flops, 0.65 mW), which load zero on every cycle
without a grant.

Release 1.1 candidate
---------------------

Run ``power-3``, final database of commit 134564c, the same workload and
method. Power in mW.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock buffers and inverters
     - 1,588
     - 2.219
     - 3.113
     - 0.005
     - 5.337
   * - Clock gates
     - 121
     - 0.100
     - 0.021
     - 0.000
     - 0.121
   * - Register clock pins
     - (12,487)
     - 5.823
     -
     -
     - 5.823
   * - Registers, the rest
     - 12,487
     - 2.916
     - 0.797
     - 0.010
     - 3.723
   * - Combinational logic
     - 39,885
     - 1.783
     - 3.177
     - 0.026
     - 4.986
   * - Hold buffers
     - 897
     - 0.028
     - 0.025
     - 0.000
     - 0.053
   * - **Standard cells**
     -
     -
     -
     -
     - **20.042**
   * - Register files, Liberty
     - 8
     - 48.497
     - 0.054
     - 1.031
     - 49.582
   * - Register files, 3 mW each
     -
     -
     -
     -
     - 24.000
   * - **Total (the sign-off's power_mw)**
     -
     -
     -
     -
     - **93.624**

By unit, in mW, as above.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14

   * - Unit
     - Cells
     - Standard cells
     - Clock
     - Hold buffers
   * - Banks (8)
     - 15,067
     - 8.130
     - 4.564
     - 0.029
   * - Lanes (3)
     - 15,247
     - 4.200
     - 1.819
     - 0.009
   * - Shared clock tree
     - 584
     - 1.280
     - 1.243
     - 0.000
   * - Shot input
     - 4,772
     - 0.637
     - 0.372
     - 0.004
   * - Crossbar
     - 3,616
     - 1.897
     - 0.789
     - 0.010
   * - Registers
     - 4,579
     - 0.947
     - 0.784
     - 0.000
   * - Eviction
     - 3,854
     - 0.979
     - 0.452
     - 0.000
   * - Tile directory
     - 3,550
     - 0.799
     - 0.590
     - 0.000
   * - Dispatch
     - 1,437
     - 0.484
     - 0.365
     - 0.000
   * - Splitter
     - 1,467
     - 0.420
     - 0.251
     - 0.000
   * - Arbiter
     - 588
     - 0.232
     - 0.049
     - 0.000
   * - Ports and reset synchronizers
     - 225
     - 0.037
     - 0.003
     - 0.000

The standard cells draw 19.3% less than in release 1.0.1, the clock network
29.2% less. The shot input falls from 2.58 to 0.64 mW and the crossbar from
2.37 to 1.90 mW with their new clock gates. The clock buffers fall from 8.49
to 5.34 mW with smaller buffers and 577 fewer cells, 714 dummy loads among
them, and the hold buffers from 0.31 to 0.05 mW. Combinational logic grows
by 0.36 mW, which the banks more than account for.

Release 1.1
-----------

Run ``release-1.1``, final database of commit aa51f83, the same workload and
method (``make power-split`` on the run's sign-off folder). Its placement
differs from ``power-3``'s (``runs/release_1_1.rst``), and its Vt recovery
holds the slew limit. Power in mW.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock buffers and inverters
     - 1,588
     - 2.218
     - 3.117
     - 0.005
     - 5.340
   * - Clock gates
     - 121
     - 0.100
     - 0.021
     - 0.000
     - 0.121
   * - Register clock pins
     - (12,487)
     - 5.845
     -
     -
     - 5.845
   * - Registers, the rest
     - 12,487
     - 2.946
     - 0.796
     - 0.014
     - 3.755
   * - Combinational logic
     - 39,893
     - 1.801
     - 3.173
     - 0.029
     - 5.003
   * - Hold buffers
     - 893
     - 0.029
     - 0.025
     - 0.000
     - 0.054
   * - **Standard cells**
     -
     -
     -
     -
     - **20.118**
   * - Register files, Liberty
     - 8
     - 48.497
     - 0.052
     - 1.031
     - 49.580
   * - Register files, 3 mW each
     -
     -
     -
     -
     - 24.000
   * - **Total (the sign-off's power_mw)**
     -
     -
     -
     -
     - **93.698**

By unit, in mW, as above.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14

   * - Unit
     - Cells
     - Standard cells
     - Clock
     - Hold buffers
   * - Banks (8)
     - 15,077
     - 8.185
     - 4.581
     - 0.030
   * - Lanes (3)
     - 15,248
     - 4.214
     - 1.820
     - 0.009
   * - Shared clock tree
     - 587
     - 1.282
     - 1.243
     - 0.000
   * - Shot input
     - 4,773
     - 0.638
     - 0.372
     - 0.004
   * - Crossbar
     - 3,606
     - 1.895
     - 0.791
     - 0.010
   * - Registers
     - 4,579
     - 0.948
     - 0.785
     - 0.000
   * - Eviction
     - 3,852
     - 0.979
     - 0.452
     - 0.000
   * - Tile directory
     - 3,551
     - 0.801
     - 0.591
     - 0.000
   * - Dispatch
     - 1,436
     - 0.485
     - 0.365
     - 0.000
   * - Splitter
     - 1,466
     - 0.422
     - 0.252
     - 0.000
   * - Arbiter
     - 588
     - 0.233
     - 0.050
     - 0.000
   * - Ports and reset synchronizers
     - 227
     - 0.036
     - 0.003
     - 0.000

The standard cells draw 19.0% less than in release 1.0.1 and 0.08 mW more
than in ``power-3``: the registers 0.05 mW more, clock pins included, and
combinational logic 0.02 mW. The run differs from ``power-3`` in placement
and has 4.2 points fewer RVT cells, and the split does not tell the two
causes apart. Combinational logic
draws 0.38 mW more than in release 1.0.1, the banks' share as below.

Release 1.2
-----------

Run ``release-1.2``, the final database of release 1.2's engineering change
on release 1.1 (commit e6c35cc), the same workload and method, with
``make power-split`` on the change's sign-off folder. Each register file's
clock pins now pass a gate of their own, and 80 delay cells sit on file
inputs. Power in mW.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock buffers and inverters
     - 1,588
     - 2.219
     - 2.957
     - 0.005
     - 5.182
   * - Clock gates
     - 137
     - 0.150
     - 0.115
     - 0.000
     - 0.266
   * - Register clock pins
     - (12,487)
     - 5.845
     -
     -
     - 5.845
   * - Registers, the rest
     - 12,487
     - 2.946
     - 0.796
     - 0.014
     - 3.756
   * - Combinational logic
     - 39,893
     - 1.801
     - 3.158
     - 0.029
     - 4.988
   * - Hold buffers
     - 973
     - 0.032
     - 0.045
     - 0.000
     - 0.077
   * - **Standard cells**
     -
     -
     -
     -
     - **20.113**
   * - Register files, Liberty
     - 8
     - 19.868
     - 0.052
     - 1.031
     - 20.951
   * - Register files, 3 mW each
     -
     -
     -
     -
     - 24.000
   * - **Total (the sign-off's power_mw)**
     -
     -
     -
     -
     - **65.064**

By unit, in mW, as above.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14

   * - Unit
     - Cells
     - Standard cells
     - Clock
     - Hold buffers
   * - Banks (8)
     - 15,173
     - 8.180
     - 4.567
     - 0.053
   * - Lanes (3)
     - 15,248
     - 4.214
     - 1.820
     - 0.009
   * - Shared clock tree
     - 587
     - 1.282
     - 1.243
     - 0.000
   * - Shot input
     - 4,773
     - 0.638
     - 0.372
     - 0.004
   * - Crossbar
     - 3,606
     - 1.895
     - 0.791
     - 0.010
   * - Registers
     - 4,579
     - 0.948
     - 0.785
     - 0.000
   * - Eviction
     - 3,852
     - 0.980
     - 0.452
     - 0.000
   * - Tile directory
     - 3,551
     - 0.801
     - 0.591
     - 0.000
   * - Dispatch
     - 1,436
     - 0.485
     - 0.365
     - 0.000
   * - Splitter
     - 1,466
     - 0.422
     - 0.252
     - 0.000
   * - Arbiter
     - 588
     - 0.233
     - 0.050
     - 0.000
   * - Ports and reset synchronizers
     - 227
     - 0.036
     - 0.003
     - 0.000


The register files' Liberty power falls from 49.580 to 20.951 mW, 57.7% less,
because their clock pins now toggle only in cycles with an access: the read
and write enables are high in 39 to 42% of the workload's cycles, and each
file's leakage and data pins are as before. The sign-off's total falls by
28.6 mW, 30.6%. The standard cells draw 20.113 mW against 20.118 mW: the 16
gates add 0.145 mW to the clock gates' group, and the clock buffers draw
0.158 mW less, since each branch buffer now drives two gate inputs in place
of two 25 fF pins. The 80 delay
cells add 0.023 mW. The register files' figures are estimates, because their
view is abstract and typical only.

Combinational power in the banks
--------------------------------

The banks' combinational cells draw 1.719 mW against 1.310 mW in release
1.0.1 (+0.41 mW), while every other unit stays within 0.06 mW. The banks'
netlist is the same in both releases apart from two inverters, so the
difference is activity. The sign-off's activity file shows that the
registered forwarding selects now toggle 20 to 50 times as often:

.. list-table::
   :header-rows: 1

   * - Select register (mean of eight banks)
     - Toggles a second, release 1.0.1
     - Toggles a second, candidate
     - Time high, release 1.0.1
     - Time high, candidate
   * - ``sel_wr``
     - 8.1 x 10^6
     - 4.06 x 10^8
     - 0.4%
     - 18.2%
   * - ``sel_b1``
     - 6.8 x 10^6
     - 1.86 x 10^8
     - 0.3%
     - 8.3%
   * - ``sel_b2``
     - 7.4 x 10^6
     - 1.29 x 10^8
     - 0.3%
     - 5.7%
   * - ``sel_rd``
     - 1.96 x 10^7
     - 4.09 x 10^8
     - 99.0%
     - 67.8%

The cause is the new clock gate on the crossbar's X1 operation register. On
a cycle without a grant the register now keeps the last operation, so the
bank's ``r_addr`` repeats the address of the update one stage ahead. The
address compares (``hit_wr``, ``hit_b1``, ``hit_b2``) qualify only the older
stage's valid bit, not ``r_valid``, so on such idle cycles they hit, and the
forward mux switches from ``rd_q`` to ``wr_q_data`` or a bypass register.
The saturating adders then see new operands on cycles whose result is never
written. Before the gate, an idle X1 register took an all-zero operation,
whose address 0 rarely matched. Qualifying the compares with
``r_valid`` would hold the mux on ``rd_q`` through idle cycles. It is an RTL
change in the bank and needs its own review, so release 1.1 leaves it.

The register files
------------------

The register file's Liberty view charges 1.345 pJ for every rise and every
fall of ``rclk`` and of ``wclk``, whatever ``ren_in`` and ``wen_in`` are,
and 0.013 pJ for a toggle of any other input. Both clock pins run on the
free-running clock, 2.25 x 10^9 transitions a second, so each file draws
6.05 mW of clock pin power and 0.13 mW of leakage, 98% of its Liberty power.
The banks read and write only on cycles that carry an update or a clear:
``ren_in`` follows ``x2_valid`` and ``wen_in`` follows ``wr_q_valid``, and on
the workload they are high 39 to 42% of the time. Idle enables therefore
save nothing in this view. Only a gated clock on the file's pins would,
about 60% of 6.05 mW a file on this workload. That change moves the files'
clock branches, which set their input hold (see the specification's clock
section), and was not made in release 1.1.
