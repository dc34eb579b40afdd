# Interlaken-TSF

Interlaken-TSF is the TLB snoop filter and shootdown engine of one eight-core real-time cluster.
It records which cores hold each page-table line, checks every page-table write snooped from the
coherent interconnect against that record and against the page-table walks in flight, sends
invalidates to the cores that hold the line, and returns a completion when they have all
acknowledged. It is one flat block in ASAP7 at 1.0 GHz with 16 SRAM macros, memory BIST, full
scan and a configuration ring.

<img src="doc/images/tsf_routed.png" alt="Routed layout: banks 0 and 1 along the north edge, banks 2 and 3 in the south corners, the keep-out at the north-east" width="480">

**Release 1.2, signed off.** Release 1.2 makes the ERROR_LOG clear lose no error and gives the
block the ID 0x75F2. A hidden read flag, set only by a served read of the log and cleared by any
lookup that finds a parity error, lets a write-back clear the log only when no error came after
the read (`doc/interface.rst`, section First-error log). It is made as a second functional ECO, on
the release 1.1 ECO database after its timing stage, by the same layout stages of `flow/eco/` with
the settings of release 1.2 (`runs/eco_log_clear.rst`); the RTL and bench changes are patches in
`eco/log_clear/` on top of those of 1.1. One `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit `dbeac23` (the run `signoff-dbeac23`) built and signed off 1.0, 1.1 and 1.2 in
turn and ended `SIGNOFF PASS` for all three configurations at the specification's locked limits
(`SIGNOFF PASS tsf: 28 passed`, `SIGNOFF PASS tsf_error_log: 29 passed`, `SIGNOFF PASS
tsf_log_clear: 29 passed`). It rebuilt 1.0 and 1.1 with their signed-off final DEFs, and the own
checks passed on all three final netlists. The second ECO added 96 cells, removed 79 and moved
none, and rerouted 367 nets. Every figure of the 1.2 column comes from that run, recorded in
`runs/signoff.csv` and `runs/eco_log_clear.rst`, except the DRC coverage, which comes from ten
draws on the same layout. The commits after `dbeac23` add the records and documents of that run
and change no script, constraint or source.

**Release 1.1, signed off.** Release 1.1 adds ERROR_LOG, a register at ring address 0x05 that
logs the bank, set and failing ways of the first parity error, with an overflow bit and a clear
that takes effect only when the written data equal the log. It is made as a functional ECO on the
signed-off 1.0 layout: the RTL and bench changes are patches in `eco/error_log/`, the 1.0 RTL,
scripts and database are unchanged, and the layout stages of `flow/eco/` patch the 1.0 routed
database (`runs/eco_error_log.rst`). One `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit `c90651f` (the run `signoff-c90651f`) built and signed off 1.0 and then the
ECO, and ended `SIGNOFF PASS` for both configurations, `signoff/tsf.toml` and
`signoff/tsf_error_log.toml`, at the specification's locked limits (`SIGNOFF PASS tsf: 28
passed`, `SIGNOFF PASS tsf_error_log: 29 passed`), and the own checks passed on both final
netlists. The ECO added 391 cells, removed 113 and moved none, and rerouted 975 nets. Every figure
of the 1.1 column comes from that run, recorded in `runs/signoff.csv` and
`runs/eco_error_log.rst`.

**Release 1.0, signed off.** `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
`b02e878` (the run `signoff-b02e878`, recorded in `runs/signoff_release.rst`) ended `SIGNOFF PASS
tsf: 28 passed`, and a second run with the release bars passed 29 checks. The RTL is frozen at
commit `cc254c7`, and the die is 201.312 x 134.460 um (27,068 um2). Later runs rebuilt the same
layout (final DEF sha256 `e7dbc3e8`) and passed again. Nothing stands on the pending list. The
open items and known weaknesses are listed after the table.

<img src="doc/images/tsf_log_clear_eco.png" alt="Release 1.2 ECO: the added cells, the macros and the rerouted nets" width="480">

## Targets and results

Figures that rest on the abstract SRAM views (timing into and out of the macros, power and IR
drop) are estimates.

