# Skiathos-SSA

Skiathos-SSA is the shot sorter and dose-tile accumulator of a multi-beam mask
writer's data path. It takes fractured shots on a 64-bit AXI4-Stream, cuts them
into per-tile pieces, rasterizes the pieces in three lanes into 8-pixel row
words, and adds the words with 8-bit saturation into eight two-port SRAM banks.
Closed 32 x 32 pixel tiles leave on a 128-bit AXI4-Stream in column, pass and
row order, and are cleared as they are read. An APB3 port on its own clock sets
the geometry and reads the counters. The block is closed flat on ASAP7 at
1.125 GHz, with eight fakeregfile_128x64 macros.

![Placed cells of release 1.2 by unit](doc/figures/units.png)

Standard cells of run `release-1.2`, coloured by unit, inside the L outline;
the notch in the northeast corner is left for the formatter. The front end
sits in the west strip and the APB slave in its southwest corner. The lanes
fill the lower leg and reach into the west strip between them, with the
arbiter and crossbar where the lanes meet the banks. The banks sit around
their register files in the upper leg and under the notch, and eviction runs
along the notch's inner edge, where the tile output pins are.

**Status: release 1.2, an engineering change on release 1.1, signed off.**
One `make signoff JOBS=8 SIGNOFF_FLAGS=--record` from a clean clone of commit
e6c35cc into an empty build folder (run `release-1.2`, 22:34 to 00:35 UTC,
7,256 s) rebuilds release 1.1 and then the change on its database. The
base configuration gives SIGNOFF PASS with 29 checks, `rebuilt`
among them. Every stage's database of the base came out equal to run
`release-1.1`'s byte for byte, and so did its LEF, Liberty and netlist views,
so `make` still rebuilds release 1.1 exactly. The change's configuration (`signoff/skiathos_ssa_eco1.toml`)
gives SIGNOFF PASS with 30 checks, `frozen`, `equiv`, `rtl` and
`rebuilt` among them, and the project's checks pass on both databases: the shift
check through all eight chains, the four-state run after reset, the floorplan
check, the Vt mix with TT leakage, the views check and the change's power
targets. With the renewed `runs/signoff.csv` committed, `signoff run
--release` on the change's configuration gives SIGNOFF PASS with 31
checks passed, `record` among them
(`runs/release_1_2.rst`).

Release 1.2 gates the clock pins of the eight register files. By their
abstract views, those pins drew about half of the block's sign-off power on
every edge of the free-running clock, whatever the files' enables were. Each
file's `rclk` now comes from a clock gate enabled by its read enable and its
`wclk` from one enabled by its write enable. The change is made the way a
block owner changes a signed-off block. `rtl/` and the flow stay as in
release 1.1, and the RTL change is a patch in `eco/rf_clock_gate` that `make`
applies to a copy. A scripted stage inserts the 16 gates on release 1.1's
recovered, routed database, legalizes them with the other cells locked and
routes incrementally. A repair stage mends the hold that the gates took from
the files' inputs with 80 delay cells, and the last stage fills
(specification, Register file clock gates). Four earlier layouts are in
`runs/eco_1.rst`.

| Figure | Release 1.1 (`release-1.1`, aa51f83) | Release 1.2 (`release-1.2`, e6c35cc) |
|---|---|---|
| Clock buffers and inverters | 5.340 mW | 5.182 mW |
| Clock gates | 0.121 mW (121 gates) | 0.266 mW (137 gates) |
| Register clock pins | 5.845 mW | 5.845 mW |
| Registers, the rest | 3.755 mW | 3.756 mW |
| Combinational logic | 5.003 mW | 4.988 mW |
| Hold buffers | 0.054 mW | 0.077 mW |
| Standard cells on the workload | 20.118 mW | 20.113 mW |
| Register files, Liberty power | 49.580 mW | 20.951 mW (-57.7%) |
| Register files, 3 mW each from the limits | 24.000 mW | 24.000 mW |
| Sign-off power | 93.698 mW | 65.064 mW (-30.6%) |
| Register file pins at FF, later than in release 1.1 | | 4.6 to 16.9 ps |
| Shortest file lead beyond what it needs (bank 5, `wclk`) | 3.0 ps | 1.8 ps |
| Delay cells on file inputs | 0 | 80 (banks 3, 4, 5 and 7) |
| func setup at SS, hold at SS and FF | +25.1 ps, +27.8 ps, +8.4 ps | +25.1 ps, +27.8 ps, +7.5 ps |
| Vt mix SLVT, LVT, RVT | 3.1%, 17.3%, 79.7% | 3.1%, 17.3%, 79.7% |
| Standard-cell TT leakage | 34.4 uW | 34.5 uW |
| Cell area, placed cells | 8,942.4 um2, 54,982 | 8,958.3 um2, 55,078 |
| Size of the change, from `frozen` | | 96 added (16 gates, 80 delay cells), none removed, resized or moved, 485 nets rerouted |
| Throughput, sustained workload | 0.923 | 0.923 |

