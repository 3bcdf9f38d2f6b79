# Skiathos-SSA

Skiathos-SSA is the shot sorter and dose-tile accumulator of a multi-beam mask
writer's data path. It takes fractured shots on a 64-bit AXI4-Stream, cuts them
into per-tile pieces, rasterizes the pieces in three lanes into 8-pixel row
words, and adds the words with 8-bit saturation into eight two-port SRAM banks.
Closed 32 x 32 pixel tiles leave on a 128-bit AXI4-Stream in column, pass and
row order, and are cleared as they are read. An APB3 port on its own clock sets
the geometry and reads the counters. The block is closed flat on ASAP7 at
1.125 GHz, with eight fakeregfile_128x64 macros.

![Placed cells of release 1.1 by unit](doc/figures/units.png)

Standard cells of run `release-1.1`, coloured by unit, inside the L outline;
the notch in the northeast corner is left for the formatter. The front end
sits in the west strip and the APB slave in its southwest corner. The lanes
fill the lower leg and reach into the west strip between them, with the
arbiter and crossbar where the lanes meet the banks. The banks sit around
their register files in the upper leg and under the notch, and eviction runs
along the notch's inner edge, where the tile output pins are.

**Status: release 1.1, signed off.** One `make signoff JOBS=8
SIGNOFF_FLAGS=--record` from a clean clone of commit aa51f83 into an empty
build folder (run `release-1.1`, 16:14 to 17:54 UTC, 5,977 s) gives SIGNOFF PASS in both modes
with 29 checks passed, `lock` and `rebuilt` among them, and every own check
of the final database passes: the shift check through all eight chains, the
four-state run after reset, the floorplan check, the Vt mix with TT leakage,
and the views check. With the renewed `runs/signoff.csv` committed
(6ff749c), `signoff run --release` on the same build gives SIGNOFF PASS
with 30 checks passed, `record` among them (`runs/release_1_1.rst`). Frozen,
antenna, levels and faults do not apply to this block.

Release 1.1 takes back power and area that closure of release 1.0.1 spent, at
the same clock, outline, constraints and limits. It adds clock gates on the
shot queue entries and the crossbar's X1 operation registers, builds the
clock tree from BUFx4 leaves and BUFx8 above them without dummy loads, cuts
the core scan chains from one walk over the clock leaves in order of their
fast-corner hold cost, and repairs hold at global routing with margins
measured for each capturing group, with HB delay cells allowed there only.
Vt recovery now also holds every pin's slew under the limit. The trials that
led to these changes are in `runs/closure_clock_power.rst`,
`runs/closure_scan_hold.rst` and `runs/closure_hold_margin.rst`, and the
slew rule in `runs/release_1_1.rst`.

| Figure | Release 1.0.1 (`release-1.0.1`, 5d6d84b) | Release 1.1 (`release-1.1`, aa51f83) |
|---|---|---|
| Clock buffers and inverters | 8.493 mW | 5.340 mW |
| Clock gates | 0.112 mW | 0.121 mW |
| Register clock pins | 7.334 mW | 5.845 mW |
| Registers, the rest | 3.955 mW | 3.755 mW |
| Combinational logic | 4.628 mW | 5.003 mW |
| Hold buffers | 0.309 mW | 0.054 mW |
| Standard cells on the workload | 24.830 mW | 20.118 mW (-19.0%) |
| Register files, Liberty power | 49.592 mW | 49.580 mW |
| Register files, 3 mW each from the limits | 24.000 mW | 24.000 mW |
| Sign-off power | 98.422 mW | 93.698 mW (-4.8%) |
| Hold buffers in all, on scan inputs | 3,689, 1,388 | 893, 76 |
| Cell area | 9,456.0 um2 | 8,942.4 um2 (-5.4%) |
| Placed cells | 60,354 | 54,982 |
| func setup at SS, hold at FF | +25.8 ps, +6.5 ps | +25.1 ps, +8.4 ps |
| Mean insertion delay of `clk` at SS, spread | 276.5 ps, 166.9 ps | 321.2 ps, 201.5 ps |
| Vt mix SLVT, LVT, RVT | 3.0%, 12.7%, 84.3% | 3.1%, 17.3%, 79.7% |
| Standard-cell TT leakage | 34.9 uW | 34.4 uW |
| Throughput, sustained workload | 0.923 | 0.923 |

Power is the sign-off's own figure on the sustained workload at TT, split by
group with `make power-split` on each run's sign-off folder
(`runs/power_split.rst`, which also shows where the register files' power
comes from). The hold buffers and insertion delay come from the fill stage's
clock report, the Vt mix from the recovery stage and the leakage from
`make check-final-vt`, as in release 1.0.1. Every target of release 1.1 is met:

