Release 1.1
===========

Release 1.1 is signed off by run ``release-1.1``, one ``make signoff JOBS=8
SIGNOFF_FLAGS=--record`` in a fresh clone of commit aa51f83 with an empty
build folder, from synthesis to GDS, the hand-off views, the whole sign-off
run and the own checks. Two runs came before it on the way to that commit,
and a third was cut off when the machine was replaced.

Runs before the release run
---------------------------

Run ``release-1.1``'s first attempt, at commit d129ba9 on the machine before,
was cut off in detailed routing when that machine was shut down. Its
detailed placement had mirrored 15,476 cells, where run ``power-3``, whose
views the release candidate carried, had mirrored 15,475. Its database had
been equal to ``power-3``'s byte for byte up to global placement.

Run ``views-1.1`` is a ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 39a6d36 (the flow and design of d129ba9) with an empty
build folder, on this machine. A twin, the same command in a second fresh
clone, ran beside it and was stopped after global routing. Both mirrored
15,476 cells, and their databases were equal byte for byte after every stage
up to global routing (MD5 of each stage's database). So the flow repeats
itself on this machine, and ``power-3`` is the run that came out differently;
its build folder was lost with the machine before, so the cause was not
found. OpenROAD's mirroring step is known to depend on the order of objects
in memory (the pull request "dpl: make optimize_mirroring deterministic").

The sign-off of ``views-1.1`` ended in SIGNOFF FAIL with 27 checks passed:

::

    FAIL  rebuilt      1 of 3 items passed, 0 s
            fail views/skiathos_ssa_ff.lib: 354 entries differ from build/flow/views/skiathos_ssa_ff.lib: ...
            fail views/skiathos_ssa_ss.lib: 405 entries differ from build/flow/views/skiathos_ssa_ss.lib: ...
    FAIL  electrical   11 of 13 items passed, 312 s
            fail slew/func/SS: 12 pins over; worst g_lane[2].u_lane/store_read[2]$_SDFFE_PP0P_/SI 0.3417 ns (at most 0.32), g_bank[5].u_bank/_2215_/B 0.3328 ns (at most 0.32)
            fail slew/scan_shift/SS: 12 pins over; ...

``rebuilt`` failed because the committed views were ``power-3``'s. The 12
slew misses sit on two nets. ``g_bank[5].u_bank/rq_addr[6]`` drives its bank's
logic and the scan input of ``g_lane[2].u_lane/store_read[2]``, and
``u_regs/counter[106]`` drives its own logic and the scan input of
``g_bank[5].u_bank/r_clear``; both hops cross the block. The Vt recovery
stage had moved both flops from LVT to RVT (``SDFHx1_ASAP7_75t_L`` to ``_R``
between the routed and the final database), and the weaker driver took the
slew at SS to 332.8 and 341.7 ps against the kit's 320 ps. The recovery rule
guarded slack only. Every other own check of ``views-1.1`` passed.

The fix
-------

The recovery sessions (``flow/recover_timing.tcl``) now set a design-wide
maximum transition of 315 ps, the kit's 320 ps less 5 ps, and list every pin
over it with ``report_check_types -max_slew -violators``. A pin that was
under 315 ps before recovery must stay under it, and one that was over it
must not get worse by more than 0.5 ps; a failing pin blames the round's
cells on its net and on the nets into its driver, which are put back as for a
failing endpoint. The stage stops on a report line that it cannot read. On
the recovered database of ``views-1.1`` the session lists the same 12 pins
at the same slews as the sign-off (341.71 ps at
``g_lane[2].u_lane/store_read[2]$_SDFFE_PP0P_/SI``), so the rule sees what
the sign-off sees.

Run ``recover-slew`` reran ``views-1.1``'s build folder from the recovery
stage with the rule: no pin over 315 ps in any held session before or after,
54 cells fewer on RVT than without the rule, and every slack the same to
0.1 ps. Its sign-off, still against ``power-3``'s committed views, gave
``electrical`` 13 of 13 and ``slack`` 42 of 42; with its own views copied
in, a whole sign-off run gave SIGNOFF PASS with 30 checks, and every own
check passed. Its views, committed in aa51f83 with the rule, are the ones
that the release run has to rebuild.

Release run
-----------

Run ``release-1.1`` is one ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` in
a fresh clone of commit aa51f83 with an empty build folder. It started at
16:14 UTC and ended at 17:54 UTC, 5,977 s in all, with exit 0. Threads were
pinned as before: four for every stage (the recovery stage's six timing
sessions take one each), eight for global placement and global routing, 14
for detailed routing. The clone sat beside the folder of the locked limits,
so ``lock`` applied. The sign-off of ``recover-slew`` and the port figures
below ran beside it for part of the time, so the stage times are not those
of an idle machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 133
   * - floorplan, macros, pins, grid, scan swap
     - 148
   * - global placement
     - 551
   * - detailed placement
     - 125
   * - scan stitch
     - 62
   * - clock tree, scan order, repair
     - 286
   * - global route and repair
     - 408
   * - detailed route
     - 1,576
   * - Vt recovery (six timing sessions, two router checks)
     - 621
   * - fill, extraction, reports
     - 326
   * - GDS
     - 10
   * - hand-off views
     - 357
   * - sign-off run, own checks, power split
     - about 1,370

Every stage's database up to global routing came out equal to ``views-1.1``'s,
and from detailed routing on equal to ``recover-slew``'s, byte for byte: the
routed, the recovered and the final database, the recovery report apart from
its times, the fill stage's clock and leaf slew reports, the chain list, the
LEF, both Liberty views, both netlists and both SDC views. The GDS and the
SPEF of the views differ only in their date lines. So the views committed in
aa51f83 were rebuilt exactly, and ``rebuilt`` passed inside the run.

Verdict
-------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 44 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  parasitics   3 of 3 items passed, 179 s
    PASS  electrical   13 of 13 items passed, 180 s
    PASS  slack        42 of 42 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 189 s
    PASS  corners      11 of 11 items passed, 189 s
    PASS  crossings    9 of 9 items passed, 197 s
    PASS  lvs          7 of 7 items passed, 236 s
    PASS  macros       7 of 7 items passed, 429 s
    PASS  power        4 of 4 items passed, 461 s
    PASS  coverage     3 of 3 items passed, 480 s
    PASS  bench        16 of 16 items passed, 550 s
    PASS  routing      6 of 6 items passed, 602 s
    PASS  exceptions   3 of 3 items passed, 682 s
    PASS  constrained  19 of 19 items passed, 683 s
    PASS  clocks       16 of 16 items passed, 683 s
    PASS  sdc          21 of 21 items passed, 683 s
    PASS  ir           2 of 2 items passed, 690 s
    PASS  gatesim      24 of 24 items passed, 706 s
    PASS  drc          3 of 3 items passed, 810 s
    PASS  mutants      2 of 2 items passed, 846 s
    PASS  rtl          7 of 7 items passed, 888 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS skiathos_ssa: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks of ``make check-final`` then passed, each bad case failing as
it must: the shift check through all eight chains (``SCAN_SHIFT PASS``), the
four-state run after reset (``FOUR_STATE PASS``), the floorplan check (0
failed, 56.1% of the L's free rows after routing), the Vt mix (meets the
target) and the views check (``views check passed``, 782 arcs a corner, the
largest gap 2.3 ps at SS and 1.2 ps at FF). ``make power-split`` wrote the
split in ``runs/power_split.rst``. ``record`` does not compare in a run that
writes the record; the committed ``runs/signoff.csv`` is that run's output.

Figures
-------

The README, the integration notes and the specification take their figures
from this run. Worst func slack in ps from the sign-off, and the recovery
stage's before and after, one session a mode and corner:

.. list-table::
   :header-rows: 1

   * - Check
     - Before recovery
     - After recovery
     - Sign-off
   * - func setup at SS
     - 24.96
     - 25.11
     - 25.11
   * - func setup at FF
     - 309.28
     - 311.26
     - 311.28
   * - func setup at TT
     - 228.45
     - 230.26
     - 230.26
   * - func hold at SS
     - 25.99
     - 27.81
     - 27.81
   * - func hold at FF
     - 5.06
     - 8.43
     - 8.43
   * - func hold at TT
     - 14.55
     - 17.05
     - 17.05
   * - scan_shift setup at SS
     - 4,826.19
     - 4,830.17
     - 4,830.17
   * - scan_shift setup at FF
     - 5,107.44
     - 5,109.24
     - 5,109.24

Vt mix by instance count, from the recovery stage's report, and TT leakage
from ``scripts/vt_report.py`` on the routed and the final database, the
same tool and method as for release 1.0.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before recovery
     - Release 1.0.1
     - Release 1.1
   * - LVT
     - 18,474 (33.6%)
     - 7,678 (12.7%)
     - 9,488 (17.3%)
   * - SLVT (at most 28%)
     - 10,992 (20.0%)
     - 1,784 (3.0%)
     - 1,686 (3.1%)
   * - RVT (at least 35%)
     - 25,516 (46.4%)
     - 50,892 (84.3%)
     - 43,808 (79.7%)
   * - Standard cell leakage at TT, OpenSTA (at most 34.9 uW)
     - 121.7 uW
     - 34.9 uW
     - 34.4 uW
   * - Standard cell leakage at TT, Liberty state mean
     - 210.9 uW
     - 59.0 uW
     - 55.9 uW
   * - Block leakage at TT, OpenSTA
     - 1.153 mW
     - 1.066 mW
     - 1.066 mW

The fill stage's clock report gives 893 hold buffers: 76 on scan inputs, 815
on functional inputs, 2 on both, none on register file inputs. Cell area is
8,942.4 um2 and 54,982 cells are placed. The workload's power is 93.698 mW,
20.118 mW of it standard cells (``runs/power_split.rst``). Mean insertion
delay of ``clk`` at SS is 321.2 ps, from 188.3 to 389.8 ps (a register
file's branch is the earliest, on purpose). Clock slew at the register clock
pins at TT is 46.8 ps against 60 ps, and the static drop 1.66% (11.6 mV) on
``VSS`` against 3%.

Release run
~~~~~~~~~~~

``signoff run signoff/skiathos_ssa.toml --release -j 8 --out
build/signoff-release`` on the same build folder, from the same clone moved on
to commit 6ff749c (the renewed ``runs/signoff.csv`` committed), ran from
17:58 to 18:13 UTC:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS skiathos_ssa: 30 passed; not applicable: frozen, antenna, levels, faults

``frozen`` and ``faults`` have no entries, the kit has no antenna rules, and
the block has no hardened level below it. The own checks were not run again
in the release run; they ran in ``make signoff`` above. CI (``.ci/run`` on a
clean clone of 6ff749c with an empty HOME) passed in 1,060 s beside it.

After the release
-----------------

The slew procedures of ``flow/recover_timing.tcl`` were then moved ahead of
the rule check that calls them, out of the middle of the blame section's
comment, and their two copies of the worst-slew loop became one. The
recovery stage, rerun with that file on the routed database of
``views-1.1`` (the release run's, byte for byte), wrote the same database
byte for byte and the same report apart from its times.

Not checked
-----------

The netlist with physical cells was not compared with the layout. The flow's
repair stages and the fill stage's own report still time both corners in one
session; no figure here comes from them apart from the insertion range, the
hold buffer count, the register file leads and the leaf slews. The cause of
``power-3``'s different mirroring was not found.