Power is the sign-off's own figure on the sustained workload at TT, split by
group with `make power-split` on each configuration's sign-off folder, the
same tool and method for both (`runs/power_split.rst`). The register files'
figures rest on their typical-only abstract view and are estimates. Leads
and delay cells come from the change's timing sessions and repair stage, the
Vt mix and leakage from the Vt report, and the size of the change from the
sign-off's `frozen` check. Every target of release 1.2 is met, and the size
of the change is recorded:

| Release 1.2 target, against release 1.1 | Measured in `release-1.2` |
|---|---|
| Register files' Liberty power on the workload at most 24.8 mW | 20.951 mW |
| Sign-off power at most 70 mW | 65.064 mW |
| Standard-cell power on the workload at most 20.6 mW | 20.113 mW |
| Every check of the change's configuration passes; func setup at SS at least +20 ps, TNS 0, hold positive at SS and FF; the base configuration passes | SIGNOFF PASS for both, +25.1 ps, TNS 0, hold +27.8 ps at SS and +7.5 ps at FF |
| SLVT at most 28%, RVT at least 35%, TT leakage at most 34.9 uW | 3.1%, 79.7%, 34.5 uW |
| Throughput at least 0.7 | 0.923 |
| Size of the change, from `frozen` | 96 added (16 gates, 80 delay cells), none removed, resized or moved, 485 nets rerouted |

Open and unchecked:

- The gates made the files' clock pins 4.6 to 16.9 ps later at FF than in
  release 1.1. Two other layouts failed. Moving each branch to an earlier tap
  costs the hold check its shared clock path, and hanging the gates straight
  on the tap left weak leaf buffers driving the stubs and routed the trunks
  again, which moved other clocks (`runs/eco_1.rst`). The files' input hold
  is restored with 80 delay cells instead, and bank 5's write port keeps
  1.8 ps beyond the lead it needs, against 3.0 ps before.
- Where the bank channels were full, the legalizer put gates up to 17 um
  from their buffer. Moving neighbours was not tried.
- The repair mends each file input under 8.5 ps of hold slack, 3 ps above
  the lead rule, because the routing after a repair moves inputs that it
  left alone. In run `eco-4` it took one from at least 5.8 ps to 5.1 ps, and
  in the release run one from 9.5 to 7.5 ps, so 2.0 ps of the 3 ps were used.
  The margin rests on these two runs.
- The standard cells' TT leakage, 34.5 uW, is 0.4 uW under the bar.
- A mutant that ties a file gate's enable to 1 leaves the outputs as they
  were, since the macro checks its enables. The default draw did not pick
  it, and no entry keeps it. Under another draw it would survive.
- Combinational logic still draws 0.36 mW more than in release 1.0.1, from
  the banks' forward compares on idle cycles. Qualifying them is an RTL
  change that stays out of this engineering change.
- The recovery's slew rule may put back more swaps than the slew needs
  (54 cells fewer on RVT than the stage without the rule).
- The smaller clock buffers of release 1.1 lengthened the tree: mean
  insertion delay at SS rose by 45 ps and the spread by 35 ps.
- Run `power-3`'s mirroring could not be repeated, and the cause was not
  found (`runs/release_1_1.rst`). Every later run repeated exactly.
- The flow's own repair stages and the fill stage's report still time both
  corners in one session. Only the sign-off's figures are quoted.
- The change's fill stage is a copy of the base's with other file names, and
  its timing sessions load the libraries as the recovery's do, since the
  base flow stays as it was in release 1.1.
- The recovery stage runs two router checks of about 18 GB each; two copies
  of the stage at once were stopped by the out-of-memory killer on 47 GB.
- The netlist with physical cells was not compared with the layout.
- Some rules of the interface rest on reading the RTL and on simulations
  outside the testbench, which asserts none of them exactly: the lag of
  SHOTS (up to 17 records), the rise of `s_axis_shot_tready` on the 131st
  edge after `rst_n`, the set and clear times of STATUS.CORE_RESET, the APB
  wait states, and the outcome of a core read cut by `rst_n`. The testbench
  checks that `s_axis_shot_tready` stays low for 128 cycles, lets an APB
  access wait up to 400 cycles, allows ten STATUS reads for CORE_RESET to
  change, and requires only that a cut read ends. The specification (Clocks,
  resets and modes) derives the timing bounds.

