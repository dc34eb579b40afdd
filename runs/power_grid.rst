Power grid
==========

The block is powered from M8 and M9 only. The cell rows carry VDD and VSS rails on M1 and M2,
which alternate every 0.27 um row. Groups of M9 straps cross the rails, one group over every
macro column, every macro channel and every row segment that macros, the core edge or the keep-out
box in, with further groups so that no gap exceeds 10.8 um. In the flow a group is one VDD and
VSS pair of 0.48 um straps 1.2 um apart. The first GDS had pairs of 1.6 um straps, whose stacks
broke the DRC deck's M7 width rule, and the choice of the narrower grid is set out below. Each strap
drops a via stack onto every rail of its net and onto the macros' M4 supply pins. The M9 straps
are the block's supply pins. M8 straps, 0.32 um wide, lie exactly over rails of their own
net at a pitch of 2.16 um a net, the second net's strap three rows above the first. Where an M9
stack lands on such a rail, its M8 landing lies inside the strap, so every strap piece joins its
rail and M9 there. There is no supply strap on M3 to M7. ``flow/2_pdn.tcl`` finds the rails, the
macros and the other net's vias by query and cuts each M8 strap 0.04 um clear of them and 0.5 um
clear of every macro.

Every pad of a stack is as wide as its M9 strap allows, so the strap width sets the pad widths on
the vertical layers M3, M5 and M7. The deck limits M5 to 0.48 um and M7 to 0.64 um, and flags a
pad narrower than that whose width is an even multiple of the layer's minimum width (0.048 um on
M5, 0.064 um on M7). At a cut pitch of 0.114 um a 0.48 um strap holds four cuts a level:

=====  ===============  ==========  ==================
Layer  Pad width (um)   Deck limit  Even multiple
=====  ===============  ==========  ==================
M3     0.360            none        not checked
M5     0.366            0.48        no (0.048 um step)
M7     0.374            0.64        no (0.064 um step)
=====  ===============  ==========  ==================

A 0.6 um strap holds five cuts and lands on M5 at exactly 0.48 um, which is ten times the minimum
width and breaks M5.W.3. A 0.72 um strap holds six and lands at 0.594 um on M5, over M5.W.2. The
straps stay under 0.5 um, so the technology LEF asks only 0.04 um between them.

A strap over a rail keeps 0.27 - 0.16 - 0.04 = 0.07 um from the M8 box of a via on the next rail,
which belongs to the other net. The technology LEF asks 0.04 um on M8 for any strap under 0.5 um
wide, so the width must stay below 0.40 um. Wider straps also fall under the 0.5 um spacing that
M8 demands beside wide wires with a run of 1.8 um or more.

Results
-------

The figures below are from the synthesized netlist at 41,341 cells, placed, with every macro at
1.5 mW (full access) and the cells' power at the slow corner (0.63 V) with an input activity of
0.2, 50.0 mW in all. The fakeram power is an estimate. The first IR column feeds each net over
its M9 pins, as the block's parent does. The second feeds it only at 15 points (five straps near
x = 20, 60, 100, 140 and 180 um, each at y = 20, 65 and 110 um, over 1.6 um squares), which shows
how well the grid spreads current along the straps.

==============================  ==========  ==========  ==============  ===============
Grid                            Grid check  Grid DRC    IR drop, pins   IR drop, points
                                                        VDD / VSS       VDD / VSS
==============================  ==========  ==========  ==============  ===============
M9 pairs, no M8                 pass        not run     0.87 / 1.34 %   10.28 / 10.13 %
M8 and M9 in one grid           stops       not run     not run         not run
M8 grid over the built grid     pass        not run     0.87 / 1.34 %   not run
M8 drawn after, 5.4 um pitch    pass        not run     0.87 / 1.34 %   5.37 / 5.35 %
M8 drawn after, 2.16 um pitch   pass        0           0.87 / 1.34 %   4.28 / 4.52 %
==============================  ==========  ==========  ==============  ===============

The last row was the grid of the first GDS, whose M9 straps were 1.6 um wide in pairs 1.2 um
apart.

Choosing the strap grid
-----------------------

