# Skiathos-SSA

Skiathos-SSA is the shot sorter and dose-tile accumulator of a multi-beam mask
writer's data path. It takes fractured shots on a 64-bit AXI4-Stream, cuts them
into per-tile pieces, rasterizes the pieces in three lanes into 8-pixel row
words, and adds the words with 8-bit saturation into eight two-port SRAM banks.
Closed 32 x 32 pixel tiles leave on a 128-bit AXI4-Stream in column, pass and
row order, and are cleared as they are read. An APB3 port on its own clock sets
the geometry and reads the counters. The block is closed flat on ASAP7 at
1.125 GHz, with eight fakeregfile_128x64 macros.

![Placed cells of the release 1.1 candidate by unit](doc/figures/units.png)

Standard cells of run `power-3`, the release 1.1 candidate, coloured by unit,
inside the L outline; the notch in the northeast corner is left for the
formatter. The front end sits in the west strip and the APB slave in its
southwest corner. The lanes fill the lower leg and reach into the west strip
between them, with the arbiter and crossbar where the lanes meet the banks.
The banks sit around their register files in the upper leg and under the
notch, and eviction runs along the notch's inner edge, where the tile output
pins are.

**Status: release 1.1 candidate; not yet signed off.** Main carries the power
and area changes of release 1.1:
clock gates on the shot queue entries and the crossbar's X1 operation
registers, clock trees of BUFx4 leaves and BUFx8 above them without dummy
loads, core scan chains cut from one walk over the clock leaves, hold margins
measured by capturing group with HB delay cells, and a floorplan held to the
frozen outline. Run `power-3`, one `make signoff JOBS=8` from a clean clone of
commit 134564c into an empty build folder (2 h 16 min), passes 28 sign-off
checks and every own check. It fails `rebuilt` and `record`, as any run must
before the release run: its views are now committed, and the release run
renews `runs/signoff.csv`. The release run and `signoff run --release` have
not been run for release 1.1 (`runs/power_3.rst`). The last signed-off
release is 1.0.1, commit 5d6d84b, described below.

| Figure | Release 1.0.1 (`release-1.0.1`, 5d6d84b) | Release 1.1 candidate (`power-3`, 134564c) |
|---|---|---|
| Standard-cell power on the workload | 24.83 mW | 20.04 mW (-19.3%) |
| of it the clock network | 15.94 mW | 11.28 mW |
| Sign-off power, register files at Liberty plus 3 mW | 98.42 mW | 93.62 mW |
| Hold buffers, on scan inputs | 3,689, 1,388 | 897, 78 |
| Cell area | 9,456.0 um2 | 8,942.0 um2 (-5.4%) |
| func setup at SS, hold at FF | +25.8 ps, +6.5 ps | +27.8 ps, +8.4 ps |
| Mean insertion delay of `clk` at SS, spread | 276.5 ps, 166.9 ps | 320.8 ps, 198.6 ps |
| Vt mix SLVT, LVT, RVT | 3.0%, 12.7%, 84.3% | 2.8%, 13.3%, 83.9% |
| Standard-cell TT leakage | 34.9 uW | 29.4 uW |
| Throughput, sustained workload | 0.923 | 0.923 |

Power is split by group and unit with `make power-split` on each run's
sign-off folder (`runs/power_split.rst`), which also shows where the register
files' power comes from. The trials that led to these changes are in
`runs/closure_clock_power.rst`, `runs/closure_scan_hold.rst` and
`runs/closure_hold_margin.rst`.

### Release 1.0.1

**Release 1.0.1, signed off.** One `make signoff JOBS=8
SIGNOFF_FLAGS=--record` from a clean clone of commit 5d6d84b into an empty
build folder (run `release-1.0.1`, 2 h 33 min) gives SIGNOFF PASS in both
modes with 29 checks passed, `lock` and `rebuilt` among them, and every own
check of the final database passes: the shift check through all eight chains,
the four-state run after reset, the floorplan check, the Vt mix with TT
leakage, and the views check. The run renewed
`runs/signoff.csv`; with it committed (97aee51), `signoff run --release` on
the same build gives SIGNOFF PASS with 30 checks passed, `lock`, `rebuilt` and
`record` among them (`runs/release_1_0_1.rst`). Frozen,
antenna, levels and faults do not apply to this block.

