Placement runs
==============

The layout stages in ``flow/`` take the synthesized netlist through detailed placement: floorplan,
power grid, scan flop swap, global placement, then scan stitching, repair and detailed placement.
``make place`` runs them and then times every endpoint in the func, shift and mbist modes, each in
a session of its own. Timing below is at the slow corner in func mode, with the OCV and macro
derates and the uncertainty of the constraints, ideal clocks and wires estimated from placement.
Paths into and out of the SRAMs rest on the abstract fakeram views and are estimates.

Outline and results
-------------------

The current figures are from the netlist with six walks per core: 41,341 cells, 12,193 registers
and 13 scan chains.

===============================  ==============================================
Figure                           Value
===============================  ==============================================
Die, core (um)                   195.426 x 130.410, 193.266 x 128.250
Keep-out                         from (156.330, 97.740) to the north-east corner
Utilization at the floorplan     53.95% of the core less the keep-out (23,585 um2)
Utilization as placed            58.91% (cells, macros, scan and repair buffers)
Pins west, east, south, north    376, 376, 66, 67
Scan chains                      13, of 937 and 938 flops (spread 0.1%)
Worst setup slack, TNS           +41.9 ps, 0
Worst hold slack                 -6.6 ps (ideal clocks)
Global placement overflow        0.0996
Area after repair                14,019 um2 with macros
Run time                         39 s on 8 threads, with the mode and floorplan checks
===============================  ==============================================

``make check-floorplan`` passes every rule, ``make check-floorplan-fails`` sees the check fail
once a cell is moved into the keep-out, and ``make check-stages-fail`` sees every stage check stop
on its fault.

First run
---------

The first netlist (39,181 cells, 11,571 registers, four walks per core) went through all stages
with the grid on M9 alone. Setup met with +43.2 ps, TNS 0, and hold read -6.6 ps. The router's
checker, run on the grid alone, found one violation and warned of macros that touch::

    violation type: Lef58EolKeepOut
        srcs: net:VDD obstruction:
        bbox = (154.2600, 96.3900) - (154.2780, 96.3900) on Layer M2

The row under the keep-out ran to its west edge, so the end of its top rail lay inside the
keep-out's M2 blockage. Such rows now stop two sites short of the keep-out. The two middle ways of
each bank, and bank 0 against bank 1, stood back to back with their obstructions touching, which
the checker fails. Macros that stand back to back are now 0.54 um apart, too narrow for a row, so
no new row segment needs a tap. The grid gained its M8 straps in the same change
(``runs/power_grid.rst``), and the router's checker finds nothing on the new grid.

The stages also did not stop on faulty constraints or an open supply pin. ``read_constraints``
now stops on any warning while the constraints are read (an object that matches nothing, an
exception that does nothing). The floorplan stops on a macro that leaves the core, enters the
keep-out, overlaps another or is left movable. Every stage that adds cells checks that each
supply pin is on its net. After placement, each mode is timed alone, and the flow stops on an
endpoint that no mode times. The func mode leaves 1,275 endpoints to the others (the scan inputs,
the scan outputs and the collar bypass registers, which clock only in test mode), and shift times
them all. ``make check-stages-fail`` feeds each check a fault (an exception on a port that does
not exist, a macro moved onto its neighbour, a VDD pin taken off its net, the func mode alone)
and sees every one stop. CI runs it with the keep-out case as ``make check-floorplan-bad``. An
exception whose objects exist but which matches no path passes these checks, and so does a port
without a delay in one mode when another mode times it. Both are left to the early sign-off, which
on the current layout fails on the scan ports: they have no delays in the func and mbist modes,
so the false path on ``scan_out`` matches no path there.

Current run
-----------

The fixes above were first run on a netlist of 39,576 cells (+52.1 ps, TNS 0, hold -6.7 ps, no
violation on the grid). The current netlist tracks six walks per core and has a thirteenth chain.
The outline grew by 2.5 um in width, and the stages needed no change.

===============================  ===============  ===============
Figure                           First run        Current run
===============================  ===============  ===============
Cells in the netlist             39,181           41,341
Worst setup slack                +43.2 ps         +41.9 ps
Worst hold slack                 -6.6 ps          -6.6 ps
Global placement overflow        0.0992           0.0996
Router violations on the grid    1                0
Macros back to back, touching    5 pairs          0
Scan chains                      12 of 964, 965   13 of 937, 938
===============================  ===============  ===============

No path fails setup. Nine of the ten worst endpoints are register paths bound by logic depth,
not by distance: 11 to 24 levels, 730 to 800 ps of cell delay and under 30 ps of wire on each,
with their ends 0 to 44 um apart. The tenth starts at ``inv_ready[0]``, whose budget leaves
450 ps for 7 levels.

=======  ==========================================  ==========================================  ======  =============
Slack    From                                        To                                          Levels  Distance (um)
=======  ==========================================  ==========================================  ======  =============
41.9     bank 3 ``s3_fill``                          tracker ``tracked_ahead``                   18      33
50.6     bank 3 ``read_data[2][20]``                 bank 3 ``push_word[0]``                     15      38
57.6     ``inv_ready[0]``                            invalidate port 0 ``store_fill[1]``         7       from the pin
58.6     bank 1 ``head[0]``                          fill arbiter ``fill_line[2]``               24      28
61.0     shootdown ``credit_count[8]``               the same register                           21      0
62.7     bank 2 ``s3_line[30]``                      bank 2 ``push_word[0]``                     11      6
=======  ==========================================  ==========================================  ======  =============

Paths into the macros keep +177 ps or more. The snoop register to the north-west bank's address
pins runs 186 um and keeps +221 ps, with 57 ps of wire. Reads through the macros keep +250 ps,
although the placer pulls each collar's ``fail`` register toward the ring, which reads it (bank 3
way 1's lies 157 um from its macro). The hold misses are inputs with a minimum delay of 0 that
reach a register directly (``ring_in_data`` into ``u_ring.stage_data[0]``, ``ack_data`` into the
east invalidate ports). They are left to the hold repair after the clock tree, with propagated
clocks.

Not yet checked: timing with the clock tree, with global routes or extracted wires, the fast
corner, and the shift and mbist modes beyond their endpoint count.
