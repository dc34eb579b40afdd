# Interlaken-TSF

Interlaken-TSF is the TLB snoop filter and shootdown engine of one eight-core real-time cluster.
It records which cores hold each page-table line, checks every page-table write snooped from the
coherent interconnect against that record and against the page-table walks in flight, sends
invalidates to the cores that hold the line, and returns a completion when they have all
acknowledged. It is one flat block in ASAP7 at 1.0 GHz with 16 SRAM macros, memory BIST, full scan and a
configuration ring. Release 1.5 is the current release: the RTL of release 1.4 with the sweep
after the fall of `mbist_mode` mended, in a new layout of 24,303 um2 in the outline of release
1.3C (`runs/mbist_fall.rst`). Releases 1.1 to 1.3 were functional ECOs, each on the routed
database of the release before it, release 1.3C the RTL of 1.3 in that smaller outline, and
release 1.4 a new layout in it. The RTL and bench changes of 1.1 to 1.5 are patches in `eco/`.

<img src="doc/images/tsf_mbist_fall_routed.png" alt="Routed layout of release 1.5: banks 0 and 1 along the north edge, banks 2 and 3 in the south corners, the keep-out at the north-east" width="400">

## Releases

Software tells the releases apart by ID and, for 1.0 and 1.1, by ERROR_LOG
(`doc/interface.rst`, section Releases). The ID names the RTL release, so 1.3 and 1.3C both
read 0x75F3, and the SoC tells those two layouts apart by their views. Releases 1.0 to 1.4 have
the errata that the interface lists. Only the `signoff` command's SIGNOFF PASS signs a release
off.

| Release | ID | What changed | Sign-off run | Commit | Verdict |
|---|---|---|---|---|---|
| 1.0 | 0x75F1 | the block | `signoff-b02e878` | `b02e878` | SIGNOFF PASS (`tsf`) |
| 1.1 | 0x75F1 | ERROR_LOG, the first-error log at ring address 0x05 (`runs/eco_error_log.rst`) | `signoff-c90651f` | `c90651f` | SIGNOFF PASS (`tsf_error_log`) |
| 1.2 | 0x75F2 | a log clear that loses no error, by a read flag (`runs/eco_log_clear.rst`) | `signoff-dbeac23` | `dbeac23` | SIGNOFF PASS (`tsf_log_clear`) |
| 1.3 | 0x75F3 | completions in acceptance order after a flush-all, ports held through a short reset (`runs/eco_cpl_order.rst`) | `signoff-ad3dba2` | `ad3dba2` | SIGNOFF PASS (`tsf_cpl_order`) |
| 1.3C | 0x75F3 | the RTL of 1.3 in the compact outline, a new layout from its netlist (`runs/compact.rst`) | `signoff-90c4e81` | `90c4e81` | SIGNOFF PASS (`tsf_compact`) |
| 1.4 | 0x75F4 | six faults of 1.3 mended: BIST hand-over, completion pointer with every slot taken, walk compare of a held snoop, bank turn for a CACHE, waiting snoops resolved in place, outputs in a reset at clock edges; a new layout in the 1.3C outline (`runs/fixes.rst`) | `signoff-680273e` | `680273e` | SIGNOFF PASS (`tsf_fixes`) |
| 1.5 | 0x75F5 | the sweep after a fall of `mbist_mode` waits until the ports have served what they took; a new layout in the 1.3C outline with every port kept on its buffer (`runs/mbist_fall.rst`) | `signoff-7994e0d` | `7994e0d` | SIGNOFF PASS (`tsf_mbist_fall`) |

`make signoff` is the release run of release 1.5. It synthesizes the 1.5 RTL, builds its layout,
runs the whole sign-off of `signoff/tsf_mbist_fall.toml` and then the own checks of the final
netlist and layout with the hand-off views. The release run `signoff-7994e0d` (a clean checkout
of `7994e0d` beside the project folder, empty build folder and home) built the layout to the same
final DEF as the working build and gave SIGNOFF PASS for `tsf_mbist_fall` with 28 checks, the
lock check included. Its own checks passed after the sign-off, and the run ended with exit 0 after
6,323 s (`runs/mbist_fall.rst`, section Sign-off).