Release 1.0.1 closes release 1.0's one miss. Vt recovery now times each mode
at SS, FF and TT in an OpenROAD session of its own, which reads the same eight
setup and hold figures as the sign-off to 0.01 ps, and no check loses worst
slack at SS or FF (`runs/recover_correlation.rst`). Worst slack in ps from
the sign-off runs, before recovery (the routed database, the same in both
releases) and after:

| Check | Before (`route-4`) | Release 1.0 (`recover-1`) | Release 1.0.1 (`release-1.0.1`) |
|---|---|---|---|
| func setup at SS | +25.52 | +25.57 | +25.83 |
| func setup at FF | +314.78 | +289.87 | +316.57 |
| func setup at TT | +238.21 | +195.06 | +240.19 |
| func hold at SS | +16.16 | +34.06 | +27.07 |
| func hold at FF | +5.54 | +6.88 | +6.50 |
| scan_shift setup at FF | +5,074.47 | +5,079.44 | +5,079.38 |
| scan_shift hold at FF | +5.54 | +6.88 | +6.50 |

Holding setup at FF as well leaves a few more cells low than release 1.0 did:
RVT 84.3% against 86.3%, SLVT 3.0% against 3.1%, and standard-cell leakage
at TT 34.9 uW against 32.8 uW (127.3 uW before recovery).

Open and unchecked:

- Release 1.1 needs its release run: one uninterrupted `make signoff` from a
  clean clone at the release commit with `--record`, then `signoff run
  --release`. The integration notes and the specification quote run
  `power-3`, which the release run's figures must replace table by table.
- The clock and reset pins of release 1.1 sit 1.536 um west of release
  1.0.1's, because they follow the middle of the lanes' region, whose edge
  follows the front end's synthesized area. The outline and all other pins
  are unchanged.
- The smaller clock buffers lengthen the tree: mean insertion delay at SS
  rose by 44 ps and the spread by 32 ps. A shorter tree was not tried.
- The register files' Liberty power is all clock-pin power (6.05 mW a file
  on every cycle), so gating their clocks on idle cycles would save about
  60% of it on the workload. That moves their early clock branches, which
  set their input hold, and was left for a later release.
- Combinational logic draws 0.36 mW more in `power-3` than in release 1.0.1,
  and which cells take it was not traced.
- Clock gates were not moved next to their registers, and no cell was
  downsized for area or power beyond what timing repair does.
- Sign-off counts each register file at its Liberty power on the workload plus
  the limits' 3 mW, about 9.2 mW, in the drop analysis, against the
  specification's estimate of 3 mW a file. The drop passes either way.
- CI took 23 and 26 minutes on 134564c and 0ae3c4d against the 20 aimed
  at. The flow through placement takes most of it, and the function checks
  run beside it.
- In the recovery trials one endpoint, a lane FIFO clock gate enable, lost
  0.1 ps with no swapped cell on its paths, their nets or its fanin, and the
  cause was not found; the stage then blames the round's cells in the path's
  modules. Which cells a pass blames differed once between two runs from the
  same state, so the Vt mix is not proven to repeat from run to run, although
  later runs repeated it exactly.
- The recovery stage runs two router checks of about 18 GB each; two copies of
  the stage at once were stopped by the out-of-memory killer on 47 GB.
- The flow's own repair stages and the fill stage's report still time both
  corners in one session. Against the sign-off this mostly moves the port
  budgets' reference register; the hold margins now cover what extraction
  takes away (`runs/closure_hold_margin.rst`). Only the sign-off's figures
  are quoted.