The grid was chosen from the five designs in the table below, all on the netlist of 45,737 cells
(sha256 69517ebf) with the settings above. Each was built by ``flow/2_pdn.tcl`` with its strap
settings, and every one passes the grid check and lands stacks on the M4 supply pins of every macro (110 vias
a macro with one pair a group). The track columns come from ``flow/grid_tracks.tcl`` and count the vertical tracks that pass
within spacing of a supply shape on M3, M5 and M7. A stack sits on every rail under its strap, so
such a track is blocked over the whole height of the die. The DRC column counts the markers of the
KLayout deck's M5 to M9 and V4 to V8 rules on a GDS of the grid alone (``2_pdn.odb`` streamed
without cell layouts), with the rules that stock blocks break too left out. The drop is that of
the placed netlist with the M9 pins fed (52.9 mW, slow corner, an estimate that rests on the
abstract SRAM power), measured as described at the end of this record.

=======================================  ======  ======  ======  ======  ==============
Grid, groups of M9 straps                M3      M5      M7      M7.W.2  IR drop, pins
                                         tracks blocked (%)              VDD / VSS
=======================================  ======  ======  ======  ======  ==============
One 1.6 um pair, 10.8 um group pitch     31.1    31.4    32.2    8,564   0.83 / 0.92 %
Three 0.48 um pairs 0.2 um apart         25.4    26.2    28.2    0       0.67 / 0.76 %
Two 0.48 um pairs 0.6 um apart           16.8    17.6    18.5    0       1.09 / 0.97 %
One 0.48 um pair, 5.4 um group pitch     16.9    17.5    18.6    0       0.62 / 0.56 %
One 0.48 um pair, 10.8 um group pitch    8.5     8.8     9.3     0       1.48 / 1.34 %
=======================================  ======  ======  ======  ======  ==============

Every narrow grid clears M7.W.2, and none fires a rule of the upper layers that stock blocks do not
break too. The stacks under a 0.48 um strap hold four cuts a level, so a grid with one pair a group
blocks about a quarter of the tracks of the 1.6 um pairs, whose stacks were 1.514 um wide. Three
pairs 0.2 um apart leave no usable track between their stacks, so that grid blocks almost as much
as the wide one. The drop rises as stacks are taken away, but it is set mainly by the M1 and M2
rails between groups, so one pair a group at the 10.8 um pitch still drops less than half of the
3% that the specification allows for the block. The flow uses that grid, because it gives the
router the most tracks at a drop well inside the limit. A group pitch of 5.4 um would halve the
drop again for twice the blocked tracks, if a parent needs more of the rail budget.

The last three routed layouts in the next table went through the same flow with the budget fix
described below (all six scenes, slow-corner setup, fast-corner hold, after detailed routing and
extraction in the flow). The first row is the layout of the whole sign-off run ``signoff-a55a7be``,
before the fix. The overflow is the global router's count of tracks over the 25% reserve at its end.
The last row's cell area is that of the release layout ``signoff-b02e878``, whose scan enable tree
has one buffer more and which leaves 14 tracks over the reserve.

=======================================  ==========  =======  =======  ============
Routed layout                            Overflow    Setup    Hold     Cell area
                                         (tracks)    (ps)     (ps)     (um2)
=======================================  ==========  =======  =======  ============
One 1.6 um pair (``signoff-a55a7be``)    573         +13.5    +7.6     9,208
Three 0.48 um pairs 0.2 um apart         1,818       +40.9    +10.1    not kept
One 0.48 um pair                         123         +28.5    +9.1     not kept
One 0.48 um pair, routability placement  18          +24.0    +9.6     9,293
=======================================  ==========  =======  =======  ============

Cause of the earlier timing loss
--------------------------------

The routed run with three 0.48 um pairs, the first narrow grid, lost 109 ps of setup and showed
-202.5 ps of hold after the repair on the global routes. The grid was not the cause. Its first
global routes met setup by 20.2 ps, and the same layout timed afresh in a new session read -29.2 ps
of setup and +26.7 ps of hold, so the loss lay in what the repair had been told. The worst hold path
after the repair ran from ``fill_line[25]`` into a fill port register with an input external delay
counted from 0 ps instead of from the clock arrival of about 250 ps::

    0.0    0.0   clock network delay (propagated)
    0.0    0.0 v input external delay
    ...
             -224.8   slack (VIOLATED)

