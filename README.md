# Interlaken-TSF

Interlaken-TSF is the TLB snoop filter and shootdown engine of one eight-core real-time cluster.
It records which cores hold each page-table line, checks every page-table write snooped from the
coherent interconnect against that record and against the page-table walks in flight, sends
invalidates to the cores that hold the line, and returns a completion when they have all
acknowledged. It is one flat block in ASAP7 at 1.0 GHz with 16 SRAM macros, memory BIST, full
scan and a configuration ring. Releases 1.1 to 1.3 are functional ECOs, each on the routed
database of the release before it; their RTL and bench changes are patches in `eco/`, and their
records, with pictures of the changed regions, are in `runs/`.

<img src="doc/images/tsf_routed.png" alt="Routed layout: banks 0 and 1 along the north edge, banks 2 and 3 in the south corners, the keep-out at the north-east" width="400">

## Releases

Software tells the releases apart by ID and, for 1.0 and 1.1, by ERROR_LOG
(`doc/interface.rst`, section Releases). Only the `signoff` command's SIGNOFF PASS signs a
release off.

| Release | ID | What changed | Sign-off run | Commit | Verdict |
|---|---|---|---|---|
| 1.0 | 0x75F1 | the block | `signoff-b02e878` | `b02e878` | SIGNOFF PASS (`tsf`) |
| 1.1 | 0x75F1 | ERROR_LOG, the first-error log at ring address 0x05 (`runs/eco_error_log.rst`) | `signoff-c90651f` | `c90651f` | SIGNOFF PASS (`tsf_error_log`) |
| 1.2 | 0x75F2 | a log clear that loses no error, by a read flag (`runs/eco_log_clear.rst`) | `signoff-dbeac23` | `dbeac23` | SIGNOFF PASS (`tsf_log_clear`) |
| 1.3 | 0x75F3 | completions in acceptance order after a flush-all, ports held through a short reset (`runs/eco_cpl_order.rst`) | `signoff-ad3dba2` | `ad3dba2` | SIGNOFF PASS (`tsf_cpl_order`) |

Each signed-off run is a clean-checkout `make signoff SIGNOFF_FLAGS=--record`, which rebuilt every
earlier release with its signed-off final DEF (`signoff/released_defs.sha256`). The run
`signoff-ad3dba2` rebuilt all four releases in 18,702 s at eight threads and gave SIGNOFF PASS
for `tsf`, `tsf_error_log`, `tsf_log_clear` and `tsf_cpl_order`, with the own checks passing on
each and the final DEFs of 1.0, 1.1 and 1.2 equal to the signed-off ones. The commits after
`ad3dba2` add bench checks (a twelfth 1.0 run among them, with a macro model that takes several
stuck bits), proofs and records; they change no RTL, constraint or layout script, and CI passed on
`77f9833` with them.

## Targets and results

The figures of release 1.0 come from its sign-off run `signoff-b02e878`, and those of release
1.3 from `signoff-ad3dba2`; those of 1.1 and 1.2, each from its own clean-checkout run, are in
`runs/signoff_release.rst`. Figures that rest on the abstract SRAM views (timing into and out of
the macros, power and IR drop) are estimates. The shift-mode setup of 1.0 reads +1.410 ns in
`signoff-ad3dba2` on the same layout, on the input-to-output path from `rst_core_n` to
`fill_rsp_valid[3]`, which has 2 ns between the two 4 ns tester budgets. The +4.879 ns of
`signoff-b02e878` is the worst path into a register (`rst_core_n` to
`u_shootdown.entry_send[26]`), which `signoff-ad3dba2` reads at the same figure. The earlier
sign-off command did not count the port-to-port paths in its worst setup, and the design did not
change (`runs/eco_cpl_order.rst`, section Shift-mode setup).

| Target | Specification | Release 1.0 (`signoff-b02e878`) | Release 1.3 (`signoff-ad3dba2`) | Where |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz, setup slack at least 0 | +27.9 ps (func and mbist), +4.879 ns (shift at 100 MHz) | +30.2 ps (func and mbist), +1.346 ns (shift at 100 MHz) | slack |
| Hold, every mode and corner | at least 0 | +8.9 ps (FF) | +6.8 ps (FF) | slack |
| Snoop throughput | 1.0 a cycle | 1.000000 | 1.000000 | bench, workload run |
| Fill throughput | 1.0 a cycle | 1.000000 | 1.000000 | bench, workload run |
| Snoop to invalidate | at most 8 cycles | 7 | 7 | bench, latency run |
| Memory BIST of 16 macros | at most 12,000 cycles | 5,124; a planted stuck-at cell fails its macro only (MBIST_FAIL bit 6) | 5,124; a planted stuck-at cell fails its macro only (MBIST_FAIL bit 6) | bench, gatesim |
| ID | a value per release | 0x75F1 | 0x75F3 | bench |
| Size | about 50,000 cells (limit 100,000) | 45,721 synthesized, 54,194 routed without fill and taps | 46,345 synthesized, 55,092 routed without fill and taps | size, frozen |
| Die area | at most 27,070 um2 (frozen outline) | 27,068 um2 | 27,068 um2 | goals, frozen |
| Utilization | 54% at the start | 53.9% at the floorplan | 53.90% at the floorplan | `make check-targets` |
| Keep-out | no cells, no routing below M6 | 0 cells, 0 shapes below M6 | 0 cells, 0 shapes below M6 | `make check-targets` |
| SLVT share | at most 28% of cells | 4.1% | 4.4% | `make check-targets` |
| Static IR drop | at most 3% per rail | 0.65% VDD, 0.53% VSS (estimate) | 0.65% (estimate) | ir |
| Power | (no limit) | 85.5 mW at TT on the workload (estimate) | 85.8 mW at TT on the workload (estimate) | power |
| Scan | chains of at most 1,000, within 5% | 14 chains of 971 to 972 flops; all shift, and 13 capture patterns unload as predicted | 14 chains of 971 to 999 flops; shift and capture as predicted | `make check-targets`, `make scan-sim`, `make scan-capture` |
| Layers | signals M1 to M7, power M8 and M9 | signals up to M7, grid on M8 and M9 | signals up to M7, grid on M8 and M9 | routing, `make check-targets` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | coverage |
| Mutants | 85% and 70% caught | 30 of 30 and 20 of 20 | 30 of 30 and 20 of 20 | mutants |
| Equivalence | final netlist equal to the RTL | proved | proved | equiv, rtl |
| DRC | no marker beyond a stock block's | none (59 sampled windows; 155 of 294, 77.2% of the signal wire, over five draws) | none (59 windows a draw; 201 of 294, 91.5% of the signal wire, over ten draws) | drc |
| LVS, routing | clean | clean, 0 router violations | clean, 0 router violations | lvs, routing |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from the final layout and read back | built from the 1.3 ECO layout and read back | `make views`, `make views-check` |


