# Interlaken-TSF

Interlaken-TSF is the TLB snoop filter and shootdown engine of one eight-core real-time cluster.
It records which cores hold each page-table line, checks every page-table write snooped from the
coherent interconnect against that record and against the page-table walks in flight, sends
invalidates to the cores that hold the line, and returns a completion when they have all
acknowledged. It is one flat block in ASAP7 at 1.0 GHz with 16 SRAM macros, memory BIST, full
scan and a configuration ring.

![Placed layout: banks 0 and 1 along the north edge, banks 2 and 3 in the south corners, the keep-out at the north-east](doc/images/tsf_placed.png)

**The block is not signed off.** The whole sign-off run on commit `02129d0`, recorded in
`runs/signoff.csv`, passed 27 checks and left one open: the DRC deck's M7 width rule, which the
power grid's via stacks break. It stands in `signoff/pending` with its figure, so the verdict of
the same layout with the record committed is SIGNOFF OPEN. The RTL is frozen at commit
`cc254c7`, with a die of 201.312 x 134.460 um (27,068 um2).

## Targets and results

Unless the last column says otherwise, each figure comes from the whole sign-off run
`signoff-a55a7be` (`make signoff` on a clean checkout of commit `a55a7be`, listed in
`runs/runs.csv`), whose figures the recorded run on commit `02129d0` repeated exactly. Figures that rest on the abstract SRAM views (timing into and out of the
macros, power and IR drop) are estimates.

| Target | Specification | Result | Where |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz, setup slack at least 0 | +21.5 ps (func and mbist), +1.385 ns (shift) | slack |
| Hold, every mode and corner | at least 0 | +6.9 ps (FF) | slack |
| Snoop throughput | 1.0 a cycle | 1.000000 | bench, workload run |
| Fill throughput | 1.0 a cycle | 1.000000 | bench, workload run |
| Snoop to invalidate | at most 8 cycles | 7 | bench, latency run |
| Memory BIST of 16 macros | at most 12,000 cycles | 5,124, a planted stuck-at cell fails its macro only | bench, mbist runs |
| Size | about 50,000 cells (limit 100,000) | 45,721 synthesized, 53,587 placed without fill and taps | size, placement |
| Utilization | 54% at the start | 53.9% at the floorplan, 60.7% routed | `make check-targets` |
| Keep-out | no cells, no routing below M6 | 0 cells, 0 shapes below M6 | `make check-targets` |
| SLVT share | at most 28% of cells | 3.1% | `make check-targets` |
| Static IR drop | at most 3% per rail | 0.57% (estimate) | ir |
| Scan | chains of at most 1,000, within 5% | 14 chains of 971 to 972 flops, all shift | `make check-targets`, `make scan-sim` |
| Layers | signals M1 to M7, power M8 and M9 | signals up to M7, grid on M8 and M9 | routing, `make check-targets` |
| Coverage | 90% of lines and branches | 100% and 100% | coverage |
| Mutants | 85% and 70% caught | pass (4 survivors listed in the report) | mutants |
| Equivalence | final netlist equal to the RTL | proved | equiv, rtl |
| DRC | no marker beyond a stock block's | 2,188 M7.W.2 markers (open) | drc |
| LVS, routing | clean | clean, 0 router violations | lvs, routing |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: everything CI runs on a landing |
| `make bench` | The testbench, every run, in the simulator |
| `make model` | The protocol models (outside CI; installs the Debian package `rumur` if it is missing) |
| `make synth` | Synthesis at the slow corner into `build/synth/tsf.v` |
| `make place` | Floorplan, power grid, scan swap, placement and scan stitching into `build/layout/` |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make equivalence` | Proves the placed netlist equal to the RTL |
| `make early` | Early sign-off of constraints and taps on the placed DEF |
| `make gds` | Clock tree, routing, filler and the merged GDS |
| `make signoff` | The whole sign-off run of the level, then the scan shift simulation, the four-state simulation and the checks of the targets that sign-off does not measure |

The sign-off is the installed `signoff` command, configured in `signoff/tsf.toml`, which
includes the specification's limits in `signoff/tsf.limits.toml`. Only its verdict SIGNOFF PASS
signs the block off. The implementation tools, their versions and the step that each runs are
listed in `tools/README.rst`. `build/` may be a link to a folder elsewhere, because `make`
rebuilds every result in it from the committed files.

## Documents

- `doc/specification.rst`: the design, its pipelines, sizes, margins, floorplan and protocol models
- `doc/interface.rst`: ports, registers, protocols and outcomes, enough to verify from
- `doc/design_review.rst`: review findings with their fixes and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: what is not met yet, with its figure