| Release 1.1 target, against release 1.0.1 | Measured in `release-1.1` |
|---|---|
| Standard-cell power on the workload at least 15% lower | 19.0% lower; the sign-off's total 4.8% lower |
| At most 1,200 hold buffers, at most 200 on scan inputs | 893, 76 on scan inputs |
| Cell area at most 9,172 um2 | 8,942.4 um2 |
| func setup at SS at least +20 ps, TNS 0, hold positive at SS and FF in both modes | +25.1 ps; TNS 0 in every check; hold +27.8 ps at SS, +8.4 ps at FF |
| SLVT at most 28%, RVT at least 35%, TT leakage at most 34.9 uW | 3.1%, 79.7%, 34.4 uW |
| Throughput at least 0.7 | 0.923 |

Open and unchecked:

- The smaller clock buffers lengthen the tree: mean insertion delay at SS
  rose by 45 ps and the spread by 35 ps. A shorter tree was not tried.
- The standard cells' TT leakage, 34.4 uW, is 0.5 uW under the bar. The
  release candidate `power-3` had 29.4 uW with 83.9% RVT; the release run
  keeps 79.7% RVT, as its placement came out differently (next item).
- Run `power-3`, whose views the release candidate carried, could not be
  repeated: its detailed placement mirrored 15,475 cells, and three later runs
  of the same flow and inputs mirrored 15,476, so every later stage and the
  views differed and the first `make signoff` of the release (run `views-1.1`)
  failed `rebuilt`. Runs `views-1.1` and its twin, started side by side on
  this machine, were equal byte for byte through global routing, and the
  release run repeated `views-1.1` (`runs/release_1_1.rst`). The cause was
  not found; OpenROAD's mirroring step is known to depend on memory order
  (the pull request "dpl: make optimize_mirroring deterministic").
- After routing, the register file of bank 5 leads its launching registers
  by 3.0 ps more than its hold needs, the least of the eight.
- The register files' Liberty power is all clock-pin power (6.05 mW a file
  on every cycle), so gating their clocks on idle cycles would save about
  60% of it on the workload. That moves their early clock branches, which
  set their input hold, and was left for a later release.
- Combinational logic draws 0.38 mW more than in release 1.0.1 (0.36 mW in
  `power-3`, where it was traced). The banks take it: with the X1 register
  gated, an idle cycle repeats the last address, and the forward compares,
  which do not look at that stage's valid bit, switch the adders' operands on
  cycles whose result is never written (`runs/power_split.rst`). Qualifying
  the compares is an RTL change left for a later release.
- The recovery's slew rule blames every swapped cell on the failing pin's net
  and on the nets into its driver, so it may put back more swaps than the
  slew needs; on the same routed database it left 54 cells fewer on RVT
  (43,808 against 43,862) than the stage without the rule.
- Clock gates were not moved next to their registers, and no cell was
  downsized for area or power beyond what timing repair does.
- The clock and reset pins sit 1.536 um west of release 1.0.1's, because they
  follow the middle of the lanes' region, whose edge follows the front end's
  synthesized area. The outline and all other pins are unchanged.
- Sign-off counts each register file at its Liberty power on the workload plus
  the limits' 3 mW, about 9.2 mW, in the drop analysis, against the
  specification's estimate of 3 mW a file. The drop passes either way.
- Which cells a recovery pass blames differed once between two runs from the
  same state in release 1.0.1's trials, so the Vt mix is not proven to repeat
  from run to run, although every later run repeated it exactly.
- The recovery stage runs two router checks of about 18 GB each; two copies of
  the stage at once were stopped by the out-of-memory killer on 47 GB.
- The flow's own repair stages and the fill stage's report still time both
  corners in one session. Against the sign-off this mostly moves the port
  budgets' reference register; the hold margins cover what extraction takes
  away (`runs/closure_hold_margin.rst`). Only the sign-off's figures are
  quoted.
- The netlist with physical cells was not compared with the layout.

### Release 1.0.1

Release 1.0.1 (commit 5d6d84b, run `release-1.0.1`) signed off with the same
verdicts: SIGNOFF PASS with 29 checks in `make signoff` and 30 with
`--release`, and every own check passing (`runs/release_1_0_1.rst`). It
closed release 1.0's one miss, a loss of setup slack at FF in Vt recovery,
by timing each mode at SS, FF and TT in a session of its own
(`runs/recover_correlation.rst`).

## RTL freeze

RTL freeze is declared from run `route-3` on. The outline is fixed and never
grows: an L in a 192.456 x 128.520 um bounding box, with the notch from
(128.304, 64.260) to (192.456, 128.520) um, so 20,612.0 um2 of L and
19,923.4 um2 of core. The specification's floorplan section gives the
polygon, and the floorplan check holds every layout to the die size.

## Targets and results