## Open items, skipped checks and known weaknesses

- Release 1.3 is signed off by `signoff-ad3dba2`. Its ECO added 1,171 cells, removed 568, moved
  none and rerouted 2,446 nets (bounds 2,210 and 3,246), which is large for a change of
  placement and metal: 96 cells for release 1.2. The worst hold hop of 1.2 (+6.699 ps at FF in
  shift) reads +6.774 ps after it. Ten DRC draws on its layout reached 91.5% of the signal wire,
  short of the 95% sought, and window 10,0 with 134 of the added cells was not drawn
  (`runs/drc_coverage.rst`).
- Release 1.3's bench fits the sign-off's limit of twelve runs: the completion-order and
  reset-width cases run inside the directed and core_reset runs after a new power-up, and random
  seeds 3 and 4, which an earlier 1.3 bench had, were dropped (`runs/bench.rst`).
- The error_log run of the 1.1 to 1.3 benches takes a ring step as ten `clk_core` cycles, which
  holds at 1.0 ns only. At 0.833 ns the 1.1 run fails its own check of when a ring header enters
  the node (61 errors). The fix waits until the bench is no longer locked (`runs/bench.rst`,
  section Known miss).
- 1.3 weaknesses found by reasoning: the oldest-slot pointer waits when all 48 slots are full; no
  directed case holds a resolved head that is not yet ripe; the random runs' stuck bits lie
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
  the same 1.0 scan hop; release 1.3 puts no new flop on its leaf. A parent's flat timing may read a few
  picoseconds worse.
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
| `make bench` | The testbench, every run, in the simulator |
| `make model` | The protocol models (outside CI; installs the Debian package `rumur` if it is missing) |
| `make synth` | Synthesis at the slow corner into `build/synth/tsf.v` |
| `make place` | Floorplan, power grid, scan swap, placement and scan stitching into `build/layout/` |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make equivalence` | Proves the placed netlist equal to the RTL |
| `make early` | Early sign-off of constraints and taps on the placed DEF |
| `make gds` | Clock tree, routing, the timing ECO, filler and the merged GDS |
| `make NAME-bench` | The bench of release 1.1, 1.2 or 1.3 (NAME `error_log`, `log_clear` or `cpl_order`), on copies of the RTL and bench patched from `eco/error_log/`, then `eco/log_clear/`, then `eco/cpl_order/` |
| `make NAME-gds` | The ECO of that release on the database of the one before, into `build/NAME/layout/` (`make NAME-report` and `make NAME-picture` report and draw each) |
| `make mutant-proofs` | Proofs at the ports that the listed mutant survivors are equivalent (outside CI; `make mutant-proofs-fails` sees a bad variant give a counterexample) |
| `make mutant-pair-proofs` | Proofs on pair tops of one module for release 1.3 survivors 4/110, 5/8 and 5/103 (outside CI; `make mutant-pair-proofs-fails` sees a bad variant of each fail) |
| `make views` | The hand-off views of the final layout into `build/views` (`make views-check` reads them back) |
| `make signoff` | The whole sign-off of release 1.0, then the scan shift and capture simulations, the four-state simulation, the checks of the targets that sign-off does not measure, and the views with their check; then the same for the ECOs of releases 1.1, 1.2 and 1.3, with the final DEFs of 1.0 to 1.3 checked against `signoff/released_defs.sha256` |

A stage of the flow runs again only when the content of one of its inputs changes. The sign-off
is the installed `signoff` command, configured in `signoff/tsf.toml` for release 1.0, in
`signoff/tsf_error_log.toml`, `signoff/tsf_log_clear.toml` and `signoff/tsf_cpl_order.toml` for
releases 1.1, 1.2 and 1.3, which all include the specification's limits in
`signoff/tsf.limits.toml` unchanged. Only its verdict SIGNOFF PASS signs the
block off. The implementation tools, their versions and the step that each runs are listed in
`tools/README.rst`. `build/` may be a link to a folder elsewhere, because `make` rebuilds every
result in it from the committed files.

## Documents

- `doc/specification.rst`: the design, its pipelines, sizes, margins, floorplan and the ECOs
- `doc/interface.rst`: ports, registers, protocols and outcomes, with the errata of each release
- `doc/integration.rst`: what the SoC team needs to place the two instances
- `doc/design_review.rst`: review findings with their fixes and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
