# Skiathos-SSA

Skiathos-SSA is the shot sorter and dose-tile accumulator of a multi-beam mask
writer's data path. It takes fractured shots on a 64-bit AXI4-Stream, cuts them
into per-tile pieces, rasterizes the pieces in three lanes into 8-pixel row
words, and adds the words with 8-bit saturation into eight two-port SRAM banks.
Closed 32 x 32 pixel tiles leave on a 128-bit AXI4-Stream in column, pass and
row order, and are cleared as they are read. An APB3 port on its own clock sets
the geometry and reads the counters. The block is closed flat on ASAP7 at
1.125 GHz, with eight fakeregfile_128x64 macros.

![Placed cells of release 1.0 by unit](doc/figures/units.png)

Standard cells of release 1.0 (run `recover-1`) coloured by unit, with the
eight register files and the notch in the northeast corner, which is left for
the formatter. The front end and the APB slave sit in the west, the lanes along
the lower leg, the arbiter and crossbar at the elbow, the banks around their
register files in the upper leg and under the notch, and eviction along the
notch's inner edge, where the tile output pins are.

**Status: release 1.0, signed off.** One `make signoff` on the recovered
database gives SIGNOFF PASS in both modes, with 27 checks passed, and every
own check of the final database passes: the shift check through all eight
chains, the four-state run after reset, the floorplan check, the Vt mix with
TT leakage, and the views check. `signoff/pending` is empty. In that run
`record` renewed `runs/signoff.csv`, and `rebuilt` had no committed view yet;
once the views were committed, a run of `rebuilt` alone passed. Frozen,
antenna, levels and faults do not apply to this block, and `lock` applies
only where the locked limits' source folder sits beside the checkout, which a
fresh clone lacks. The release run (`signoff run --release`) on the same build
gives SIGNOFF PASS with 29 checks passed, `rebuilt` and `record` among them
(`runs/recover_1.rst`).

Open and unchecked:

- Vt recovery lost setup slack at FF: func setup WNS at FF fell from 314.8 ps
  (`route-4`) to 289.9 ps, because the stage held setup at SS only. A stage
  that also holds setup at FF kept its own FF figure on `route-4`'s database,
  but its session reads FF setup 17 ps above the sign-off's, so the fix is
  not proven and not part of the release (`runs/recover_1.rst`).
- Hold repair still puts 1,388 buffers on scan inputs, a fifth of the earlier
  6,644 but more than the few hundred aimed at (`runs/closure_scan_hold.rst`).
- Sign-off counts each register file at its Liberty power on the workload plus
  the limits' 3 mW, about 9.2 mW, in the drop analysis, against the
  specification's estimate of 3 mW a file. The drop passes either way.
- CI takes about 30 minutes against the 20 aimed at. The flow through placement
  alone takes 23 minutes, and the function checks run beside it.
- The views check compares four ports' arcs with flat timing, not all 317, and
  the netlist with physical cells was not compared with the layout.

## RTL freeze

RTL freeze is declared from run `route-3` on. The outline is fixed and never
grows: an L in a 192.456 x 128.520 um bounding box, with the notch from
(128.304, 64.260) to (192.456, 128.520) um, so 20,612.0 um2 of L and
19,923.4 um2 of core. The specification's floorplan section gives the
polygon, and the floorplan check holds every layout to the die size.

## Targets and results

Release 1.0 is run `recover-1`: the routed database of run `route-4`, built
by one `make signoff` from an empty build folder at commit f313d02, taken
through Vt recovery, fill, the hand-off views, the whole sign-off run and the
own checks by `make signoff` at commit 836f7b6, with the committed views
checked by sign-off's `rebuilt` at commit 992f100. Paths and power that
touch the SRAMs are estimates, because their timing and power views are
abstract and typical only.