Release 1.1 is run `release-1.1`: one `make signoff` from a clean clone of
commit aa51f83 into an empty build folder, from synthesis through routing,
Vt recovery, fill, the hand-off views, the whole sign-off run and the own
checks. Paths and power that touch the SRAMs are estimates, because their
timing and power views are abstract and typical only.

| Target | Specification | Measured | Check | Run (commit) |
|---|---|---|---|---|
| Core clock | 1.125 GHz (888.889 ps) at SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | setup slack +25.1 ps at SS in func, +4,830 ps in scan shift, extracted | signoff `slack` | `release-1.1` (aa51f83) |
| Hold | 8 ps uncertainty, at SS and FF | +8.4 ps at FF, +27.8 ps at SS, both modes | signoff `slack` | `release-1.1` (aa51f83) |
| APB clock | 100 MHz, asynchronous | met; every crossing listed by scheme | signoff `slack`, `crossings` | `release-1.1` (aa51f83) |
| Port budgets | shot input 355 ps, tile output 310 ps, APB 4.5 ns | met; port registers within 16.4 ps of the mean arrival in func (limit 44.4 ps) | signoff `sdc`, `clocks` | `release-1.1` (aa51f83) |
| Modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF | signoff `corners` | `release-1.1` (aa51f83) |
| Throughput, sustained workload | at least 0.7 updated words per lane cycle | 0.923 | bench `+test=workload` | `release-1.1` (aa51f83) |
| Cells | about 50,000 placed; LANES 3 to 5 | 52,518 synthesized, 54,982 placed with LANES = 3 (893 hold buffers) | signoff `size`, `placement` | `release-1.1` (aa51f83) |
| Outline | fixed at RTL freeze: 192.456 x 128.520 um bounding box | 24,734.45 um2 | signoff `goals` | `release-1.1` (aa51f83) |
| Starting utilization | 54%, SRAMs and halos excluded | 53.3% at the floorplan; 56.1% after routing | floorplan check | at the floorplan, CI at 6ff749c; after routing, `release-1.1` (aa51f83) |
| Scan | 8 chains, 0 to 6 core (balanced), 7 APB | 1,710 / 1,709 / 515 flops, cut from one walk over the clock leaves; the shift check passes on the routed netlist | `make check-final` | `release-1.1` (aa51f83) |
| Routing | signals on M1 to M7, power on M8 and M9 | signals on M2 to M7, 0 router markers, 0 DRC beyond the stock markers, LVS clean | signoff `routing`, `drc`, `lvs` | `release-1.1` (aa51f83) |
| Static IR drop | 3% per rail at TT, 3 mW per SRAM | 1.66% (11.6 mV), the worse rail | signoff `ir` | `release-1.1` (aa51f83) |
| Clock slew | 60 ps at clock pins at TT | 46.8 ps at register clock pins (sign-off and the flow's leaf report), 39.0 ps on the worst register file branch | signoff `clocks` | `release-1.1` (aa51f83) |
| Power |  | 93.7 mW on the workload, 1.08 mW leakage at TT (estimate); 20.1 mW of it standard cells | signoff `power`, `make power-split` | `release-1.1` (aa51f83) |
| Vt mix | SLVT at most 28%, RVT at least 35% after recovery | before recovery 20.0% SLVT, 46.4% RVT; after 3.1% SLVT, 79.7% RVT, 17.3% LVT of 54,982 cells | `make check-final-vt`, recovery report | `release-1.1` (aa51f83) |
| TT leakage | as low as slack allows | standard cells 121.7 uW before recovery, 34.4 uW after (OpenSTA); block 1.153 mW before, 1.066 mW after, 1.031 mW of it the register files' abstract views | `make check-final-vt` | `release-1.1` (aa51f83) |
| Bench on netlists | passes on the synthesized and final netlists | passes from three random starts and all ones | signoff `gatesim` | `release-1.1` (aa51f83) |
| Bench coverage | 90% of lines and branches | 100% lines, 99.4% branches | signoff `coverage` | `release-1.1` (aa51f83) |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95% | signoff `mutants` | `release-1.1` (aa51f83) |
| Hand-off views | GDS, LEF, scan-inserted netlist, Liberty at SS and FF, SPEF, SDC | written from the recovered database; the views check compares all 782 arcs a corner of the ports that have arcs with flat timing, within 2.3 ps | `make views`, `make check-views`, signoff `rebuilt` | `release-1.1` (aa51f83) |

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
| `scripts/` | The project's own checks: floorplan, four-state reset run, scan shift, Vt mix and leakage, views; the drop split by layer, the workload power split by group and unit, and the port register arrivals and port slacks that the integration notes quote |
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
floorplan check and the scan shift check. On a clean clone of 6ff749c with an
empty HOME it took 1,060 s, most of it the flow through placement, beside
the release run's `--release` sign-off. Other targets:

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
the sign-off verdict took 100 minutes on 15 cores (run `release-1.1`).