- The netlist with physical cells was not compared with the layout.

## RTL freeze

RTL freeze is declared from run `route-3` on. The outline is fixed and never
grows: an L in a 192.456 x 128.520 um bounding box, with the notch from
(128.304, 64.260) to (192.456, 128.520) um, so 20,612.0 um2 of L and
19,923.4 um2 of core. The specification's floorplan section gives the
polygon, and the floorplan check holds every layout to the die size.

## Targets and results

Release 1.0.1 is run `release-1.0.1`: one `make signoff` from a clean clone of
commit 5d6d84b into an empty build folder, from synthesis through routing (the
same database as run `route-4`), Vt recovery, fill, the hand-off views, the
whole sign-off run and the own checks. Paths and power that touch the SRAMs
are estimates, because their timing and power views are abstract and typical
only.

| Target | Specification | Measured | Check | Run (commit) |
|---|---|---|---|---|
| Core clock | 1.125 GHz (888.889 ps) at SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | setup slack +25.8 ps at SS in func, +4,819 ps in scan shift, extracted | signoff `slack` | `release-1.0.1` (5d6d84b) |
| Hold | 8 ps uncertainty, at SS and FF | +6.5 ps at FF, +27.1 ps at SS, both modes | signoff `slack` | `release-1.0.1` (5d6d84b) |
| APB clock | 100 MHz, asynchronous | met; every crossing listed by scheme | signoff `slack`, `crossings` | `release-1.0.1` (5d6d84b) |
| Port budgets | shot input 355 ps, tile output 310 ps, APB 4.5 ns | met; port registers within 23.4 ps of the mean arrival in func (limit 44.4 ps) | signoff `sdc`, `clocks` | `release-1.0.1` (5d6d84b) |
| Modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF | signoff `corners` | `release-1.0.1` (5d6d84b) |
| Throughput, sustained workload | at least 0.7 updated words per lane cycle | 0.923 | bench `+test=workload` | `release-1.0.1` (5d6d84b) |
| Cells | about 50,000 placed; LANES 3 to 5 | 54,723 synthesized, 60,354 placed with LANES = 3 (3,689 hold buffers) | signoff `size`, `placement` | `release-1.0.1` (5d6d84b) |
| Outline | fixed at RTL freeze: 192.456 x 128.520 um bounding box | 24,734.45 um2 | signoff `goals` | `release-1.0.1` (5d6d84b) |
| Starting utilization | 54%, SRAMs and halos excluded | 54.6% at the floorplan; 59.3% after routing | floorplan check | at the floorplan, CI at 99975c1; after routing, `release-1.0.1` (5d6d84b) |
| Scan | 8 chains, 0 to 6 core (balanced), 7 APB | 1,710 / 1,709 / 515 flops, ordered along the clock leaves; the shift check passes on the routed netlist | `make check-final` | `release-1.0.1` (5d6d84b) |
| Routing | signals on M1 to M7, power on M8 and M9 | signals on M2 to M7, 0 router markers, 0 DRC beyond the stock markers, LVS clean | signoff `routing`, `drc`, `lvs` | `release-1.0.1` (5d6d84b) |
| Static IR drop | 3% per rail at TT, 3 mW per SRAM | 1.59% (11.1 mV), the worse rail | signoff `ir` | `release-1.0.1` (5d6d84b) |
| Clock slew | 60 ps at clock pins at TT | 26.6 ps at register clock pins (signoff), 39.7 ps worst leaf with the register file branches (flow report) | signoff `clocks` | `release-1.0.1` (5d6d84b) |
| Power |  | 98.4 mW on the workload, 1.08 mW leakage at TT (estimate) | signoff `power` | `release-1.0.1` (5d6d84b) |
| Vt mix | SLVT at most 28%, RVT at least 35% after recovery | before recovery 18.8% SLVT, 50.2% RVT; after 3.0% SLVT, 84.3% RVT, 12.7% LVT of 60,354 cells | `make check-final-vt`, recovery report | `release-1.0.1` (5d6d84b) |
| TT leakage | as low as slack allows | standard cells 127.3 uW before recovery, 34.9 uW after (OpenSTA); block 1.159 mW before, 1.066 mW after, 1.031 mW of it the register files' abstract views | `make check-final-vt` | before `route-4` (f313d02), after `release-1.0.1` (5d6d84b) |
| Bench on netlists | passes on the synthesized and final netlists | passes from three random starts and all ones | signoff `gatesim` | `release-1.0.1` (5d6d84b) |
| Bench coverage | 90% of lines and branches | 100% lines, 99.4% branches | signoff `coverage` | `release-1.0.1` (5d6d84b) |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95% | signoff `mutants` | `release-1.0.1` (5d6d84b) |
| Hand-off views | GDS, LEF, scan-inserted netlist, Liberty at SS and FF, SPEF, SDC | written from the recovered database; the views check compares all 782 arcs a corner of the 292 ports that have arcs with flat timing, within 1.4 ps | `make views`, `make check-views`, signoff `rebuilt` | `release-1.0.1` (5d6d84b); `rebuilt` in the release run |