The layouts of releases 1.0 to 1.4 are no longer built by `make signoff` or CI, and the stage
scripts have changed since they were signed off: from `d80266e` on, the clock tree stage keeps
every port on its buffer, so a layout of 1.0, 1.3C or 1.4 built at a later commit differs from the
one signed off. Run their release runs at the commits named here. `make fixes-signoff` is the
release run of release 1.4; it ran as `signoff-680273e` at `680273e` (`runs/fixes.rst`). The
release run of releases 1.3 and 1.3C is `make signoff-1.3`, which rebuilds releases 1.0 to 1.3 by
their ECO scripts and patches (`eco/`, `flow/eco/`) and the 1.3C layout, holds each final DEF to
its signed-off sha256 (`signoff/released_defs.sha256`) and signs off 1.3 and 1.3C; it ran as
`signoff-90c4e81` at commit `90c4e81`. `make signoff-earlier` signs off 1.0 to 1.2 in full; it
ran as `signoff-earlier-90c4e81` on a clean checkout of `90c4e81` with the layouts of that commit
(run record at `766ac3c`). The ECO scripts, the netlist patch tool and their checks (`make
eco-patch-fails`) stay in the tree for those targets and were last run at those commits. The
checks of release 1.3C left CI at `3b9683c`; they last passed in the CI run of `e9e74d3`.

## Targets and results

The figures of release 1.5 come from the release run `signoff-7994e0d`, those of 1.4 from the
release run `signoff-680273e` (`runs/fixes.rst`). Setup and hold by mode and corner are in
`runs/mbist_fall.rst` and `runs/fixes.rst`, the figures of 1.3C in `runs/compact.rst`, those of
1.0 to 1.2 in `runs/signoff_release.rst` and those of 1.3 in `runs/eco_cpl_order.rst`. Figures
that rest on the abstract SRAM views (timing into and out of the macros, power and IR drop) are
estimates.

| Target | Specification | Release 1.5 (`signoff-7994e0d`) | Release 1.4 (`signoff-680273e`) | Where |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz, setup slack at least 0 | +43.9 ps (func and mbist), +4.642 ns (shift at 100 MHz) | +53.0 ps (func and mbist), +4.798 ns (shift at 100 MHz) | slack |
| Hold, every mode and corner | at least 0 | +7.9 ps (FF) | +8.3 ps (FF) | slack |
| Snoop throughput | 1.0 a cycle | 1.000000 | 1.000000 | bench, workload run |
| Fill throughput | 1.0 a cycle | 1.000000 | 1.000000 | bench, workload run |
| Snoop to invalidate | at most 8 cycles | 7 (8 after giving way to a CACHE, by design) | 7 (8 after giving way to a CACHE) | bench, latency run |
| Memory BIST of 16 macros | at most 12,000 cycles | 5,124, the same on both netlists | 5,124, the same on both netlists | bench, gatesim |
| ID | a value per RTL release | 0x75F5 | 0x75F4 | bench |
| Size | about 50,000 cells (limit 100,000) | 46,642 synthesized, 55,414 placed with taps and buffers routed | 46,670 synthesized, 56,561 routed | size, placement |
| Die area | 1.3C, 1.4 and 1.5: at most 24,360 um2 | 24,303 um2 | 24,303 um2 | goals |
| Utilization | about 61% (plan of 1.3C) | 61.12% at the floorplan, 69.22% final | 61.13% at the floorplan, 69.70% final | `make check-targets`, `make mbist_fall-place` |
| Keep-out | 40.262 x 33.615 um, no cells, no routing below M6 | 0 cells, 0 shapes below M6 | 0 cells, 0 shapes below M6 | `make check-targets` |
| SLVT share | at most 28% of cells | 2.3% | 2.1% | `make check-targets` |
| Static IR drop | at most 3% per rail | 0.62% (estimate) | 0.59% (estimate) | ir |
| Clock tree | (beside 1.4) | 17.5 ps port register skew, 31.7 ps slew | 13.5 ps port register skew, 35.1 ps slew | clocks |
| Power | (no limit) | 86.4 mW at TT on the workload (estimate) | 86.1 mW (estimate) | power |
| Scan | chains of at most 1,000, within 5% | 14 chains of 983 to 984 flops; shift and 13 capture patterns as predicted | the same | `make check-targets`, `make scan-sim`, `make scan-capture` |
| Layers | signals M1 to M7, power M8 and M9 | signals up to M7, grid on M8 and M9 | the same | routing, `make check-targets` |
| Coverage | 90% of lines and branches | 99.7% and 99.7% (the BIST start that waits for the macros is not run) | 99.7% and 99.7% | coverage |
| Mutants | 85% and 70% caught | 30 of 30 and 19 of 20 (survivor listed below) | 30 of 30 and 19 of 20 | mutants |
| Equivalence | final netlist equal to the RTL | proved | proved | equiv, rtl |
| DRC | no marker beyond a stock block's | none (203 of 260 windows, 91.9% of the signal wire, over eleven draws) | none (196 of 260 windows, 90.2% of the signal wire, over ten draws) | drc |
| LVS, routing | clean | clean, 0 router violations | clean, 0 router violations | lvs, routing |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from the 1.5 layout and read back, models within -8.1 to +7.2 ps of flat timing | built from the 1.4 layout and read back | `make views`, `make views-check` |