### Release 1.1

Release 1.1 (commit aa51f83, run `release-1.1`) signed off with SIGNOFF PASS
and 29 checks in `make signoff`, 30 with `--release`, and every own check
passing (`runs/release_1_1.rst`). It took back power and area that closure of
release 1.0.1 had spent: clock gates on the shot queue entries and the
crossbar's X1 operation registers, a clock tree of BUFx4 leaves and BUFx8
above them, scan chains cut along the clock leaves, and hold repair with
measured margins. Against release 1.0.1 its standard cells drew 19.0% less
power and its cell area was 5.4% smaller. Its views stand in
`views/release_1_1`, which the base configuration's `rebuilt` check compares.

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

Release 1.2 is run `release-1.2`: one `make signoff` from a clean clone of
commit e6c35cc into an empty build folder, from synthesis through routing,
Vt recovery, fill and the views of release 1.1, its whole sign-off run and
own checks, then the change on release 1.1's recovered database, its views,
its sign-off run and checks. The figures below are the change's.
Paths and power that touch the SRAMs are estimates, because their timing and
power views are abstract and typical only.

| Target | Specification | Measured | Check | Run (commit) |
|---|---|---|---|---|
| Core clock | 1.125 GHz (888.889 ps) at SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | setup slack +25.1 ps at SS in func, +4,830 ps in scan shift, extracted | signoff `slack` | `release-1.2` (e6c35cc) |
| Hold | 8 ps uncertainty, at SS and FF | +7.5 ps at FF, +27.8 ps at SS, both modes | signoff `slack` | `release-1.2` (e6c35cc) |
| APB clock | 100 MHz, asynchronous | met; every crossing listed by scheme | signoff `slack`, `crossings` | `release-1.2` (e6c35cc) |
| Port budgets | shot input 355 ps, tile output 310 ps, APB 4.5 ns | met; port registers within 16.4 ps of the mean arrival in func (limit 44.4 ps) | signoff `sdc`, `clocks` | `release-1.2` (e6c35cc) |
| Modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF | signoff `corners` | `release-1.2` (e6c35cc) |
| Throughput, sustained workload | at least 0.7 updated words per lane cycle | 0.923 | bench `+test=workload` | `release-1.2` (e6c35cc) |
| Cells | about 50,000 placed; LANES 3 to 5 | 52,534 synthesized, 55,078 placed with LANES = 3 (973 hold buffers, 80 of them on register file inputs) | signoff `size`, `placement` | `release-1.2` (e6c35cc) |
| Outline | fixed at RTL freeze: 192.456 x 128.520 um bounding box | 24,734.45 um2 | signoff `goals` | `release-1.2` (e6c35cc) |
| Starting utilization | 54%, SRAMs and halos excluded | 53.3% at the floorplan; 56.2% after routing | floorplan check | at the floorplan, CI at 6a86fb9; after routing, `release-1.2` (e6c35cc) |
| Scan | 8 chains, 0 to 6 core (balanced), 7 APB | 1,710 / 1,709 / 515 flops, cut from one walk over the clock leaves; the shift check passes on the routed netlist | `make check-eco-final` | `release-1.2` (e6c35cc) |
| Routing | signals on M1 to M7, power on M8 and M9 | signals on M2 to M7, 0 router markers, 0 DRC beyond the stock markers, LVS clean | signoff `routing`, `drc`, `lvs` | `release-1.2` (e6c35cc) |
| Static IR drop | 3% per rail at TT, 3 mW per SRAM | 0.98% (6.9 mV), the worse rail | signoff `ir` | `release-1.2` (e6c35cc) |
| Clock slew | 60 ps at clock pins at TT | 46.8 ps at register clock pins (sign-off and the flow's leaf report), 43.2 ps on the worst register file gate | signoff `clocks` | `release-1.2` (e6c35cc) |
| Power |  | 65.1 mW on the workload, 1.08 mW leakage at TT (estimate); 20.1 mW of it standard cells | signoff `power`, `make power-split` | `release-1.2` (e6c35cc) |
| Vt mix | SLVT at most 28%, RVT at least 35% after recovery | 3.1% SLVT, 79.7% RVT, 17.3% LVT of 55,078 cells | `make check-eco-final` | `release-1.2` (e6c35cc) |
| TT leakage | as low as slack allows | standard cells 34.5 uW (OpenSTA); block 1.066 mW, 1.031 mW of it the register files' abstract views | `make check-eco-final` | `release-1.2` (e6c35cc) |
| Bench on netlists | passes on the synthesized and final netlists | passes from three random starts and all ones, on the patched RTL's netlists | signoff `gatesim` | `release-1.2` (e6c35cc) |
| Bench coverage | 90% of lines and branches | 100% lines, 99.4% branches | signoff `coverage` | `release-1.2` (e6c35cc) |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 95% | signoff `mutants` | `release-1.2` (e6c35cc) |
| Hand-off views | GDS, LEF, scan-inserted netlist, Liberty at SS and FF, SPEF, SDC | written from the change's final database; the views check compares all 782 arcs a corner of the ports that have arcs with flat timing, within 2.3 ps | `make eco-views`, `make check-eco-views`, signoff `rebuilt` | `release-1.2` (e6c35cc) |

The block is flat, so flat timing across levels does not apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM simulation model |
| `tb/` | The self-checking top-level testbench and its scoreboard |
| `model/` | Python reference model with a cycle estimate, and two Murphi models |
| `constraints/` | SDC for the modes `func` and `scan_shift` |
| `flow/` | ORFS synthesis settings, our own OpenROAD stages and the view scripts |
| `eco/rf_clock_gate/` | Release 1.2's engineering change: the RTL patch, its insertion, timing, repair and fill stages, and its power targets |
| `views/` | The abstract LEF and the Liberty views at SS and FF of release 1.2, generated by `make eco-views`; release 1.1's in `views/release_1_1` |
| `signoff/` | Sign-off configurations of the base and of the change, locked limits and the open items |
| `scripts/` | The project's own checks: floorplan, four-state reset run, scan shift, Vt mix and leakage, views; the drop split by layer, the workload power split by group and unit, and the port register arrivals and port slacks that the integration notes quote |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | The table of runs and a record of each run that decided something |

## Tools

The sign-off tool is the installed `signoff` command; only its SIGNOFF PASS
counts as signed off. The flow needs OpenROAD-flow-scripts with the asap7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, KLayout for the
GDS and the pictures, Verilator, Icarus Verilog, Python 3.11 and GNU patch.
`make model` needs the Debian package `rumur`.

## Commands

The test command, which CI runs:

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutant checks
and the lock, design and bench checks of the change's configuration on its
patched RTL, beside the flow: the four-state reset run, the flow through
detailed placement and the scan stitch, `signoff run --early` on the stitched
database, the floorplan check and the scan shift check. On a clean clone of
6a86fb9 (the code of the release commit) with an empty HOME it took 837 s,
beside the release run, most of it the flow
through placement. Other targets:

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks only |
| `make synth`, `make floorplan`, `make place` | the flow up to that stage, in `build/flow` |
| `make cts`, `make route`, `make recover` | clock tree with scan order and timing repair, global and detailed routing, Vt recovery |
| `make final` | fill, the final database, DEF, netlist and GDS, the pictures and the TT leaf slew reports |
| `make views` | the hand-off views in `build/flow/views`: GDS, LEF, netlists, SPEF, SDC per mode, Liberty at SS and FF |
| `make signoff` | everything above, the whole sign-off run in `build/signoff-full`, then `make check-final` and `make power-split`, then `make signoff-eco` (hours) |
| `make eco-rtl`, `make eco-synth`, `make eco-bench` | the patched copy of the RTL in `build/eco/rtl`, its synthesis, and its lock, design and bench checks |
| `make eco`, `make eco-timing` | the change on the recovered database in `build/eco/flow`: insertion, repair, fill, GDS, views, and the before-and-after table of the register file branches |
| `make signoff-eco` | the change's whole sign-off run in `build/eco/signoff-full`, its own checks, its power split and its power targets |
| `make check-final` | own checks of the final database: scan shift, four-state run, floorplan, Vt mix and TT leakage, views |
| `make power-split` | the workload power of a sign-off run (`POWER_SIGNOFF`, default `build/signoff-full`) by group and unit |
| `make check-floorplan`, `make check-scan` | the floorplan check and the scan shift check, each also on its bad cases |
| `make model` | the Murphi models (outside CI) |
| `make four-state` | the four-state reset simulation in Icarus on the RTL |

`build/` may be a link to a folder elsewhere. Each stage is redone when the
content of its inputs changes. Detailed routing takes 14 threads
(`FLOW_ROUTE_THREADS`), global placement and global routing eight, and the
other stages four (`FLOW_THREADS`). The change's insertion and repair route
on eight (`ECO_ROUTE_THREADS`). A whole `make signoff` from an empty build
folder, with the change built beside the base's sign-off, took 121 minutes on
15 cores (run `release-1.2`).
