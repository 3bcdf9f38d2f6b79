Vt recovery timing against the sign-off
=======================================

Release 1.0's recovery stage held func setup at SS only, and the sign-off
then read func setup WNS at FF falling from 314.8 to 289.9 ps. A first fix,
which held setup at FF too, could not be trusted: on ``route-4``'s routed
database its own session read FF setup WNS 17.7 ps above the sign-off's, so
it could not hold a figure that it did not see. We timed the sign-off's worst
FF setup path in both sessions, arc by arc, found two causes, and moved the
stage to one session for each mode and corner.

The path
--------

The sign-off's worst func setup path at FF on ``route-4`` runs from the
input ``m_axis_tile_tready`` to the enable of the output FIFO's clock gate
(``u_evict/u_out_gate/u_icg/ENA``). Its input delay of 310 ps counts from the
clock arrival at a reference register, which ``at_mean_arrival`` picks as the
register nearest the mean clock arrival. Times in ps, both on the same
database and SPEF.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Sign-off (FF alone)
     - Old stage session (fast scene)
     - Difference
   * - Reference register
     - ``u_dispatch/queue_second[1]``
     - ``g_bank[3].u_bank/byp2_data[35]``
     -
   * - Clock arrival at the reference
     - 173.49
     - 160.36
     - 13.14
   * - Port to clock gate enable (6 cells)
     - 119.37
     - 112.10
     - 7.26
   * - Capture clock at the gate
     - 978.05
     - 974.86
     - -3.19
   * - Library setup time
     - 33.41
     - 32.91
     - 0.50
   * - Slack
     - 314.78
     - 332.48
     - 17.71

The four differences add up to the whole gap. What the two sessions shared
was checked first and ruled out. The stage's SPEF and the sign-off's give
every one of the 60,253 nets the same total capacitance and resistance. Both
read ``constraints/func.sdc``, so the 5% OCV, the register files' 10%, the
case analysis and the propagated clocks are the same, and the path has no
reconvergence credit in either.

Causes
------

The old session loaded both corners as two scenes of one mode. Two things
then went wrong at FF.

1. ``at_mean_arrival`` ranks registers by their worst distance from the mean
   over every corner in the session. With SS and FF loaded it picked a
   register near the mean at SS, whose FF arrival lies 13.1 ps before the
   register that the sign-off picks with FF alone. Every port path of
   ``clk`` at FF moved by that much.

2. The fast scene took its pin capacitances from the slow Liberty, which was
   read first. The FF views give larger pins (``OR2x2`` input A is 0.574 fF
   at FF and 0.473 fF at SS), so the data path and the capture clock were
   timed with loads 5 to 15% light. That made the data path 7.3 ps faster,
   the capture clock 3.2 ps earlier, and the same fault set hold at FF
   2.4 ps below the sign-off's.

The sign-off also reads copies of the flop and clock gate libraries in which
the clock gates' ``when`` condition is left out. The old session read the
kit's files, so with ``scan_en`` held at 1 in scan shift the registers behind
clock gates went untimed there.

Fix
---

``flow/vt_recover.tcl`` now starts six OpenROAD sessions
(``flow/recover_timing.tcl``): func and scan_shift at SS, FF and TT, each
with that corner's Liberty alone, the database, the stage's SPEF and the
mode's constraints, read as the sign-off reads them, with the clock gate
libraries copied the same way into the build folder. The stage sends every
swap and every revert to all six, asks the four SS and FF sessions for
violations and blame after each pass, and keeps TT for the report.

The eight figures
-----------------