The block is flat, so flat timing across levels does not apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM simulation model |
| `tb/` | The self-checking top-level testbench and its scoreboard |
| `model/` | Python reference model with a cycle estimate, and two Murphi models |
| `constraints/` | SDC for the modes `func` and `scan_shift` |
| `flow/` | ORFS synthesis settings, our own OpenROAD stages and the view scripts |
| `views/` | The abstract LEF and the Liberty views at SS and FF, generated by `make views` |
| `signoff/` | Sign-off configuration, locked limits and the open items |
| `scripts/` | The project's own checks: floorplan, four-state reset run, scan shift, Vt mix and leakage, views; the drop split by layer and the workload power split by group and unit |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | The table of runs and a record of each run that decided something |

## Tools

The sign-off tool is the installed `signoff` command; only its SIGNOFF PASS
counts as signed off. The flow needs OpenROAD-flow-scripts with the asap7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, KLayout for the
GDS and the pictures, Verilator, Icarus Verilog and Python 3.11. `make model`
needs the Debian package `rumur`.

## Commands

The test command, which CI runs:

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutant checks
beside the flow: the four-state reset run, the flow through detailed placement
and the scan stitch, `signoff run --early` on the stitched database, the
floorplan check and the scan shift check. It takes 23 to 26 minutes, most of
it the flow through placement. Other targets:

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks only |
| `make synth`, `make floorplan`, `make place` | the flow up to that stage, in `build/flow` |
| `make cts`, `make route`, `make recover` | clock tree with scan order and timing repair, global and detailed routing, Vt recovery |
| `make final` | fill, the final database, DEF, netlist and GDS, the pictures and the TT leaf slew reports |
| `make views` | the hand-off views in `build/flow/views`: GDS, LEF, netlists, SPEF, SDC per mode, Liberty at SS and FF |
| `make signoff` | everything above, the whole sign-off run in `build/signoff-full`, then `make check-final` and `make power-split` (hours) |
| `make check-final` | own checks of the final database: scan shift, four-state run, floorplan, Vt mix and TT leakage, views |
| `make power-split` | the workload power of a sign-off run (`POWER_SIGNOFF`, default `build/signoff-full`) by group and unit |
| `make check-floorplan`, `make check-scan` | the floorplan check and the scan shift check, each also on its bad cases |
| `make model` | the Murphi models (outside CI) |
| `make four-state` | the four-state reset simulation in Icarus on the RTL |

`build/` may be a link to a folder elsewhere. Each stage is redone when the
content of its inputs changes. Detailed routing takes 14 threads
(`FLOW_ROUTE_THREADS`), global placement and global routing eight, and the
other stages four (`FLOW_THREADS`). A whole run from an empty build folder to
the sign-off verdict takes about two and a half hours on 15 cores.