## Open items, skipped checks and known weaknesses

- The release run `signoff-7994e0d` and the CI run of `7994e0d` ran side by side, with DRC draws, so neither time is an idle figure (`runs/mbist_fall.rst`). The release run `signoff-680273e` of 1.4 and the CI run of `680273e` also ran side by side (`runs/fixes.rst`). The release run of 1.3C, `signoff-90c4e81`, took 11,848 s and `make signoff-earlier` 18,770 s, also side by side (`runs/signoff_release.rst`).
- CI checks releases 1.5 and 1.4: the bench, coverage and mutants of 1.5 and the bench of 1.4 in
  the sign-off, each placement, the floorplan checks on faulty copies of the 1.5 placement, the
  proof of each placed netlist against its RTL, the early sign-off of each placed DEF and the
  four-state check of each RTL. Of release 1.0 it runs only the bench in the sign-off. Release
  1.3C left CI at `3b9683c`. The ECO flows of 1.1 to 1.3, their benches and the netlist patch's own
  checks (`make eco-patch-fails`) are outside CI. CI passed on `7994e0d` (13 steps) in 4,261 s beside the release run, and on `cb69512` in
  3,703 s with no other run beside it, most of it in the sign-off of 1.5 and the two early
  sign-offs.
- Eleven DRC draws ran on the 1.5 layout, all clean. They cover 203 of its 260 windows and 91.95%
  of the signal wire, short of the 95% sought, so 8.05% of the wire was not drawn
  (`runs/mbist_fall.rst`, section DRC draws).
- Ten DRC draws ran on the 1.4 layout, all clean. They cover 196 of its 260 windows and 90.22% of the signal wire, short of the 95% sought, so 9.78% of the wire was not drawn (`runs/fixes.rst`, section DRC draws).
- Ten DRC draws ran on the 1.3C layout, all clean. They cover 196 of its 260 windows and 89.89%
  of the signal wire, short of the 95% sought (`runs/drc_coverage.rst`, section Release 1.3C).
- The release 1.5 cases of the fall of `mbist_mode` hold only the snoop taken on `r+1` behind a
  full write queue, never snoops on all of `r` to `r+2`; no case raises the pin again while the
  block waits to sweep, or has a core inactive in that window (`runs/mbist_fall.rst`).
- `mbist_mode` reaches only its two-flop synchronizer, but every mode's constraints hold the pin at
  that mode's value, so the sign-off's crossing check finds no crossing from it and takes its
  `static` entry on the written reason. An entry naming the synchronizer was tried on the 1.4
  layout and refused because it matched no crossing. The behaviour when the pin changes in
  traffic is checked by the bench's mbist run alone.
- The layouts of 1.0 to 1.4 were built before the clock tree stage kept every port on its buffer.
  On the first 1.5 layout timing repair had left 166 of 831 ports without their buffer, and the
  func SS model of `ack_data[13]` missed flat timing by 12.1 ps, which the views check failed.
  The layouts of 1.3C and 1.4 were not counted for it; their views checks passed.
- The benches of 1.4 and 1.5 learn when a snoop that waits in the port is looked up only from its
  cycle 1, the launches before it and the CACHE that holds its bank's turn. They do not know when
  a snoop waits for a write-queue credit, so they would misjudge a turn-holding CACHE that launches
  first into the same set behind a full queue; no case puts them there. That a BIST start waits
  for the macros, and the edge at which the macros pass to BIST, are not checked directly. The
  `mbist` case expects the port to take a snoop on the second edge after the rise, where the
  interface says only that it can (`runs/fixes.rst`); the 1.5 cases expect the same.
- The benches of 1.4 and 1.5 fit the sign-off's limit of twelve runs, as 1.3's did: their cases
  run inside the mbist, directed, backpressure, core_reset and ring_reset runs.
- Mutant 101 of releases 1.4 and 1.5 (the reset value of `pending_full` inverted) survives. It shows only
  when the slots' `resolved` flags, which have no reset, start at 1, and the bench's RTL runs start
  them at 0; a case from an all-ones start with completions held in the first 48 snoops after a
  reset was not written. Coverage misses the three lines and one branch of a BIST start that
  waits for the macros, which no run writes (`runs/fixes.rst`, `runs/mbist_fall.rst`).
- The own target check's line "utilization_placed" counted fill and decap cells on a final
  database until `0db2a15` (96.38% on 1.3C in the release run); the figures above come from its
  other lines and from the placement stage.