| Target | Specification | Measured | Check | Run (commit) |
|---|---|---|---|---|
| Core clock | 1.125 GHz (888.889 ps) at SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | setup slack +25.6 ps at SS in func, +4,819 ps in scan shift, extracted | signoff `slack` | `recover-1` (836f7b6) |
| Hold | 8 ps uncertainty, at SS and FF | +6.9 ps at FF, +34.1 ps at SS, both modes | signoff `slack` | `recover-1` (836f7b6) |
| APB clock | 100 MHz, asynchronous | met; every crossing listed by scheme | signoff `slack`, `crossings` | `recover-1` (836f7b6) |
| Port budgets | shot input 355 ps, tile output 310 ps, APB 4.5 ns | met; port registers within 23.5 ps of the mean arrival in func (limit 44.4 ps) | signoff `sdc`, `clocks` | `recover-1` (836f7b6) |
| Modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF | signoff `corners` | `recover-1` (836f7b6) |
| Throughput, sustained workload | at least 0.7 updated words per lane cycle | 0.923 | bench `+test=workload` | `recover-1` (836f7b6) |
| Cells | about 50,000 placed; LANES 3 to 5 | 54,723 synthesized, 60,354 placed with LANES = 3 (3,689 hold buffers) | signoff `size`, `placement` | `route-4` (f313d02), unchanged by `recover-1` |
| Outline | fixed at RTL freeze: 192.456 x 128.520 um bounding box | 24,734.45 um2 | signoff `goals` | `recover-1` (836f7b6) |
| Starting utilization | 54%, SRAMs and halos excluded | 54.6% at the floorplan; 59.3% after routing | floorplan check | at the floorplan, CI at 91ab3aa; after routing, `recover-1` (836f7b6) |
| Scan | 8 chains, 0 to 6 core (balanced), 7 APB | 1,710 / 1,709 / 515 flops, ordered along the clock leaves; the shift check passes on the routed netlist | `make check-final` | `recover-1` (836f7b6) |
| Routing | signals on M1 to M7, power on M8 and M9 | signals on M2 to M7, 0 router markers, 0 DRC beyond the stock markers, LVS clean | signoff `routing`, `drc`, `lvs` | `recover-1` (836f7b6) |
| Static IR drop | 3% per rail at TT, 3 mW per SRAM | 1.59% (11.1 mV), the worse rail | signoff `ir` | `recover-1` (836f7b6) |
| Clock slew | 60 ps at clock pins at TT | 26.6 ps at register clock pins (signoff), 39.7 ps worst leaf with the register file branches (flow report) | signoff `clocks` | `recover-1` (836f7b6) |
| Power |  | 98.4 mW on the workload, 1.08 mW leakage at TT (estimate) | signoff `power` | `recover-1` (836f7b6) |
| Vt mix | SLVT at most 28%, RVT at least 35% after recovery | before recovery (`route-4`) 18.8% SLVT, 50.2% RVT; after 3.1% SLVT, 86.3% RVT, 10.6% LVT of 60,354 cells | `make check-final-vt` | before `route-4` (f313d02), after `recover-1` (836f7b6) |
| TT leakage | as low as slack allows | standard cells 127.3 uW before recovery, 32.8 uW after (OpenSTA); block 1.159 mW before, 1.064 mW after, 1.031 mW of it the register files' abstract views | `make check-final-vt` | before `route-4` (f313d02), after `recover-1` (836f7b6) |
| Bench on netlists | passes on the synthesized and final netlists | passes from three random starts and all ones | signoff `gatesim` | `recover-1` (836f7b6) |
| Bench coverage | 90% of lines and branches | 100% lines, 99.4% branches | signoff `coverage` | `recover-1` (836f7b6) |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95% | signoff `mutants` | `recover-1` (836f7b6) |
| Hand-off views | GDS, LEF, scan-inserted netlist, Liberty at SS and FF, SPEF, SDC | written from the recovered database; the views check passes | `make views`, `make check-views`, signoff `rebuilt` | `recover-1` (836f7b6); `rebuilt` in the release run (91ab3aa) |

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
| `scripts/` | The project's own checks: floorplan, four-state reset run, scan shift, Vt mix and leakage, views; and the drop split by layer |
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
floorplan check and the scan shift check. It takes about 30 minutes, most of
it the flow through placement. Other targets:

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks only |
| `make synth`, `make floorplan`, `make place` | the flow up to that stage, in `build/flow` |
| `make cts`, `make route`, `make recover` | clock tree with scan order and timing repair, global and detailed routing, Vt recovery |
| `make final` | fill, the final database, DEF, netlist and GDS, the pictures and the TT leaf slew reports |
| `make views` | the hand-off views in `build/flow/views`: GDS, LEF, netlists, SPEF, SDC per mode, Liberty at SS and FF |
| `make signoff` | everything above, the whole sign-off run in `build/signoff-full`, then `make check-final` (hours) |
| `make check-final` | own checks of the final database: scan shift, four-state run, floorplan, Vt mix and TT leakage, views |
| `make check-floorplan`, `make check-scan` | the floorplan check and the scan shift check, each also on its bad cases |
| `make model` | the Murphi models (outside CI) |
| `make four-state` | the four-state reset simulation in Icarus on the RTL |

`build/` may be a link to a folder elsewhere. Each stage is redone when the
content of its inputs changes. Detailed routing takes 14 threads
(`FLOW_ROUTE_THREADS`), global placement and global routing eight, and the
other stages four (`FLOW_THREADS`). A whole run from an empty build folder to
the sign-off verdict takes about two and a half hours on 15 cores.
