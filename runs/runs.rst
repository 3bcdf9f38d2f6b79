Runs
====

One row per run of the flow. The main figures of the last whole sign-off run
stand in ``runs/signoff.csv``, which ``make signoff SIGNOFF_FLAGS=--record``
writes and the sign-off tool's record check compares against. Setup figures are at SS with OCV and uncertainty,
hold at FF. Before the clock tree, clocks are ideal. Area is standard-cell area
without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - synth-1
     - 1a1d7ea
     - synthesis, LANES = 4
     - 
     - 
     - 
     - 
     - 
     - 61,791
     - 10,865 with SRAMs
     - Trial synthesis and the number of lanes
   * - place-1
     - 09ba33d
     - detailed placement, LANES = 3
     - +11.2
     - 0
     - -15.4
     - 
     - 
     - 53,724
     - 7,663
     - First placement
   * - place-2
     - b22b43a
     - scan stitch after detailed placement
     - -11.3
     - -42.8
     - -9.9
     - 
     - 
     - 54,484
     - 8,780
     - Placement with scan
   * - route-trial-1
     - work tree on 09ba33d
     - global route; detailed route stopped at 60 min
     - +0.2
     - 0
     - +9.5
     - 0
     - not reached
     - 59,326
     - 8,321
     - Clock tree and routing trial
   * - route-1
     - 5571ebc
     - global route; detailed route stopped in its seventh pass at 98 min
     - +1.2
     - 0
     - +9.5
     - 0
     - 914, falling slowly
     - 65,095
     - 9,805
     - First full pass
   * - route-2
     - 37b1b00, from route-1's global route
     - detailed route, clean in 57 min; stage failed before writing
     -
     -
     -
     - 0
     - 0
     - 65,095
     - 9,805
     - First full pass
   * - route-3
     - a5805b2, from route-1's global route
     - GDS and the whole sign-off
     - +23.4
     - 0
     - +0.2
     - 0
     - 0 router markers, 0 DRC beyond stock
     - 65,095
     - 9,805
     - First full pass
   * - route-4
     - f313d02, clean clone, empty build folder
     - GDS and the whole sign-off in one ``make signoff``
     - +25.5
     - 0
     - +5.5
     - 0
     - 0 router markers, 0 DRC beyond stock
     - 60,354
     - 9,456
     - Closure records (``closure_*.rst``), ``route_4.rst``
   * - recover-1
     - 836f7b6, on route-4's build folder
     - Vt recovery, GDS, views, the whole sign-off: SIGNOFF PASS (release 1.0)
     - +25.6
     - 0
     - +6.9
     - 0
     - 0 router markers, 0 DRC beyond stock
     - 60,354
     - 9,456
     - ``recover_1.rst``
   * - recover-trials
     - fb3c831 and the two versions before it, on route-4's routed database
     - Vt recovery stage alone, four runs: the first two reverted the 160 ps round whole (78.9% RVT), the third and fourth (one and two threads a session) kept it (84.3% RVT); figures of the stage's own sessions
     - +25.8
     - 0
     - +6.5
     - 
     - 
     - 60,354
     - 9,456
     - ``recover_correlation.rst``
   * - recover-2
     - 8800bbd, on a copy of route-4's build folder
     - Vt recovery timed one session a mode and corner, GDS, views, the whole sign-off: every item passes but ``rebuilt`` (views of release 1.0 still committed)
     - +25.8
     - 0
     - +6.5
     - 0
     - 0 router markers, 0 DRC beyond stock
     - 60,354
     - 9,456
     - ``recover_correlation.rst``
   * - release-1.0.1
     - 5d6d84b, clean clone, empty build folder
     - Synthesis to GDS, Vt recovery, views, the whole sign-off: SIGNOFF PASS, 29 checks, lock and rebuilt among them (release 1.0.1)
     - +25.8
     - 0
     - +6.5
     - 0
     - 0 router markers, 0 DRC beyond stock
     - 60,354
     - 9,456
     - ``release_1_0_1.rst``
   * - power-cts-1
     - e84f4a4 with BUFx4 leaves, BUFx8 levels and no dummy loads, scan bands of the fast corner; placement of release-1.0.1
     - clock tree stage
     - +0.5
     - 0
     - +5.0
     - 
     - 
     - 57,102
     - 9,150
     - ``closure_clock_power.rst``
   * - power-cts-2
     - as power-cts-1 with BUFx8 root and no BUFx12 in the buffer list
     - clock tree stage
     - +0.1
     - 0
     - +5.0
     - 
     - 
     - 57,077
     - 9,099
     - ``closure_clock_power.rst``
   * - power-cts-3
     - as power-cts-2 with the core chains cut from one walk and the hold margins by group
     - global route
     - -0.1
     - -0.1
     - +7.1
     - 
     - 
     - 57,199
     - 9,110
     - ``closure_scan_hold.rst``, ``closure_hold_margin.rst``
   * - power-1
     - 430081d without the HB cells, from synthesis of the release 1.1 RTL; die shrunk to 190.836 x 127.440 um
     - global route; detailed routing stopped in its first pass when power-2 replaced it
     - +1.0
     - 0
     - +7.0
     - 
     - 
     - 55,449
     - 8,950
     - ``closure_clock_power.rst``, ``closure_hold_margin.rst``
   * - power-1b
     - as power-1 with no hold repair in the clock tree stage
     - global route, 25.4 ps of hold TNS at FF left unrepaired
     - +0.1
     - 0
     - -14.6
     - 
     - 
     - 55,512
     - 8,954
     - ``closure_hold_margin.rst``
   * - power-2
     - 430081d; die shrunk to 190.836 x 127.440 um, which CI's floorplan check then failed
     - detailed routing, stopped there
     - -0.5 (global route)
     - -0.6 (global route)
     - +7.1 (global route)
     - 
     - 
     - 54,990
     - 8,942
     - ``closure_hold_margin.rst``
   * - power-3
     - 134564c, clean clone, empty build folder
     - Synthesis to GDS, Vt recovery, views, the whole sign-off: 28 checks pass, ``rebuilt`` and ``record`` fail as expected before a release run; every own check passes
     - +27.8
     - 0
     - +8.4
     - 0
     - 0 router markers, 0 DRC beyond stock
     - 54,978
     - 8,942
     - ``power_3.rst``
   * - views-1.1
     - 39a6d36, clean clone, empty build folder
     - Synthesis to GDS, views, the whole sign-off: 27 checks pass; ``rebuilt`` fails against ``power-3``'s views, ``electrical`` on 12 pins over the slew limit at SS after Vt recovery; every own check passes. Detailed placement mirrored 15,476 cells against ``power-3``'s 15,475
     - +25.1
     - 0
     - +8.4
     - 0
     - 0 router markers, 0 DRC beyond stock
     - 54,982
     - 8,942
     - ``release_1_1.rst``
   * - views-1.1 twin
     - 39a6d36, clean clone, empty build folder
     - Stopped after global routing, every stage's database equal to ``views-1.1``'s byte for byte
     -
     -
     -
     - 0
     -
     -
     -
     - ``release_1_1.rst``
   * - recover-slew
     - views-1.1's build folder, from Vt recovery, with the slew rule
     - Vt recovery to the views and the whole sign-off: SIGNOFF PASS with 30 checks once its own views were copied in; every own check passes; its views committed in aa51f83
     - +25.1
     - 0
     - +8.4
     - 0
     - 0 router markers, 0 DRC beyond stock
     - 54,982
     - 8,942
     - ``release_1_1.rst``
   * - release-1.1
     - aa51f83, clean clone, empty build folder
     - Synthesis to GDS, Vt recovery, views, the whole sign-off: SIGNOFF PASS with 29 checks, ``rebuilt`` among them; every own check passes; ``--release`` on the same build at 6ff749c: SIGNOFF PASS with 30 checks
     - +25.1
     - 0
     - +8.4
     - 0
     - 0 router markers, 0 DRC beyond stock
     - 54,982
     - 8,942
     - ``release_1_1.rst``
   * - eco-1
     - 06a78e9, release 1.1's database rebuilt
     - ECO insertion with re-tapped branches, routed clean; timing sessions ran on a SPEF that missed the new gates' nets, repair stopped
     -
     -
     -
     - 0
     - 0 router markers
     -
     -
     - ``eco_1.rst``
   * - eco-2
     - b067d94, as eco-1
     - ECO insertion with the gates in the branch buffers' place, routed clean; timing sessions stopped on 111 routed drivers without parasitics
     -
     -
     -
     - 0
     - 0 router markers
     -
     -
     - ``eco_1.rst``
   * - eco-3
     - as eco-2, gates named at the top of the hierarchy
     - Timing sessions after routing: 109 setup endpoints under 20 ps at SS, hold misses at FF and SS; repair stopped
     - -3.7
     - -27.1
     - -7.4
     - 0
     - 0 router markers
     -
     -
     - ``eco_1.rst``
   * - eco-4
     - gates behind the branch buffers, repair with the lead rule
     - Insertion, repair (48 delay cells), fill, views and the ECO's sign-off: 29 checks passed, ``frozen`` (except names) and ``record`` (no row yet) failed; one file input at 5.1 ps of hold against the lead rule's 5.5 ps
     - +25.1
     - 0
     - +5.1
     - 0
     - 0 router markers, 0 DRC beyond stock
     - 55,046
     - 8,956
     - ``eco_1.rst``
   * - eco-5
     - b11c996, eco-4's build folder from the repair
     - Repair (80 delay cells), fill, views and the ECO's sign-off: 30 checks passed, ``record`` failed (no row yet); every own check of the ECO passes; its views committed in b11c996
     - +25.1
     - 0
     - +7.5
     - 0
     - 0 router markers, 0 DRC beyond stock
     - 55,078
     - 8,958
     - ``eco_1.rst``
   * - release-1.2
     - e6c35cc, clean clone, empty build folder
     - Release 1.1 rebuilt byte for byte and signed off (SIGNOFF PASS, 29 checks), then the change on its recovered database, its views and its sign-off: SIGNOFF PASS with 30 checks; every own check passes on both databases; ``--release`` on the change at da45caf: SIGNOFF PASS with 31 checks
     - +25.1
     - 0
     - +7.5
     - 0
     - 0 router markers, 0 DRC beyond stock
     - 55,078
     - 8,958
     - ``release_1_2.rst``