- The 1.3C trials kept the pins of each side's cores between the macro rows, where the plan
  spread them along the whole edge, because the first trial overflowed the M6 over the south
  banks. The first trial's unit regions in the specification come from that trial.
- Release 1.3 is signed off by `signoff-ad3dba2`. Its ECO added 1,171 cells, removed 568, moved
  none and rerouted 2,446 nets (bounds 2,210 and 3,246), which is large for a change of
  placement and metal: 96 cells for release 1.2. The worst hold hop of 1.2 (+6.699 ps at FF in
  shift) reads +6.774 ps after it. Ten DRC draws on its layout reached 91.5% of the signal wire,
  short of the 95% sought, and window 10,0 with 134 of the added cells was not drawn
  (`runs/drc_coverage.rst`).
- Release 1.3's bench fits the sign-off's limit of twelve runs: the completion-order and
  reset-width cases run inside the directed and core_reset runs after a new power-up, and random
  seeds 3 and 4, which an earlier 1.3 bench had, were dropped (`runs/bench.rst`).
- The error_log run of the 1.1 to 1.5 benches takes a ring step as ten `clk_core` cycles, which
  holds at 1.0 ns only. At 0.833 ns the 1.1 run fails its own check of when a ring header enters
  the node (61 errors). The fix waits until the bench is no longer locked (`runs/bench.rst`,
  section Known miss).
- 1.3 weaknesses found by reasoning: the oldest-slot pointer waited when all 48 slots were full
  (fault 2, mended in 1.4); no directed case holds a resolved head that is not yet ripe; the random runs' stuck bits lie
  outside the hot sets; of the random runs, only the flush-order case catches a resolve order that
  loses every second cycle; a reset pulse that misses a rising edge is emulated by a nonblocking
  drive at the edge; the ring's start window around a request pulse rests on reasoning alone.
- Mutants: every survivor of the seed draws has an answer (`runs/coverage.rst`, section Answers
  to the new survivors). New bench checks catch 1.0's 1/10, 1/11 and 1/27 and 1.3's 3/22; 1.3's
  4/110, 5/8 and 5/103 are proved on pair tops of one module; 2/90, 2/105 and 5/21 rest on
  written arguments without a proof. The five older survivors stay listed: 4/3 is proved only
  with `mbist_mode` low, and its counterexample differs in a macro write during reset, not at a
  port; 6/11's counterexample is data with its valid low during reset, and the proof with data
  compared under its valid ended undecided; 3/1, 4/27 and 4/90 stayed undecided. 1.3's 1/10 (the
  BIST result of macro 13) survives on 1.3, whose twelve runs keep the single fault in macro 6;
  the 1.0 bench, with the same collar, catches it with a twelfth run.
- The DRC deck runs on 59 of the die's 294 windows, and the SRAMs are black boxes there, taken as
  their LEF pins. On 1.2, ten seeded draws reached 199 windows holding 90.8% of the signal wire,
  all clean, short of the 95% sought; on 1.0 five draws reached 77.2%, on 1.1 three reached
  65.7% (`runs/drc_coverage.rst`). About 50,000 markers lie in 16 rules that stock blocks break
  too, and are not judged.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device
  was extracted. The kit has no antenna rules, so the antenna check does not apply.
- Timing into and out of the SRAMs, power and IR drop rest on the abstract fakeram views, so they
  are estimates. The kit's extraction rules hold one corner, so one SPEF serves SS, TT and FF.
- Fast-corner hold is +8.9 ps in 1.0, +7.0 ps in 1.1, +6.7 ps in 1.2 and +6.8 ps in 1.3, each time on
  the same 1.0 scan hop, +9.7 ps in 1.3C, +8.3 ps in 1.4 and +7.9 ps in 1.5. A parent's flat timing may read a
  few picoseconds worse.
- No ATPG or fault simulation is run; the scan capture test checks 13 patterns against the good
  netlist (`runs/scan_bist.rst`).
- The hand-off SDCs give port budgets from the clock pin: time setup at SS and hold at FF with
  them. The Liberty models carry no on-chip variation (`doc/integration.rst`).
- The netlist patch gives each proof 60,000 ms, about ninety times its slowest proof of 1.1 to
  1.3 on a loaded machine (0.66 s at a load of 18), and stops with an error on a proof left undecided, which
  until then counted a register as changed and changed the patch. A machine slowed beyond the
  limit now fails the patch instead of giving another one (`runs/patch_proofs.rst`).
