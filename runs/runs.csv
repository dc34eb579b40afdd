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
