Power grid
==========

The block is powered from M8 and M9 only. The cell rows carry VDD and VSS rails on M1 and M2,
which alternate every 0.27 um row. Groups of M9 straps cross the rails, one group over every
macro column, every macro channel and every row segment that macros, the core edge or the keep-out
box in, with further groups so that no gap exceeds 10.8 um. In the flow a group is one VDD and
VSS pair of 1.6 um straps 1.2 um apart. A grid of three pairs of 0.48 um straps a group was tried
to clear the DRC deck's M7 width rule, and is described below, but it is not in the flow. Each strap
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
apart. The figures below are from the netlist of 45,737 cells (sha256 69517ebf), placed, with the same settings
(52.9 mW in all). The DRC column counts the markers of the KLayout deck's M5 to M9 and V4 to V8
rules over the whole die, on a GDS of the grid alone (``2_pdn.odb`` streamed without cell layouts).
Markers of the rules that stock blocks break too are left out, apart from M5.W.2.

====================================  ==========  ==========  ==========  ==============
Grid                                  Grid check  M7.W.2      Other       IR drop, pins
                                                              M5.W.2      VDD / VSS
====================================  ==========  ==========  ==========  ==============
One 1.6 um pair a group               pass        8,564       8,564       0.83 / 0.92 %
Three 0.48 um pairs a group, 0.2 um   pass        0           0           0.67 / 0.76 %
====================================  ==========  ==========  ==========  ==============

The second row is the narrow grid that was tried. No other rule of the deck's upper layers fires on it
that stock blocks do not break too. The drop falls, because each group now drops three stacks onto
every rail of each net, and the worst VSS drop is 4.8 mV. The specification allows 3% per rail. The grid DRC is the
router's checker on ``2_pdn.odb``, which holds the grid, the macros and the taps alone. The worst
VSS drop (8.5 mV) lies at (93.3, 67.5) um among bank 1's write-queue cells, 4 um from
the nearest VSS strap on M9.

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

A routed run with the narrow grid stopped before detailed routing. Its first global routes met
setup by 20.2 ps at the slow corner, but after the repair on those routes the worst setup slack
was -108.6 ps (hold -202.5 ps), beyond the stage's 50 ps limit, while the same stages with the
1.6 um pairs met setup by 13.5 ps. The cause was not found in the time there was, so the flow
keeps the 1.6 um pairs and the M7.W.2 markers stay on the pending list. No routed GDS with the
narrow grid has been through the DRC deck.

Not yet checked: the drop at the typical corner that sign-off uses, the drop with the clock tree
and the final cells, current density, and the whole sign-off DRC on a routed GDS with this grid.