| Target | Specification | Release 1.0 (`signoff-b02e878`) | Release 1.1 (`signoff-c90651f`) | Release 1.2 (`signoff-dbeac23`) | Where |
|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz, setup slack at least 0 | +27.9 ps (func and mbist), +4.879 ns (shift at 100 MHz) | +27.6 ps (func and mbist), +4.881 ns (shift) | +27.6 ps (func and mbist), +4.884 ns (shift) | slack |
| Hold, every mode and corner | at least 0 | +8.9 ps (FF) | +7.0 ps (FF, shift) | +6.7 ps (FF, shift) | slack |
| Snoop throughput | 1.0 a cycle | 1.000000 | 1.000000 | 1.000000 | bench, workload run |
| Fill throughput | 1.0 a cycle | 1.000000 | 1.000000 | 1.000000 | bench, workload run |
| Snoop to invalidate | at most 8 cycles | 7 | 7 | 7 | bench, latency run |
| Memory BIST of 16 macros | at most 12,000 cycles | 5,124; a planted stuck-at cell fails its macro only (MBIST_FAIL bit 6) | 5,124; the same | 5,124; the same | bench, gatesim |
| First-error log | as the interface specifies | (not in 1.0) | every case of the error_log run as the reference model | every case of the error_log run, with the read flag, as the reference model; polls in busy traffic | bench, gatesim |
| ID | a value per release | 0x75F1 | 0x75F1 | 0x75F2 | bench |
| Size | about 50,000 cells (limit 100,000) | 45,721 synthesized, 54,194 routed without fill and taps | 46,020 synthesized; 391 cells added and 113 removed by the ECO | 46,341 synthesized; 96 cells added and 79 removed by the ECO | size, frozen |
| ECO bounds | cells moved 0; cells added and nets rerouted within the bounds derived from the patch | | 0 moved; 391 added (bound 692); 975 nets rerouted (bound 1,300) | 0 moved; 96 added (bound 162); 367 nets rerouted (bound 420) | frozen, goals |
| Die area | at most 27,070 um2 (frozen outline) | 27,068 um2 | 27,068 um2; pins, pin order and outline unchanged | 27,068 um2; pins, pin order and outline unchanged | goals, frozen |
| Utilization | 54% at the start | 53.9% at the floorplan | 53.9% at the 1.0 floorplan, which the ECO keeps | the same | `make check-targets` |
| Keep-out | no cells, no routing below M6 | 0 cells, 0 shapes below M6 | 0 cells, 0 shapes below M6 | 0 cells, 0 shapes below M6 | `make check-targets` |
| SLVT share | at most 28% of cells | 4.1% | 4.1% of 54,472 cells | 4.2% of 54,489 cells | `make check-targets` |
| Static IR drop | at most 3% per rail | 0.65% VDD, 0.53% VSS (estimate) | 0.65% VDD, 0.54% VSS (estimate) | 0.65% VDD, 0.55% VSS (estimate) | ir |
| Power | (no limit) | 85.5 mW at TT on the workload (estimate) | 85.6 mW (estimate) | 85.6 mW (estimate) | power |
| Scan | chains of at most 1,000, within 5% | 14 chains of 971 to 972 flops; all shift, and 13 capture patterns unload as predicted | 14 chains of 971 to 999 flops (2.8% apart); all shift, 13 patterns as predicted | 14 chains of 971 to 999 flops; all shift, 13 patterns as predicted | `make check-targets`, `make scan-sim`, `make scan-capture` |
| Layers | signals M1 to M7, power M8 and M9 | signals up to M7, grid on M8 and M9 | the same | the same | routing, `make check-targets` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | coverage |
| Mutants | 85% and 70% caught | 30 of 30 and 20 of 20 | 30 of 30 and 20 of 20 | 30 of 30 and 20 of 20 | mutants |
| Equivalence | final netlist equal to the RTL | proved | proved, against the synthesized 1.1 netlist and the patched RTL | proved, against the synthesized 1.2 netlist and the patched RTL | equiv, rtl |
| DRC | no marker beyond a stock block's | none (59 sampled windows; 155 of 294, 77.2% of the signal wire, over five draws) | none (59 sampled windows; 129 of 294, 65.7% of the wire, over three draws) | none (59 sampled windows; 199 of 294, 90.8% of the wire, over ten draws) | drc |
| LVS, routing | clean | clean, 0 router violations | clean, 0 router violations | clean, 0 router violations | lvs, routing |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from the final layout and read back | built from the ECO layout and read back, with shift models at SS and FF | built from the 1.2 ECO layout and read back; all five models within 10 ps of flat timing | `make views`, `make views-check` |

## Open items, skipped checks and known weaknesses

- The DRC deck runs on 59 of the die's 294 windows, and the SRAMs are black boxes there, taken as
  their LEF pins. On the 1.2 layout, ten seeded draws reached 199 windows holding 90.8% of the
  block's signal wire, all clean, short of the 95% sought; no draw reached 3 windows that hold 9
  of the ECO's added cells (`runs/drc_coverage.rst`). On 1.0, five draws reached 155 windows
  (77.2% of the wire), and on 1.1 three draws reached 129 (65.7%). A marker in a window that no
  draw reached is not excluded. About 50,000 markers lie in 16 rules that stock blocks break too,
  and are not judged.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device
  was extracted. The kit has no antenna rules, so the antenna check does not apply.
- Timing into and out of the SRAMs, power and IR drop rest on the abstract fakeram views and the
  1.5 mW a macro of the specification, so they are estimates. The kit's extraction rules hold one
  corner, so one SPEF serves SS, TT and FF.
