# Interlaken-TSF

Interlaken-TSF is the TLB snoop filter and shootdown engine of one eight-core real-time cluster.
It records which cores hold each page-table line, checks every page-table write snooped from the
coherent interconnect against that record and against the page-table walks in flight, sends
invalidates to the cores that hold the line, and returns a completion when they have all
acknowledged. It is one flat block in ASAP7 at 1.0 GHz with 16 SRAM macros, memory BIST, full
scan and a configuration ring.

<img src="doc/images/tsf_routed.png" alt="Routed layout: banks 0 and 1 along the north edge, banks 2 and 3 in the south corners, the keep-out at the north-east" width="480">

**Release 1.1, signed off.** Release 1.1 adds ERROR_LOG, a register at ring address 0x05 that
logs the bank, set and failing ways of the first parity error, with an overflow bit and a clear
that takes effect only when the written data equal the log (`doc/interface.rst`, section
First-error log). It is made as a functional ECO on the signed-off 1.0 layout: the RTL and bench
changes are patches in `eco/error_log/`, the 1.0 RTL, scripts and database are unchanged, and the
layout stages of `flow/eco/` patch the 1.0 routed database (`runs/eco_error_log.rst`). One
`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit `c90651f` (the run
`signoff-c90651f`) built and signed off 1.0 and then the ECO, and ended `SIGNOFF PASS` for both
configurations, `signoff/tsf.toml` and `signoff/tsf_error_log.toml`, at the specification's
locked limits (`SIGNOFF PASS tsf: 28 passed`, `SIGNOFF PASS tsf_error_log: 29 passed`), and the
own checks passed on both final netlists. The ECO added 391 cells, removed 113 and moved none,
and rerouted 975 nets. Every figure of the 1.1 column comes from that run, recorded in
`runs/signoff.csv` and `runs/eco_error_log.rst`. The commits after `c90651f` add the records and
documents of that run and change no script, constraint or source.

**Release 1.0, signed off.** `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
`b02e878` (the run `signoff-b02e878`, recorded in `runs/signoff_release.rst`) ended `SIGNOFF PASS
tsf: 28 passed`, and a second run with the release bars passed 29 checks. The RTL is frozen at
commit `cc254c7`, and the die is 201.312 x 134.460 um (27,068 um2). The run `signoff-c90651f`
rebuilt the same layout (final DEF sha256 `e7dbc3e8`) and passed again. Nothing stands on the
pending list. The open items and known weaknesses are listed after the table.

<img src="doc/images/tsf_error_log_eco.png" alt="Release 1.1 ECO: the added cells, the macros and the rerouted nets" width="480">

## Targets and results

Figures that rest on the abstract SRAM views (timing into and out of the macros, power and IR
drop) are estimates.

| Target | Specification | Release 1.0 (`signoff-b02e878`) | Release 1.1 (`signoff-c90651f`) | Where |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz, setup slack at least 0 | +27.9 ps (func and mbist), +4.879 ns (shift at 100 MHz) | +27.6 ps (func and mbist), +4.881 ns (shift) | slack |
| Hold, every mode and corner | at least 0 | +8.9 ps (FF) | +7.0 ps (FF, shift) | slack |
| Snoop throughput | 1.0 a cycle | 1.000000 | 1.000000 | bench, workload run |
| Fill throughput | 1.0 a cycle | 1.000000 | 1.000000 | bench, workload run |
| Snoop to invalidate | at most 8 cycles | 7 | 7 | bench, latency run |
| Memory BIST of 16 macros | at most 12,000 cycles | 5,124; a planted stuck-at cell fails its macro only (MBIST_FAIL bit 6) | 5,124; the same | bench, gatesim |
| First-error log | as the interface specifies | (not in 1.0) | every case of the error_log run as the reference model | bench, gatesim |
| Size | about 50,000 cells (limit 100,000) | 45,721 synthesized, 54,194 routed without fill and taps | 46,020 synthesized; 391 cells added and 113 removed by the ECO | size, frozen |
| ECO bounds | cells moved 0; cells added and nets rerouted within the bounds derived from the patch | | 0 moved; 391 added (bound 692); 975 nets rerouted (bound 1,300) | frozen, goals |
| Die area | at most 27,070 um2 (frozen outline) | 27,068 um2 | 27,068 um2; pins, pin order and outline unchanged | goals, frozen |
| Utilization | 54% at the start | 53.9% at the floorplan | 53.9% at the 1.0 floorplan, which the ECO keeps | `make check-targets` |
| Keep-out | no cells, no routing below M6 | 0 cells, 0 shapes below M6 | 0 cells, 0 shapes below M6 | `make check-targets` |
| SLVT share | at most 28% of cells | 4.1% | 4.1% of 54,472 cells | `make check-targets` |
| Static IR drop | at most 3% per rail | 0.65% VDD, 0.53% VSS (estimate) | 0.65% VDD, 0.54% VSS (estimate) | ir |
| Power | (no limit) | 85.5 mW at TT on the workload (estimate) | 85.6 mW (estimate) | power |
| Scan | chains of at most 1,000, within 5% | 14 chains of 971 to 972 flops; all shift, and 13 capture patterns unload as predicted | 14 chains of 971 to 999 flops (2.8% apart); all shift, 13 patterns as predicted | `make check-targets`, `make scan-sim`, `make scan-capture` |
| Layers | signals M1 to M7, power M8 and M9 | signals up to M7, grid on M8 and M9 | the same | routing, `make check-targets` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | coverage |
| Mutants | 85% and 70% caught | 30 of 30 and 20 of 20 | 30 of 30 and 20 of 20 | mutants |
| Equivalence | final netlist equal to the RTL | proved | proved, against the synthesized 1.1 netlist and the patched RTL | equiv, rtl |
| DRC | no marker beyond a stock block's | none (59 sampled windows; 155 of 294 over five draws) | none (59 sampled windows; 129 of 294 over three draws) | drc |
| LVS, routing | clean | clean, 0 router violations | clean, 0 router violations | lvs, routing |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from the final layout and read back | built from the ECO layout and read back, with shift models at SS and FF | `make views`, `make views-check` |

