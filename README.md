# Interlaken-TSF

Interlaken-TSF is the TLB snoop filter and shootdown engine of one eight-core real-time cluster.
It records which cores hold each page-table line, checks every page-table write snooped from the
coherent interconnect against that record and against the page-table walks in flight, sends
invalidates to the cores that hold the line, and returns a completion when they have all
acknowledged. It is one flat block in ASAP7 at 1.0 GHz with 16 SRAM macros, memory BIST, full
scan and a configuration ring.

<img src="doc/images/tsf_routed.png" alt="Routed layout: banks 0 and 1 along the north edge, banks 2 and 3 in the south corners, the keep-out at the north-east" width="480">

**Release 1.0, signed off.** `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
`b02e878` (the run `signoff-b02e878`, recorded in `runs/signoff.csv` and `runs/signoff_release.rst`)
ended `SIGNOFF PASS tsf: 28 passed`, at the specification's locked limits, the frozen outline
included. A second run on the same layout with the release bars (`--release`), under which
nothing may be open, passed 29 checks, the record of that first run included. Every figure below
comes from the first run. The RTL is frozen at commit `cc254c7`, and the
die is 201.312 x 134.460 um (27,068 um2). The commits after `b02e878` add the records, the
documents and one fix that keeps make from redoing a clean ECO stage; none of them changes the
layout. Nothing stands on the pending list. The open items and
known weaknesses are listed after the table.

## Targets and results

Figures that rest on the abstract SRAM views (timing into and out of the macros, power and IR
drop) are estimates.

| Target | Specification | Result (`signoff-b02e878`) | Where |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz, setup slack at least 0 | +27.9 ps (func and mbist), +4.879 ns (shift at 100 MHz) | slack |
| Hold, every mode and corner | at least 0 | +8.9 ps (FF) | slack |
| Snoop throughput | 1.0 a cycle | 1.000000 | bench, workload run |
| Fill throughput | 1.0 a cycle | 1.000000 | bench, workload run |
| Snoop to invalidate | at most 8 cycles | 7 | bench, latency run |
| Memory BIST of 16 macros | at most 12,000 cycles | 5,124; a planted stuck-at cell fails its macro only (MBIST_FAIL bit 6) | bench, gatesim |
| Size | about 50,000 cells (limit 100,000) | 45,721 synthesized, 54,194 routed without fill and taps | size, `make check-targets` |
| Die area | at most 27,070 um2 (frozen outline) | 27,068 um2 | goals |
| Utilization | 54% at the start | 53.9% at the floorplan | `make check-targets` |
| Keep-out | no cells, no routing below M6 | 0 cells, 0 shapes below M6 | `make check-targets` |
| SLVT share | at most 28% of cells | 4.1% | `make check-targets` |
| Static IR drop | at most 3% per rail | 0.65% VDD, 0.53% VSS (estimate) | ir |
| Power | (no limit) | 85.5 mW at TT on the workload (estimate) | power |
| Scan | chains of at most 1,000, within 5% | 14 chains of 971 to 972 flops; all shift, and 13 capture patterns unload as predicted | `make check-targets`, `make scan-sim`, `make scan-capture` |
| Layers | signals M1 to M7, power M8 and M9 | signals up to M7, grid on M8 and M9 | routing, `make check-targets` |
| Coverage | 90% of lines and branches | 100% and 100% | coverage |
| Mutants | 85% and 70% caught | 30 of 30 and 20 of 20 | mutants |
| Equivalence | final netlist equal to the RTL | proved | equiv, rtl |
| DRC | no marker beyond a stock block's | none (59 sampled windows) | drc |
| LVS, routing | clean | clean, 0 router violations | lvs, routing |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from the final layout and read back | `make views`, `make views-check` |

## Open items, skipped checks and known weaknesses

- The DRC deck runs on 59 of the die's 294 windows, and the SRAMs are black boxes there, taken as
  their LEF pins. Four more draws (seeds 2 to 5) passed too, but a marker in a window that no draw
  reached is not excluded. 50,146 markers
  lie in 16 rules that stock blocks break too, and are not judged.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device
  was extracted. The kit has no antenna rules, so the antenna check does not apply.
- Timing into and out of the SRAMs, power and IR drop rest on the abstract fakeram views and the
  1.5 mW a macro of the specification, so they are estimates. The kit's extraction rules hold one
  corner, so one SPEF serves SS, TT and FF.
- Fast-corner hold is +8.9 ps on the block alone, at the flow's 10 ps repair margin. A parent's
  flat timing may read a few picoseconds worse. The ten worst paths of each side are in
  `runs/signoff_release.rst`.
- Global routing leaves 14 tracks over the router's 25% reserve on 14 gcell edges, each under an
  M9 strap and none over the real capacity (`runs/routing.rst`). Detailed routing is clean.
- No ATPG or fault simulation is run. The scan capture test checks 13 directed and random
  patterns against the good netlist, and catches a stuck address bit of one collar, but it does
  not see the macro pins, the collars' functional legs into the macro multiplexers, the BIST
  compare logic or delay faults (`runs/scan_bist.rst`).
- The hand-off SDCs give the port budgets as numbers from the clock pin, the maximum delays from
  the SS arrival and the minimum delays from the FF arrival, so setup is to be timed at SS and
  hold at FF with them. The Liberty models cover the functional mode only, carry no on-chip
  variation, and only the SS model is compared with flat timing (`doc/integration.rst`).
- The protocol models run at a reduced size, and the pipeline model treats every sharer as
  active (`runs/model_checks.rst`).
- The Makefile's content stamps do not hash the PDK files or the tool versions, and `make -n`
  lists every stage as due (`runs/flow_stamps.rst`).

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
| `make gds` | Clock tree, routing, the timing ECO, filler and the merged GDS |
| `make views` | The hand-off views of the final layout into `build/views` (`make views-check` reads them back) |
| `make signoff` | The whole sign-off run of the level, then the scan shift and capture simulations, the four-state simulation, the checks of the targets that sign-off does not measure, and the views with their check |

A stage of the flow runs again only when the content of one of its inputs changes. The sign-off
is the installed `signoff` command, configured in `signoff/tsf.toml`, which includes the
specification's limits in `signoff/tsf.limits.toml`. Only its verdict SIGNOFF PASS signs the
block off. The implementation tools, their versions and the step that each runs are listed in
`tools/README.rst`. `build/` may be a link to a folder elsewhere, because `make` rebuilds every
result in it from the committed files.

## Documents

- `doc/specification.rst`: the design, its pipelines, sizes, margins, floorplan and protocol models
- `doc/interface.rst`: ports, registers, protocols and outcomes, enough to verify from
- `doc/integration.rst`: what the SoC team needs to place the two instances
- `doc/design_review.rst`: review findings with their fixes and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
