run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
place-first-netlist,5_place,0.043,0.000,-0.007,0.0992,,13604,39181 cells and 12 chains; grid on M9 alone; macros back to back; no stage checks
grid-committed-scripts,2_pdn,,,,,1,,39576 cells; rail end in the keep-out M2 blockage; five macro pairs touch
place-fixes,5_place,0.052,0.000,-0.007,0.0994,0,13589,39576 cells; M8 straps; macro back gap 0.54 um; rows end 0.108 um short of the keep-out; stage and mode checks
place-current,5_place,0.042,0.000,-0.007,0.0996,0,14019,41341 cells with six walks per core and 13 chains; same scripts