- The protocol models run at a reduced size (`runs/model_checks.rst`). The Makefile's content
  stamps do not hash the PDK files or the tool versions (`runs/flow_stamps.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: everything CI runs on a landing |
| `make bench` | The testbench of release 1.0, every run, in the simulator (`make NAME-bench` for the later releases) |
| `make model` | The protocol models (outside CI; installs the Debian package `rumur` if it is missing) |
| `make mbist_fall-synth` | Synthesis of the release 1.5 RTL at the slow corner into `build/mbist_fall/synth/tsf.v` |
| `make mbist_fall-place` | Floorplan, power grid, scan swap, placement, scan stitching and the floorplan checks of release 1.5 into `build/mbist_fall/layout/` (`make all` also draws `doc/images/tsf_mbist_fall_placed.png`) |
| `make mbist_fall-equivalence`, `make mbist_fall-early`, `make mbist_fall-xcheck` | The placed 1.5 netlist proved equal to its RTL, the early sign-off on the placed DEF, the four-state check of the RTL |
| `make mbist_fall-gds` | Clock tree, routing, the timing ECO stage, filler and the merged GDS of release 1.5 (`make mbist_fall-picture` draws `doc/images/tsf_mbist_fall_routed.png`) |
| `make mbist_fall-own-checks` | Scan shift and capture simulations, the four-state check, the target checks and the views of the 1.5 layout, with their read-back |
| `make signoff` | The release run of release 1.5: its layout, the whole sign-off and its own checks |
| `make NAME-sources`, `make NAME-bench` | Copies of the RTL and bench patched up to release 1.1, 1.2, 1.3, 1.4 or 1.5 (NAME `error_log`, `log_clear`, `cpl_order`, `fixes` or `mbist_fall`) under `build/NAME/`, and that release's bench |
| `make fixes-place`, `make fixes-gds`, `make fixes-signoff` | The layout of release 1.4 from its netlist into `build/fixes/layout/`, with `fixes-equivalence`, `fixes-early`, `fixes-xcheck` and `fixes-own-checks` as for 1.5; its release run, last run at `680273e` |
| `make compact-place`, `make compact-gds` | The compact layout of release 1.3C from the 1.3 netlist into `build/compact/layout/`, with `compact-equivalence`, `compact-early` and `compact-xcheck` as for 1.5 (outside CI) |
| `make signoff-1.3` | The release run of 1.3 and 1.3C (outside CI; last run at `90c4e81`): releases 1.0 to 1.3 rebuilt by their ECOs (`make NAME-gds`, on the database of the release before) and 1.3C, each final DEF held to its signed-off sha256, the benches of 1.0 to 1.2, and the whole sign-off of 1.3 and 1.3C with their own checks |
| `make signoff-earlier` | The whole sign-off of releases 1.0, 1.1 and 1.2 with their own checks (outside CI; last run at `90c4e81`) |
| `make synth`, `make place`, `make gds` | Synthesis and layout of release 1.0 into `build/synth` and `build/layout` |
| `make mutant-proofs` | Proofs at the ports that the listed mutant survivors are equivalent (outside CI; `make mutant-proofs-fails` sees a bad variant give a counterexample) |
| `make mutant-pair-proofs` | Proofs on pair tops of one module for release 1.3 survivors 4/110, 5/8 and 5/103 (outside CI; `make mutant-pair-proofs-fails` sees a bad variant of each fail) |
| `make views` | The hand-off views of a final layout (`VIEWS_LAYOUT`, release 1.0 by default) into `build/views` (`make views-check` reads them back) |

A stage of the flow runs again only when the content of one of its inputs changes. The sign-off
is the installed `signoff` command, configured in `signoff/tsf_mbist_fall.toml` for release 1.5,
in `signoff/tsf_fixes.toml` for release 1.4 and in `signoff/tsf_compact.toml` for release 1.3C,
which all include `signoff/tsf_compact.limits.toml` unchanged, and in `signoff/tsf.toml`, `signoff/tsf_error_log.toml`, `signoff/tsf_log_clear.toml`
and `signoff/tsf_cpl_order.toml` for releases 1.0 to 1.3, which include the specification's
limits in `signoff/tsf.limits.toml` unchanged. Only its verdict SIGNOFF PASS signs the block off.
The implementation tools, their versions and the step that each runs are listed in
`tools/README.rst`. `build/` may be a link to a folder elsewhere, because `make` rebuilds every
result in it from the committed files.

## Documents

- `doc/specification.rst`: the design, its pipelines, sizes, margins, floorplan and the releases
- `doc/interface.rst`: ports, registers, protocols and outcomes, with the errata of each release
- `doc/integration.rst`: what the SoC team needs to place the two instances
- `doc/design_review.rst`: review findings with their fixes and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