The repair of slew and load frees the test pins from case analysis and read the functional
constraints again afterwards. By then every mode's scenes were loaded, and the port budgets count
from a register clock pin chosen at the mean arrival over all scenes. The pin of that read was not
printed. One that fits what was seen is a ring register, which ``clk_core`` reaches only in the
shift mode: chosen for ``clk_core``, it leaves every functional input delay counting from zero. Hold
repair then found 1,447 endpoints failing and added 3,943 hold buffers, and setup was lost to them.
The runs with the 1.6 um pairs met hold after the same repair, so the pin chosen there was clocked
in the functional mode.

The flow now sets the functional case values again itself instead of reading the constraints, adds
mbist before shift, and stops when a port's budget counts from no clock arrival. That stop fired on
the state after the old sequence (``Constraints: the budget of fill_line[0] in mode func counts from
no clock arrival``) and passes on every stage of the current flow. With the fix the same grid met
setup by 34.0 ps and hold by 26.4 ps at global route.

What was tried
--------------

With M8 and M9 straps in one grid, the grid builder takes every rail near an M8 strap for an
unfed channel and stops, with or without a connection asked from M2 to M8::

    [WARNING PDN-0178] Remaining channel (1.0800, 43.4610) - (194.3460, 86.6790) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The same stop came with a strap width of 0.04, 0.2 and 0.32 um, so it is not the spacing to the
other net's vias. The builder keeps a wider margin around a parallel strap than the technology LEF
asks. A grid of M8 straps built over the finished grid (the finished one as an existing grid)
passes the check but keeps only 47 short pieces, at the die edges and over the keep-out: every
strap is cut where it meets a via stack, even one of its own net, and the pieces left between cuts
join nothing and are dropped. A connection from M2 to M8 on such a grid makes no vias, because
the rail and the strap run parallel and never cross.

The straps are therefore drawn by the script after the grid builder has laid the rails, the M9
pairs and their stacks. Both nets then pass the connectivity check, and the router's checker finds
no violation on the grid alone. The denser M8 pitch cuts the drop of the point-fed case to less
than half of that with M9 alone. It does not change the drop with the pins fed, where every rail is within 5 um
of an M9 stack and the drop is set by the M1 and M2 rails between stacks.

Further stacks from the rail to M8, midway between M9 crossings (1,080 in all), changed neither
drop by more than 0.01 points, because the worst cells sit on rails that carry no M8 strap. Each
one would block about 1.5 um of M3 to M7 on its row, so they are not in the flow.

The stacks from the rails once landed on M7 1.514 um wide under the 1.6 um straps, and the
deck's M7.W.2 fired on each of them (2,062 markers in the sign-off's sample of windows). Giving the
M2 to M9 connection ``-max_columns 5``, ``-max_rows 5``, ``-split_cuts {M7 0.228}`` or
``-min_width_layers {M7}`` left every landing at 1.514 um. The grid builder sizes each level of a
stack to the overlap of the rail and the M9 strap, so only a narrower strap narrows the landing.
The same held for the stacks onto the macros' M4 pins, which now land 0.374 um wide on M7 as well.

The rows under the keep-out once ran to its west edge, and the router's checker found the end of
their top rail inside the keep-out's M2 blockage (an end-of-line keep-out violation). The rows now
stop two sites (0.108 um) short of the keep-out, and the grid checks clean.

Measuring the drop
------------------

The drop is not part of the flow, because the sign-off run judges it. To repeat it, read
``5_place.odb`` and ``constraints/tsf_func.sdc`` with the slow libraries, give M8 and M9 the
resistances in ``flow/settings.tcl`` with ``set_layer_rc``, set each macro to 1.5 mW with
``set_pdnsim_inst_power``, set ``set_power_activity -input -activity 0.2``, and run
``analyze_power_grid -net VDD -source_type FULL`` (and VSS). For the point-fed case, give the
points in a file to ``-vsrc``.

Sign-off's own drop check on a routed and filled layout with one 0.48 um pair a group (the trial
before routability placement, judged with ``-D layout=``) read 0.636% on VDD (4.45 mV) and 0.527%
on VSS (3.69 mV), with the clock tree and the final cells, against 0.57% for the 1.6 um pairs in
``signoff-a55a7be``. It feeds each net over its 60 pin shapes on M9. The release layout
``signoff-b02e878`` reads 0.646% on VDD (4.52 mV) and 0.532% on VSS (3.72 mV). Current density
is not checked, because the ASAP7 technology LEF gives no limit.
