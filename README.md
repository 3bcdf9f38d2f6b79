# Skiathos-SSA

Skiathos-SSA is the shot sorter and dose-tile accumulator of a multi-beam mask
writer's data path. It takes fractured shots on a 64-bit AXI4-Stream, cuts them
into per-tile pieces, rasterizes the pieces in three lanes into 8-pixel row
words, and adds the words with 8-bit saturation into eight two-port SRAM banks.
Closed 32 x 32 pixel tiles leave on a 128-bit AXI4-Stream in column, pass and
row order, and are cleared as they are read. An APB3 port on its own clock sets
the geometry and reads the counters. The block is closed flat on ASAP7 at
1.125 GHz, with eight fakeregfile_128x64 macros.

![Routed layout of run route-3](doc/figures/routed.png)

Routed and filled layout of run `route-3` (commit a5805b2), cells only. The
notch in the northeast corner is left for the formatter, and the eight SRAMs
sit in two groups of mirrored pairs.

**Status: not signed off.** The first full pass has run from RTL to GDS, and
the whole sign-off run on it gives SIGNOFF OPEN: 25 checks passed, and three
items are open, static IR drop, clock slew on one leaf and the scan output
ports' missing buffers (`signoff/pending`). The Vt recovery pass has not run.
The RTL is frozen, with the outline below.

## RTL freeze

RTL freeze is declared from run `route-3` on. The outline is fixed and never
grows: an L in a 192.456 x 128.520 um bounding box, with the notch from
(128.304, 64.260) to (192.456, 128.520) um, so 20,612.0 um2 of L and
19,923.4 um2 of core. The specification's floorplan section gives the
polygon, and the floorplan check holds every layout to the die size. Later
RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Every figure is from run `route-3`: its layout was built at commit a5805b2,
and its sign-off run and own checks (`make signoff`) ran with the checks,
configuration and open items of commit 88f609b. The bench figures come from
that sign-off run too. Paths and power that touch the
SRAMs are estimates, because their timing and power views are abstract and
typical only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.889 ps) at SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | setup slack +23.4 ps at SS, extracted, both modes | `route-3`, signoff `slack` |
| Hold | 8 ps uncertainty, at SS and FF | +0.2 ps at FF, +7.8 ps at SS | `route-3`, signoff `slack` |
| APB clock | 100 MHz, asynchronous | met; every crossing listed by scheme | signoff `slack`, `crossings` |
| Port budgets | shot input 355 ps, tile output 310 ps, APB 4.5 ns | met; port registers within 21 ps of the mean arrival (limit 44 ps) | signoff `sdc`, `clocks` |
| Modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF | signoff `corners` |
| Throughput, sustained workload | at least 0.7 updated words per lane cycle | 0.923 | bench `+test=workload` |
| Cells | about 50,000 placed; LANES 3 to 5 | 54,723 synthesized, 65,095 placed with LANES = 3 (8,419 hold buffers) | `route-3` |
| Starting utilization | 54%, SRAMs and halos excluded | 54.6% at the floorplan; 61.5% after routing | floorplan check |
| Scan | 8 chains, 0 to 6 core (balanced), 7 APB | 1,710 / 1,709 / 515 flops; the shift check passes on the routed netlist | `make check-final` |
| Routing | signals on M1 to M7, power on M8 and M9 | signals on M2 to M7, 0 router markers, DRC and LVS clean | signoff `routing`, `drc`, `lvs` |
| Static IR drop | 3% per rail at TT, 3 mW per SRAM | 5.99% VDD, 6.09% VSS: **not met** | signoff `ir` |
| Clock slew | 60 ps at clock pins (sign-off) | 81.5 ps on 16 pins against 60 ps: **not met** | signoff `clocks` |
| Port buffers | a buffer at every port | eight `scan_out` ports without: **not met** | signoff `electrical` |
| Power | | 99.6 mW on the workload, 1.21 mW leakage (estimate) | signoff `power` |
| Vt mix | SLVT at most 28%, RVT at least 35% after recovery | before recovery: 28.7% LVT, 17.4% SLVT, 53.8% RVT; TT leakage 1.159 mW | `make check-final-vt` |
| Bench on netlists | passes on the synthesized and final netlists | passes from three random starts and all ones | signoff `gatesim` |
| Bench coverage | 90% of lines and branches | 100% lines, 99.4% branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95% | signoff `mutants` |

The block is flat, so flat timing across levels does not apply. The Vt mix
already meets its target before recovery, but the recovery pass, with TT
leakage before and after, is still to run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM simulation model |
| `tb/` | The self-checking top-level testbench and its scoreboard |
| `model/` | Python reference model with a cycle estimate, and two Murphi models |
| `constraints/` | SDC for the modes `func` and `scan_shift` |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `signoff/` | Sign-off configuration, locked limits and the open items |
| `scripts/` | The project's own checks: floorplan, four-state reset run, scan shift, Vt mix and leakage |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | The table of runs and a record of each run that decided something |

## Tools

The sign-off tool is the installed `signoff` command; only its SIGNOFF PASS
counts as signed off. The flow needs OpenROAD-flow-scripts with the asap7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, KLayout for the
GDS and the picture, Verilator, Icarus Verilog and Python 3.11. `make model` needs the Debian package `rumur`.

## Commands

The test command, which CI runs:

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutant checks,
the four-state reset run, the flow through detailed placement and the scan
stitch, `signoff run --early` on the stitched database, the floorplan check
and the scan shift check. It takes about 35 minutes with four flow threads.
Other targets:

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks only |
| `make synth`, `make floorplan`, `make place` | the flow up to that stage, in `build/flow` |
| `make cts`, `make route` | clock tree with timing repair, then global and detailed routing |
| `make final` | fill, the final database, DEF, netlist and GDS, and the layout picture |
| `make signoff` | everything above, the whole sign-off run in `build/signoff-full`, then `make check-final` (hours) |
| `make check-final` | own checks of the final database: scan shift, four-state run, floorplan, Vt mix and TT leakage |
| `make check-floorplan`, `make check-scan` | the floorplan check and the scan shift check, each also on its bad cases |
| `make model` | the Murphi models (outside CI) |
| `make four-state` | the four-state reset simulation in Icarus on the RTL |

`build/` may be a link to a folder elsewhere. Each stage is redone when the
content of its inputs changes. Routing takes 14 threads (`FLOW_ROUTE_THREADS`)
and the other stages four (`FLOW_THREADS`). A whole run from an empty build
folder to GDS takes about two and a half hours on 15 cores.
