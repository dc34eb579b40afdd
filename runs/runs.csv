run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
place-first-netlist,5_place,0.043,0.000,-0.007,0.0992,,13604,39181 cells and 12 chains; grid on M9 alone; macros back to back; no stage checks
grid-committed-scripts,2_pdn,,,,,1,,39576 cells; rail end in the keep-out M2 blockage; five macro pairs touch
place-fixes,5_place,0.052,0.000,-0.007,0.0994,0,13589,39576 cells; M8 straps; macro back gap 0.54 um; rows end 0.108 um short of the keep-out; stage and mode checks
place-current,5_place,0.042,0.000,-0.007,0.0996,0,14019,41341 cells with six walks per core and 13 chains; same scripts
cts-shared-leaf,6_cts,0.035,0.000,0.010,,,14238,macros hung on the nearest leaf net (four behind clock gates); macro clock 338 ps against 220-254 ps at the registers; func and shift repaired
cts-macro-buffers,6_cts,0.033,0.000,0.010,,,14261,a BUFx8 of its own for each macro beside an ungated leaf; tree before repair -6.4 ps
route-first,7_route,0.051,0.000,0.010,1149,0,14406,extracted; overflow in tracks over the 25% reserve and none over the real tracks; first whole sign-off: setup +0.056 and hold -0.015 (mbist FF); 32 slew pins; 245 unbuffered ports; 2073 M7.W.2
route-signoff-fixes,7_route,0.027,0.000,0.007,1292,0,14445,port buffers; slew repair with the test pins free; mbist repaired; sign-off slack and electrical pass (setup +0.041 and hold +0.006)
signoff-a55a7be,signoff,0.022,0.000,0.007,,2188,15208,whole sign-off from a clean checkout with make signoff; 45721 synthesized cells and 14 chains; SIGNOFF FAIL on stale pending rows, a stale crossing entry and 2188 M7.W.2 markers of the grid; scan-sim xcheck check-targets pass
signoff-02129d0-record,signoff,0.022,0.000,0.007,,2188,15208,whole sign-off with --record on the same layout; 27 checks pass; drc open on the grid M7 landings; record failed only on its own pending row, removed after the run
grid-narrow-repeat,7_route,-0.067,-0.568,-0.180,2078,,,three pairs of 0.48 um M9 straps with the old repair sequence; fill input budgets counted from zero after the repair; 3943 hold buffers
grid-narrow-fixed,7_route,0.041,0.000,0.010,1818,,15356,three pairs of 0.48 um straps; repair restores the case values itself; mbist before shift; budget stop passes
grid-one-pair,7_route,0.029,0.000,0.009,123,,15323,one 0.48 um pair a group; 8.5% of M3 tracks blocked; sign-off slack and electrical pass (setup +0.036 hold +0.008) and ir 0.64% VDD 0.53% VSS
eco-trial,9_eco,0.026,0.000,0.020,,0,15624,ECO stage on grid-one-pair with a 15 ps hold target: 3996 hold buffers and 579 nets rerouted to no router violation
place-routability,7_route,0.024,0.000,0.010,18,0,15478,routability placement; sign-off drc finds no M7.W.2 in 59 windows; slack passes (setup +0.032 hold +0.009); electrical fails on scan_en meeting five clock gates
scan-enable-gates,7_route,0.023,0.000,0.010,14,,15425,clock gates' test enables behind a buffer; sign-off slack and electrical pass (setup +0.028 hold +0.009)
views-first,views,,,,,,,hand-off views of the signoff-02129d0-record layout built and read back; SS model within -6.3 to +1.4 ps of flat port setup
capture-good,scan-capture,,,,,,,13 capture patterns on the final netlist of signoff-a55a7be; 0 mismatches
capture-stuck-addr,scan-capture,,,,,,,address bit 5 of macro 6 tied to 0 in a copy of that netlist; 32 mismatches
views-release,views,,,,,,,hand-off views of the signoff-b02e878 layout built and read back; SS model within -4.5 to +1.5 ps of flat port setup; both faulty cases fail the check
signoff-b02e878,signoff,0.028,0.000,0.009,14,0,15425,make signoff SIGNOFF_FLAGS=--record on a clean checkout of b02e878; SIGNOFF PASS with 28 checks; ir 0.65% VDD 0.53% VSS; scan-sim scan-capture xcheck check-targets views views-check pass
signoff-b02e878-release,signoff,0.028,0.000,0.009,,0,15425,signoff run --release on the layout of signoff-b02e878; SIGNOFF PASS with 29 checks; record within its bars
drc-seeds-b02e878,drc,,,,,0,,sign-off drc with --seed 2 to 5 on the layout of signoff-b02e878; each 59 windows; no judged marker
views-shift,views,,,,,,,make views and views-check on the 1.0 layout with the shift models: shift SS -5.6..+1.5 ps setup -1.9..+3.9 ps hold of flat and shift FF -3.8..+1.6 and -2.1..+2.8 ps on 877 ports; 1.0 views unchanged
bench-error-log,bench,,,,,,,signoff run signoff/tsf_error_log.toml --only lock design bench coverage mutants: 12 runs pass; coverage 963 of 963 lines and 313 of 313 branches; mutants 30 of 30 and 20 of 20; eight hand-made log mutants caught
eco-7a15d0bb,eco,0.027,0.000,0.008,,0,15467,make eco-gds on the 1.0 layout: netlist patch of 286 gates and 60 flops with 313 reused nets; 391 cells added 113 removed 0 moved; 0 router violations; final DEF 7a15d0bb from two builds
signoff-eco-trial,signoff,0.028,0.000,0.007,,0,15467,signoff run signoff/tsf_error_log.toml on eco-7a15d0bb with the 1.0 bench; every check passed but record (no row yet); nets rerouted 975
views-eco-7a15d0bb,views,,,,,,,make views and views-check on the ECO layout: SS model -4.6..+1.5 ps setup and -1.9..+3.7 ps hold of flat; shift SS and FF models within 10 ps; views-check-fails still fails
ci-b25f179,ci,,,,,,,.ci/run on a clean clone of b25f179: 10 passed 0 failed in 557 s
ci-c90651f,ci,,,,,,,.ci/run on a clean clone of c90651f: 10 passed 0 failed in 561 s
signoff-b25f179,signoff,0.028,0.000,0.009,,0,15425,make signoff SIGNOFF_FLAGS=--record on a clean clone of b25f179: SIGNOFF PASS tsf and its own checks; then stopped before the ECO because no rule made the synthesized 1.1 netlist; fixed in c3a7067
signoff-c90651f,signoff,0.028,0.000,0.007,,0,15467,make signoff SIGNOFF_FLAGS=--record on a clean clone of c90651f in 3658 s: SIGNOFF PASS tsf (28 checks; DEF e7dbc3e8) and SIGNOFF PASS tsf_error_log (29 checks; DEF 7a15d0bb); cells added 391 removed 113 moved 0; nets rerouted 975; own checks of both pass
drc-seeds-c90651f,drc,,,,,0,,sign-off drc of tsf_error_log with --seed 2 and 3 on the ECO layout of signoff-c90651f; each 59 windows; no judged marker; 129 of 294 windows with the run's own draw
ci-f878efc,ci,,,,,,,.ci/run on a clean clone of f878efc: 10 passed 0 failed in 580 s
eco-15314ddd,eco,0.028,0.000,0.007,,0,15468,make log_clear-gds at 4f1c502 with 1.1 rebuilt first to DEF 7a15d0bb: release 1.2 ECO on the 1.1 database; 96 cells added 79 removed 0 moved; 367 nets rerouted; signoff-lc-layout passed 21 checks without bench and drc
drc-seeds-15314ddd,drc,,,,,0,,sign-off drc of tsf_log_clear at seeds 1 to 10 on DEF 15314ddd; no judged marker; 199 of 294 windows holding 90.80% of the signal wire; 95% not reached
views-corners-7a15d0bb,views,,,,,,,make views-check on a copy of the 1.1 views: func TT -4.5..+1.4 setup -1.8..+3.8 hold; func FF -2.9..+1.6 and -2.1..+2.4 ps of flat on 838 ports; TT model at FF fails
views-eco-15314ddd,views,,,,,,,make views views-check views-check-fails on the 1.2 ECO layout: all five models within 10 ps of flat; four failing cases fail
mutants-seeds-tsf,mutants,,,,,,,signoff/tsf.toml --only mutants at seeds 2 to 6: 26 25 26 24 27 of 30 before the new tests and 30 29 28 30 28 after; default draw 30 of 30
ci-dbeac23,ci,,,,,,,.ci/run on a clean clone of dbeac23 with SIGNOFF_JOBS=4 beside the release sign-off: 11 passed 0 failed; steps took 1026 s
ci-b2173f8,ci,,,,,,,.ci/run on a clean clone of b2173f8: 11 passed 0 failed; steps took 775 s
signoff-dbeac23,signoff,0.028,0.000,0.007,,0,15468,make signoff SIGNOFF_FLAGS=--record on a clean clone of dbeac23 in 7137 s: SIGNOFF PASS tsf (28; DEF e7dbc3e8) tsf_error_log (29; DEF 7a15d0bb) and tsf_log_clear (29; DEF 15314ddd); 1.0 and 1.1 DEFs as signed off; 1.2 cells added 96 removed 79 moved 0; nets rerouted 367; own checks of all three pass
eco13-dev,eco,0.022,0.000,0.008,,0,,make cpl_order-gds on 884c111 in a development build: 1171 cells added 568 removed 0 moved; resolve path +35.7 ps and gated ports +23.3 ps at global route; route 0 violations; figures read from its reports; logs lost with the machine
ci-6afb2b4,ci,,,,,,,.ci/run on a clean clone of 6afb2b4: 9 passed 2 failed in 1755 s; the 1.3 design check refused 16 bench runs (at most 12) and the patch tool's swapped-gate case met the new port message
proofs-6afb2b4,proofs,,,,,,,make mutant-proofs cases two at a time: unchanged equal; 4/3 equal with mbist_mode at 0 and differ with it free; 6/11 differ; 3/1 4/27 4/90 undecided at 900 s; 4/90 bad variant differ
mutants-after13-tsf,mutants,,,,,,,signoff/tsf.toml --only mutants --seed 1 to 6 on 6afb2b4: 27 30 29 28 30 29 of 30 and 20 20 20 19 20 20 of 20; 4/105 and 6/26 caught
bench13-9f2b996,bench,,,,,,,signoff/tsf_cpl_order.toml --only lock design bench on 9f2b996: 12 runs pass on the 1.3 RTL in 42 s; flush_order in the directed run and reset_width in the core_reset run
ci-9f2b996,ci,,,,,,,.ci/run on a clean clone of 9f2b996: 11 passed 0 failed in 1886 s; ci-signoff-cpl-order 664 s beside mutant draws
mutants-co13,mutants,,,,,,,signoff/tsf_cpl_order.toml --only mutants --seed 1 to 6 on 9f2b996: 26 30 28 29 28 29 of 30 and 20 18 20 18 19 20 of 20; every draw passes both bars
mutants-answers,mutants,,,,,,,seed draws after the survivor answers: tsf.toml seed 1 on 9586613 30 of 30 and 20 of 20; tsf_cpl_order.toml seeds 1 2 on 77f9833 28 and 30 of 30 and 20 and 18 of 20; seeds 3 4 5 on the bench patch 237d70a 29 29 28 of 30 and 20 18 19 of 20
drc13-seeds,drc,,,,,0,,signoff/tsf_cpl_order.toml --only drc --seed 1 to 10 on the 1.3 DEF 917b70c7: every draw 0 judged markers; 201 of 294 windows hold 91.48% of the signal wire; window 10 0 with 134 ECO cells not reached
ci-77f9833,ci,,,,,,,.ci/run on a clean clone of 77f9833: 11 passed 0 failed in 1839 s beside the clean-checkout signoff run and mutant and DRC draws
signoff-ad3dba2,signoff,0.030,0.000,0.00677,,0,9395.5,clean-checkout make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record of ad3dba2 in 18702 s: SIGNOFF PASS tsf tsf_error_log tsf_log_clear tsf_cpl_order; own checks pass on each; final DEFs of 1.0 1.1 1.2 signed-off; 1.3 DEF 917b70c7; figures are those of tsf_cpl_order
patch-proofs-1014b79,proofs,,,,,,,patch_netlist.py --proof-times on the built 1.1 1.2 1.3 netlists at load 6.5 to 12: 31780 31218 41943 miters with none undecided; slowest 560 203 226 ms (1.1 659 ms at load 18 in h4-rebuild11-12); limit raised from 5000 to 60000 ms; patches byte-identical to the signed-off ones
eco-patch-fails-e5499ef,proofs,,,,,,,make eco-patch-fails with the hard-miter case: 7-bit multipliers stop the patch and the self-check at 20 ms a proof and prove 12 registers equal at the default limit; PASS in 118 and 120 s; the case fails on the tool of ec5bba8 which counts 9 registers as changed
h4-rebuild13-1,eco,,,,,0,,rm build/cpl_order/layout then make cpl_order-gds at 8 threads under taskset -c 0-3 on 1014b79: load 10.31 to 10.05; 1.3 steps 785 s; slowest proof 282 ms; patch byte-identical; final DEF 917b70c7 signed-off
h4-rebuild13-2,eco,,,,,0,,rm build/cpl_order/layout then make cpl_order-gds beside other layout runs: load 9.24 to 16.00 and 22.7 during 1_patch; 1.3 steps 964 s; slowest proof 242 ms; patch byte-identical; final DEF 917b70c7 signed-off
h4-rebuild11-12,eco,,,,,0,,rm build/error_log/layout then build/log_clear/layout then make error_log-gds log_clear-gds cpl_order-gds under taskset -c 0-3: load 16.13 to 14.91; 1.1 771 s and 1.2 700 s; no 1.3 step ran; slowest proof 659 ms; DEFs 7a15d0bb and 15314ddd; sha256sum -c of all four releases OK
compact-t1,7_groute,0.0343,0.000,0.0104,667,,,1.3C with the plan's core pins from the south edge to the keep-out: 534 report edges over the reserve (517 horizontal) over bank 2 and in the band; 45 away from the straps; 0 short of real tracks; stopped before detailed routing
compact-t2,7_groute,0.0428,0.000,0.0110,192,,,1.3C with core pins between the macro rows: 162 report edges; bank 1 logic packed in the band at x 85 to 96 um; stopped before detailed routing
compact-t3,7_groute,0.0252,0.000,0.0106,41,,,1.3C with placement aiming at 75% of the routing capacity: 38 report edges; 6 away from the strap groups; stopped before detailed routing
compact-t4,7_groute,0.0327,0.000,0.0105,18,,,1.3C at 70%: 17 report edges; 1 beside the group at 87.28 um; stopped before detailed routing
compact-t5,9_eco,0.0337,0.000,0.0074,63,0,,1.3C at 65% (commit dcabe9f): 63 edges all under strap groups; detailed routing 0 violations; extracted SS setup +33.7 ps FF hold +7.4 ps; ECO stage repaired nothing; final DEF d1df8e23
rebuild-dcabe9f,finish,,,,,,,working build of 1.0 to 1.3 with the layout-release settings and the new patch tool: sha256sum -c of all four final DEFs OK beside the compact trials
ci-29d95e4,ci,,,,,,,.ci/run on a clean clone of 29d95e4: 13 passed 0 failed in 2638 s beside the clean-checkout release run; ci-signoff-compact 19 s and compact-place 80 s
signoff-compact-dcabe9f,signoff,0.0336,0.000,0.0097,,0,9395.2,signoff run signoff/tsf_compact.toml -j 8 on the working 1.3C layout of dcabe9f: 28 passed and record failed for want of a row in runs/signoff.csv; IR 0.80%; skew 29.0 ps; own checks pass
drc-compact-seeds,drc,,,,,0,,signoff/tsf_compact.toml --only drc with the working sign-off's draw and seeds 2 to 5 on the 1.3C DEF d1df8e23: every draw 0 judged markers; 144 of 260 windows hold 69.47% of the signal wire; seeds from 6 not run
signoff-50893b7,signoff,0.0336,0.000,0.00967,,0,9395.2,clean-checkout make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record of 50893b7 beside CI and DRC draws: DEFs of 1.0 to 1.3 signed-off; benches of 1.0 1.1 1.2 pass; SIGNOFF PASS tsf_cpl_order (29) and tsf_compact (28) after 12527 s; 1.3 own checks pass; 1.3C DEF d1df8e23 as the working build; the run was ended during the 1.3C own checks
drc-compact-seeds-6-10,drc,,,,,0,,signoff/tsf_compact.toml --only drc --seed 6 to 10 -j 3 on the 1.3C DEF d1df8e23 beside the release run signoff-90c4e81: every draw 0 judged markers; with draws 1 to 5 196 of 260 windows hold 89.89% of the signal wire; stopped at ten draws
signoff-90c4e81,signoff,0.0336,0.000,0.00967,,0,9395.2,clean-checkout make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record of 90c4e81 in 11848 s beside make signoff-earlier at four jobs and DRC draws: final DEFs of 1.0 to 1.3 and 1.3C signed-off; benches of 1.0 1.1 1.2 pass; SIGNOFF PASS tsf_cpl_order (29) and tsf_compact (28); own checks of both pass; runs/signoff.csv rewritten unchanged
ci-f3a3b72,ci,,,,,,,.ci/run on a clean clone of f3a3b72: 13 passed 0 failed in 1426 s beside make signoff-earlier at four jobs; ci-signoff-compact 12 s and compact-place 49 s
signoff-earlier-90c4e81,signoff,0.0276,0.000,0.0067,,0,,make signoff-earlier SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record on a clean clone of 90c4e81 with the 1.0 to 1.2 layouts copied from the working build, in 18770 s beside the release run signoff-90c4e81: SIGNOFF PASS tsf (28) tsf_error_log (29) tsf_log_clear (29); own checks and views pass on each; final DEFs signed-off; runs/signoff.csv rewritten unchanged; figures are the worst of the three
fixes-layout,9_eco,0.0382,0.000,0.0070,6,0,,release 1.4 (RTL of acb6d7f) make fixes-gds in the 1.3C outline: 46670 cells; 6 edges over the reserve all under strap groups; detailed routing 0 violations; ECO stage repaired nothing; final DEF c9c31cf1
signoff-fixes-probe-acb6d7f,signoff,0.0530,0.000,0.00832,,0,9573.4,signoff run signoff/tsf_fixes.toml --only size equiv rtl structure crossings placement macros grid routing antenna corners parasitics slack clocks electrical sdc constrained exceptions -j 8 on the working 1.4 layout: 17 passed; antenna not applicable; shift setup +4.797 ns
bench-fixes-65ba8e9,bench,,,,,,,release 1.4 bench (Verilator -O0) on the 1.4 RTL: 12 of 12 runs pass; on the 1.3 RTL: 12 of 12 fail (six fault cases and the ID)
signoff-fixes-bench-65ba8e9,signoff,,,,,,,signoff run signoff/tsf_fixes.toml --only lock design bench gatesim coverage mutants -j 8 on the working build of 65ba8e9: lock design bench coverage mutants pass (survivor 101 pending_full reset value); gatesim 0 of 24: the runs from all ones read the outputs' start values before the reset as transfers
gatesim-fixes-680273e,signoff,,,,,,,signoff run signoff/tsf_fixes.toml --only gatesim -j 12 on the working build with the bench of 680273e: 24 of 24 pass (synthesized and final netlist from three random starts and all ones) in 1680 s beside the release run
ci-680273e,ci,,,,,,,.ci/run on a clean clone of 680273e: 13 passed 0 failed in 3200 s beside the release run signoff-680273e; ci-signoff-fixes 912 s; fixes-early 782 s; compact-early 672 s
signoff-680273e,signoff,0.0530,0.000,0.00832,,0,9573.4,clean-checkout make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record of 680273e in 5195 s beside CI: final DEF c9c31cf1 as the working build; SIGNOFF PASS tsf_fixes (27; lock not applicable outside the project folder and passed on the working tree); own checks and views pass; runs/signoff.csv gained the tsf_fixes rows
drc-fixes-seeds,drc,,,,,0,,signoff/tsf_fixes.toml --only drc --seed 2 to 10 -j 4 on the 1.4 DEF c9c31cf1: every draw 0 judged markers; with the release run's draw 196 of 260 windows hold 90.22% of the signal wire
mbist_fall-layout-first,9_eco,0.0442,0.000,0.0080,50,0,,release 1.5 (RTL of 3b9683c) make mbist_fall-gds in the 1.3C outline: 46642 cells; 50 edges over the reserve all under strap groups; detailed routing 0 violations; ECO stage repaired nothing
signoff-mbist_fall-first,signoff,0.0474,0.000,0.00743,,0,9476.9,make mbist_fall-signoff on the first 1.5 layout with a bench that changed only the ID: 28 checks pass and record fails (no row yet); own checks: views-check FAIL (ack_data[13] func SS model -12.1 ps setup +10.3 ps hold against flat; timing repair had left 166 of 831 ports without their buffer and ack_data[13] drove 23.7 fF of wire)
mbist_fall-layout,9_eco,0.0343,0.000,0.0085,64,0,,release 1.5 make mbist_fall-gds with the port nets kept from timing repair (d80266e): 831 port nets kept; 64 edges over the reserve all under strap groups; detailed routing 0 violations; ECO stage repaired nothing; final DEF ca0beaa1; views and views-check pass (model against flat -8.1 to +3.7 ps setup and -3.4 to +7.2 ps hold)
bench-mbist_fall,bench,,,,,,,release 1.5 bench (Verilator -O0) on the 1.5 RTL: 12 of 12 runs pass; on the 1.4 RTL: 12 of 12 fail (mbist on its new checks then the tsf_bank assertion; eleven on the ID); mbist run with the tsf_bank assertion out of the 1.4 RTL: 41 errors in eleven of fifteen cases; three mutants of the mend all caught by the bench's checks
signoff-d80266e-stopped,signoff,,,,,,,clean-checkout make signoff of d80266e stopped after design failed bench/dpi: the bench called out of SystemVerilog ($c32) to count simulator errors; the call was removed in 7994e0d
signoff-mbist_fall-bench-7994e0d,signoff,,,,,,,signoff run signoff/tsf_mbist_fall.toml --only design then --only bench on the working build of 7994e0d: design 14 of 14 and bench 16 of 16 pass (692 s at -j 14); mbist 5124 cycles; snoop to invalidate 7
ci-7994e0d,ci,,,,,,,.ci/run on a clean clone of 7994e0d: 13 passed 0 failed in 4261 s beside the release run signoff-7994e0d and DRC draws; ci-signoff-mbist-fall 1261 s (mutant survivor 101); mbist_fall-early 1006 s; fixes-early 1048 s
signoff-7994e0d,signoff,0.0439,0.000,0.00791,,0,9467.5,clean-checkout make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record of 7994e0d beside the project folder in 6323 s beside CI and DRC draws: final DEF ca0beaa1 as the working build; SIGNOFF PASS tsf_mbist_fall (28 with lock); own checks and views pass (models -8.1 to +7.2 ps of flat); runs/signoff.csv gained the tsf_mbist_fall rows
drc-mbist_fall-seeds,drc,,,,,0,,signoff/tsf_mbist_fall.toml --only drc --seed 2 to 11 -j 4 on the 1.5 DEF ca0beaa1: every draw 0 judged markers; with the release run's draw 203 of 260 windows hold 91.95% of the signal wire
ci-cb69512,ci,,,,,,,.ci/run on a clean clone of cb69512 (the release 1.5 record): 13 passed 0 failed in 3703 s with no other run beside it; ci-signoff-mbist-fall 1028 s; mbist_fall-early 783 s