Worst slack in ps on ``route-4``'s routed database before recovery. The
sign-off column is the sign-off run of ``route-4``; the other two are the
stage's own sessions on the same database.

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Corner
     - Sign-off
     - Old session
     - New sessions
   * - func
     - setup
     - SS
     - 25.52
     - 25.52
     - 25.52
   * - func
     - setup
     - FF
     - 314.78
     - 332.23
     - 314.78
   * - func
     - hold
     - SS
     - 16.16
     - 16.16
     - 16.16
   * - func
     - hold
     - FF
     - 5.54
     - 3.16
     - 5.54
   * - scan_shift
     - setup
     - SS
     - 4,811.86
     - 4,810.35
     - 4,811.86
   * - scan_shift
     - setup
     - FF
     - 5,074.47
     - 5,106.57
     - 5,074.47
   * - scan_shift
     - hold
     - SS
     - 16.16
     - 35.59
     - 16.16
   * - scan_shift
     - hold
     - FF
     - 5.54
     - 3.16
     - 5.54
   * - func
     - setup
     - TT
     - 238.21
     - not timed
     - 238.21
   * - func
     - hold
     - TT
     - 15.76
     - not timed
     - 15.76

The new sessions agree with the sign-off to 0.01 ps on all eight checks, and
on the two TT figures. Each setup and hold figure of the sign-off is the worst
over its path groups, recovery and clock gating checks included, and so is
each session's.

After recovery
--------------

Run ``recover-2`` checked the stage against the sign-off after the swaps:
``make signoff`` with the files of commit 8800bbd on a copy of ``route-4``'s build folder,
so that only recovery and the stages after it ran. The recovery stage ran
once on its own beside another copy and was copied in, since the first try
inside the run was stopped by the kernel's out-of-memory killer: two copies of
the stage's router check (about 18 GB each) had run at once. Every sign-off
item passed except ``rebuilt``, whose committed views were still release
1.0's.

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Corner
     - Before, sign-off
     - After, stage
     - After, sign-off
   * - func
     - setup
     - SS
     - 25.52
     - 25.82
     - 25.83
   * - func
     - setup
     - FF
     - 314.78
     - 316.47
     - 316.57
   * - func
     - hold
     - SS
     - 16.16
     - 27.06
     - 27.07
   * - func
     - hold
     - FF
     - 5.54
     - 6.50
     - 6.50
   * - scan_shift
     - setup
     - SS
     - 4,811.86
     - 4,818.71
     - 4,818.71
   * - scan_shift
     - setup
     - FF
     - 5,074.47
     - 5,079.42
     - 5,079.38
   * - scan_shift
     - hold
     - SS
     - 16.16
     - 27.06
     - 27.07
   * - scan_shift
     - hold
     - FF
     - 5.54
     - 6.50
     - 6.50
   * - func
     - setup
     - TT
     - 238.21
     - 239.83
     - 240.19
   * - func
     - hold
     - TT
     - 15.76
     - 16.97
     - 16.97

After the swaps the stage and the sign-off agree within 0.1 ps at SS and FF
and 0.4 ps at TT; before them they agree to 0.01 ps. The stage times the
swapped cells incrementally on the SPEF it extracted first, while the
sign-off extracts and times the final database afresh, which is the likely
source of the small gap. Every check keeps or raises its worst slack, and
TNS stays zero. Func setup at FF, which release 1.0 lost (314.8 to
289.9 ps), now rises to 316.6 ps. The stage took 964 s at four threads.

Blame
-----

With the sessions correlated, a first trial on ``route-4`` reverted the
whole 160 ps round (5,625 cells). In its second pass one endpoint, the lane 0
FIFO entry clock gate enable (``g_lane[0].u_lane/g_store[0].u_entry_gate``),
had fallen by 0.1 ps with no cell of the round on its paths or in its fanin,
and the rule then blames the whole round. A second trial also blamed the cells
on the clock nets of the path and of the ports' reference registers, and the
loads of the path's nets, and reverted the same round whole. The third adds a
last step, the round's cells in the modules of the path's cells. In it the
same pass of the same round, with the same 63 failing endpoints to the last
digit, found every endpoint explained, and the module step was needed once,
in the 65 ps round. So which cells a pass blames differed once between runs
from the same state, most likely where paths of equal slack are enumerated
in a different order. Three later runs of the final stage, at one and two
threads a session, made the same swaps round by round and the same Vt mix.
The rule itself does not change, so any run holds the eight figures, but the
Vt mix of one run is not proven to repeat in the next.
Why the gate's slack moved was not found; the session log keeps its path.
The trials ended at 78.9% RVT without the module step and 84.3% with it.