## Open items, skipped checks and known weaknesses

- The DRC deck runs on 59 of the die's 294 windows, and the SRAMs are black boxes there, taken as
  their LEF pins. On the 1.0 layout, five draws together reached 155 of the 294 windows, all
  clean (`runs/signoff_release.rst`); on the 1.1 layout three draws reached 129, all clean
  (`runs/eco_error_log.rst`). A marker in a window
  that no draw reached is not excluded. About 50,000 markers lie in 16 rules that stock blocks
  break too, and are not judged.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device
  was extracted. The kit has no antenna rules, so the antenna check does not apply.
- Timing into and out of the SRAMs, power and IR drop rest on the abstract fakeram views and the
  1.5 mW a macro of the specification, so they are estimates. The kit's extraction rules hold one
  corner, so one SPEF serves SS, TT and FF.
- Fast-corner hold is +8.9 ps in 1.0 and +7.0 ps in 1.1, where a 1.0 scan hop's capture leaf now
  also clocks new flops. A parent's flat timing may read a few picoseconds worse.
- Global routing of 1.0 leaves 14 tracks over the router's 25% reserve on 14 gcell edges, each
  under an M9 strap and none over the real capacity (`runs/routing.rst`). Detailed routing is
  clean.
- No ATPG or fault simulation is run. The scan capture test checks 13 directed and random
  patterns against the good netlist, and catches a stuck address bit of one collar, but it does
  not see the macro pins, the collars' functional legs into the macro multiplexers, the BIST
  compare logic or delay faults (`runs/scan_bist.rst`).
- The hand-off SDCs give the port budgets as numbers from the clock pin, so setup is to be timed
  at SS and hold at FF with them. The Liberty models carry no on-chip variation. The functional
  SS model and the shift models at SS and FF are compared with flat timing; the functional TT and
  FF models are not, and no mbist model is written (`doc/integration.rst`).
- ERROR_LOG has two cases that clear an error it should keep: a resent write-back after a new
  first error of exactly the same content, and a write-back of a value with OVERFLOW set, which
  also clears the errors found since the read. PARITY_ERRORS still counts them. The ID register
  is 0x75F1 in both releases, so software can't tell them apart by ID.
- The error_log bench run finds the log's access cycle from the ports and assumes that reads and
  writes are served in the same cycle. Its errors come from one stuck word and from
  INJECT_PARITY in quiet traffic, WAYS is tried with one and two bits only, the random runs have
  no parity error, and no ERROR_LOG write is in flight when a ring reset arrives.
- The sign-off's mutant draw (30 of 30) touched no line of the log; eight mutants made by hand in
  the log and the failing-way mask were all caught. Two other draws on the patched copy (seeds 2
  and 3, outside sign-off) left survivors in 1.0 logic: 26 and 25 of 30 caught, the second below
  the 85% bar, in the reset synchronizer, the fill arbiter, the shootdown logic and INJECT_PARITY
  on one write-queue slot of bank 0. No test was added for them yet.
- The netlist patch judges a register unchanged by its simulation signature over 131,072
  vectors, not by proof. The sign-off's equivalence check then proves the final 1.1 netlist equal
  to the synthesized 1.1 netlist register by register.
- The ECO's timing and finish stages are near copies of the 1.0 timing ECO and finish stages,
  because the 1.0 scripts stay as they are.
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
| `make eco-bench` | The bench of release 1.1, on copies of the RTL and bench patched from `eco/error_log/` |
| `make eco-gds` | The release 1.1 ECO on the 1.0 layout into `build/error_log/layout/` (`make eco-report` and `make eco-picture` report and draw it) |
| `make views` | The hand-off views of the final layout into `build/views` (`make views-check` reads them back) |
| `make signoff` | The whole sign-off of release 1.0, then the scan shift and capture simulations, the four-state simulation, the checks of the targets that sign-off does not measure, and the views with their check; then the same for the release 1.1 ECO |

A stage of the flow runs again only when the content of one of its inputs changes. The sign-off
is the installed `signoff` command, configured in `signoff/tsf.toml` for release 1.0 and in
`signoff/tsf_error_log.toml` for release 1.1, which both include the specification's limits in
`signoff/tsf.limits.toml` unchanged. Only its verdict SIGNOFF PASS signs the
block off. The implementation tools, their versions and the step that each runs are listed in
`tools/README.rst`. `build/` may be a link to a folder elsewhere, because `make` rebuilds every
result in it from the committed files.

## Documents

- `doc/specification.rst`: the design, its pipelines, sizes, margins, floorplan and protocol models
- `doc/interface.rst`: ports, registers, protocols and outcomes, enough to verify from
- `doc/integration.rst`: what the SoC team needs to place the two instances
- `doc/design_review.rst`: review findings with their fixes and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