- Fast-corner hold is +8.9 ps in 1.0, +7.0 ps in 1.1 and +6.7 ps in 1.2, each time on the same
  1.0 scan hop, whose capture leaf also clocks flops added by the ECOs. A parent's flat timing may
  read a few picoseconds worse.
- Global routing of 1.0 leaves 14 tracks over the router's 25% reserve on 14 gcell edges, each
  under an M9 strap and none over the real capacity (`runs/routing.rst`). Detailed routing is
  clean.
- No ATPG or fault simulation is run. The scan capture test checks 13 directed and random
  patterns against the good netlist, and catches a stuck address bit of one collar, but it does
  not see the macro pins, the collars' functional legs into the macro multiplexers, the BIST
  compare logic or delay faults (`runs/scan_bist.rst`).
- The hand-off SDCs give the port budgets as numbers from the clock pin, so setup is to be timed
  at SS and hold at FF with them; hold timed at TT with them reads about 34 ps low. The Liberty
  models carry no on-chip variation. All five models are compared with flat timing, by the same
  timer on the same SPEF, and no mbist model or shift model at TT is written
  (`doc/integration.rst`).
- Release 1.1 keeps, as released, the two clear cases that lose an error (a resent write-back
  after a new identical error, and a write-back with OVERFLOW set after a later error); release
  1.2 removes them. Releases 1.0 and 1.1 both read ID 0x75F1, so software tells them apart only
  once an error has been logged (`doc/interface.rst`, section Releases).
- The random runs still have no parity error. With a stuck word among the random traffic, a probe
  of the 1.2 bench (outside the sign-off runs) failed the release 1.0 completion check in every
  seed tried: a snoop held by a parity flush-all completed 17 cycles after the flush-all's last
  acknowledge, where the interface asks for 9. The cause, the RTL or the interface's bound, is not
  established, and no run holds the case. Parity errors in busy traffic come from a set outside
  the random traffic's hot sets, at least 40 cycles apart (`runs/bench.rst`).
- Mutant draws at seeds 2 to 6 on release 1.0 caught 26, 25, 26, 24 and 27 of 30 before the new
  tests and 30, 29, 28, 30 and 28 after. Seven survivors stay listed with their reasons and no
  proof of their own, two of them proved equivalent by the draw before and undecided in the draw
  after (`runs/coverage.rst`). On release 1.2 the draws at seeds 1 to 6 caught 30, 30, 25, 28, 28
  and 29 of 30 with the first 1.2 bench and 30, 30, 29, 29, 30 and 28 after the tests; each
  survivor left is one of those listed. Two hand-made flag mutants that change no output
  were proved so on a copy of the log's logic, not on the RTL (`tests/cases/log_flag_proof`).
- A core reset shorter than three `clk_core` cycles leaves a window after the pin rises in which
  the ready and valid outputs show pre-reset values. This was found by reasoning and not probed,
  and the interface gives no minimum width for `rst_core_n`, nor what MBIST_CYCLES reads after a
  core reset. One ring_reset phase sends reads faster than one packet every eight ring cycles.
- The netlist patch gives each proof 5,000 ms. A proof left undecided under a heavy load would
  count its register as changed and change the patch; `make signoff` would then see the 1.1 DEF
  differ from the signed-off one, but a changed 1.2 patch only through its bounds. The solver's
  counterexamples are not replayed, and flop clock and scan pins are left to the equivalence
  check.
- The ECO stages, now shared by releases 1.1 and 1.2, keep timing and finish scripts that are near
  copies of the 1.0 timing ECO and finish stages, because the 1.0 scripts stay as they are.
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
| `make error_log-bench`, `make log_clear-bench` | The bench of release 1.1 or 1.2, on copies of the RTL and bench patched from `eco/error_log/` and then `eco/log_clear/` |
| `make error_log-gds`, `make log_clear-gds` | The release 1.1 ECO on the 1.0 layout into `build/error_log/layout/`, and the release 1.2 ECO on the 1.1 database into `build/log_clear/layout/` (`make NAME-report` and `make NAME-picture` report and draw each) |
| `make views` | The hand-off views of the final layout into `build/views` (`make views-check` reads them back) |
| `make signoff` | The whole sign-off of release 1.0, then the scan shift and capture simulations, the four-state simulation, the checks of the targets that sign-off does not measure, and the views with their check; then the same for the release 1.1 ECO and for the release 1.2 ECO, with the final DEFs of 1.0 and 1.1 checked against `signoff/released_defs.sha256` |

A stage of the flow runs again only when the content of one of its inputs changes. The sign-off
is the installed `signoff` command, configured in `signoff/tsf.toml` for release 1.0, in
`signoff/tsf_error_log.toml` for release 1.1 and in `signoff/tsf_log_clear.toml` for release 1.2,
which all include the specification's limits in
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
