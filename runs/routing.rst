Clock tree and routing runs
===========================

The stages after placement take ``5_place.odb`` to a routed and filled block and its GDS:
``make cts`` builds the clock tree and repairs timing, ``make route`` routes globally, repairs
again and routes in detail, ``make finish`` fills the rows and writes the final database, DEF and
netlist, and ``make gds`` merges the cell layouts into the DEF with KLayout. Each target starts
again from the stage whose inputs changed. The figures below come from the synthesized netlist
with sha256 ``287d37b7a67a0c7a14cd67f61b30858283f4339c8041d589a8598d714f2165f2`` (41,325 cells,
12,193 registers, 13 scan chains). Paths into and out of the SRAMs rest on the abstract fakeram
views and are estimates.

Clock tree
----------

Both clocks get one tree from ``clk_core``. The ring registers sit behind the clock mux
(``u_ring_clock.u_mux``), so the tree builder buffers them as part of the ``clk_core`` tree, and
``clk_ring`` gets one buffer up to the mux. You can see the ring domain's own latency in the
``clock_arrival_clk_ring`` figures of the sign-off report.

The tree uses LVT buffers (BUFx4, x8 and x12, with BUFx16f at the root), a skew limit of 30 ps and
a slew aim of 60 ps at the register pins. Clock wires are estimated on M5, where the trunks are
routed, instead of the platform's average over the lower layers, which is about two and a half
times as resistive.

The 16 SRAM clock pins are taken off the clock before the tree is built, because the tree builder
would balance them as a tree of their own. After the tree, each macro gets a BUFx8 of its own,
fed from the net that feeds the nearest leaf buffer that no clock gate or mux stands ahead of. A
first run hung the macros directly on the nearest leaf net instead: four of them landed behind
clock gates (the macro clock would then stop with the gate), and a macro pin, which loads as much
as 50 register clock pins, slowed its leaf to 338 ps against 220 to 254 ps at the registers.

==================================  ==========================================
Figure (slow corner)                Value
==================================  ==========================================
Sinks                               12,193 registers, 16 macros
Tree buffers                        752, with 647 leaf buffers
Macro clock buffers                 16
Latency at the registers            224 to 253 ps (tree builder's estimate)
Skew of the tree                    28.9 ps, with up to 23 ps foreseen for routing
Largest clock slew at a register    61.4 ps
Clock wire                          32,058 um
==================================  ==========================================

Timing repair
-------------

After the tree the port budgets are read again against the mean register arrival, and timing is
repaired in all three modes (func, shift and mbist) at the slow and fast corners together, six
scenes in one session. Before the tree the stage puts a buffer on every data port (426 inputs and
421 outputs), because sign-off asks for a buffer at each port that switches. Slew and load are
repaired once with the test pins free of case analysis. Nets behind the ring clock select are
constant in every mode, so the timer gives them no slew, while sign-off holds them to the limit.
Setup is repaired with a margin of 10 ps and hold with 10 ps, against the 5% OCV derates and the
uncertainty of the constraints.

Most hold buffers sit on the scan hops between neighbouring flops, which meet the shift clock on
the same edge, and on the BIST paths into the SRAM pins, which ask for about 50 ps of hold.

Routing
-------

Signals are routed on M2 to M7 and clock trunks on M4 to M7. The keep-out carries the floorplan's
routing blockages on M1 to M5, so only M6 and M7 cross it. The global router keeps 25% of every
layer's tracks in reserve for the detailed router.

The first routed layouts ended global routing with 573 to 1,235 tracks over the reduced capacity
(``GRT-9038``), none over the real capacity, in the centre, where the shootdown engine, the
completion buffer and the tracker sit, and in the west port strip between banks 0 and 2. Five in
six of them were horizontal. The router stops its extra iterations once no edge is short of real
tracks, and a smaller reserve or more iterations did not lower the count. Two changes, each made
at a cause that the congestion map showed, brought it to 14:

- The 1.6 um M9 straps dropped via stacks 1.514 um wide onto every rail under them. On the
  vertical layers they blocked 31% of the tracks, and their M4 and M6 pads took horizontal tracks
  beside every group. One 0.48 um pair a group (``runs/power_grid.rst``) blocks 8.5% of the M3
  tracks, and the global router's capacity on M2 to M7 rose from 2.62 to 3.10 million, so the
  centre and the west strip cleared (123 tracks left).
- The placer packed the logic at the mouths of the macro channels and beside the strap groups,
  where the remaining horizontal excess lay. Placement now also follows the routing estimate
  (``-routability_driven``), which spreads those cells (18 tracks left, and 14 in the closing
  layout, whose scan enable tree has one buffer more).

The maps below give the tracks over the reserve in bins of 10 um, north at the top, from the
congestion report of the global router, summed by ``flow/congestion_map.py``. Before is the
layout of the whole sign-off run ``signoff-a55a7be`` (402 edges in the report), after is the closing layout (10 edges, 14 tracks
over the reserve by the router's count)::

    before                                                            after
      130   .  .  .  .  .  .  .  .  .  .  .  .  1  .  .  .  .  .  .  .  .     .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
      120   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .     .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
      110   .  .  .  .  1  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .     .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
      100   .  .  .  .  .  .  .  .  .  .  .  .  .  .  1  .  .  .  .  .  .     .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       90   .  2  4  .  .  .  .  6  .  .  .  .  .  .  .  .  1  1  .  .  .     .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       80   1  9 38 12  .  .  3 18  3  .  .  .  .  .  .  4  .  1  .  .  .     .  .  .  .  .  .  .  1  .  .  .  .  .  .  .  .  .  .  .  .  .
       70   1  7  7  6  .  4  . 29  8  3  2  2  3  4  2  4  1  1  .  4  .     .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  2  .  .  .  .  .
       60   1  4  4  2  . 20  2  8 17  2  1  2  .  .  3 10  .  .  .  3  .     .  .  .  .  .  4  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       50   1  .  7  .  7 14  .  6  3  1  .  9  .  .  1 15  2  .  1  7  .     .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       40   2  .  .  1  5 13  .  3  .  .  .  2  1  .  . 22  2  1  .  .  .     .  .  .  .  .  1  .  .  1  .  .  .  .  .  .  2  .  .  .  .  .
       30   .  .  .  .  1  .  .  .  4  .  .  3  .  .  . 11  .  .  .  .  .     .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       20   .  .  .  .  1  .  .  1  1  2  .  .  2  .  .  2  .  .  .  .  .     .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       10   .  .  .  .  1  .  .  .  .  4  1  1  2  .  .  .  .  .  .  .  .     .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
        0   .  .  .  .  .  .  .  .  .  .  .  1  .  .  .  .  .  .  .  .  .     .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .

Every edge left over the reserve lies under an M9 strap, where the stacks' pads on M2 to M7 take
tracks on every rail, and each is over by one track. The seven horizontal ones lie under the groups
at x 56.9, 87.3 and 154.9 um, three of them just north of the south banks (y 46 to 50 um), where
the groups over the macro columns meet the logic. The three vertical ones lie under the groups at
x 56.9, 76.8 and 154.9 um, where a strap leaves 5 or 6 of the 19 vertical tracks of a gcell. The
tightest area, at (54.7, 68.4) um beside the group at 56.9 um, reaches 98% of what detailed
routing can fill, and detailed routing ends with no violation. The excess is therefore left as it
is. The stage stops before detailed routing when setup misses by more than 50 ps on the global
routes (``ROUTE_SETUP_LIMIT``).

No net fails an antenna check, on the global or on the detailed routes. The technology LEF of
ASAP7 has no antenna rules, so the check cannot find anything there, and no repair is needed.

Results
-------

The flow's own figures, with wires estimated from the placement, from the global routes and from
extraction with the platform's rules. Worst setup and hold slack are given over the slow (SS) and
fast (FF) corners, in ps.

=================  =======  =======  =======  =======  =======  =======  ==========
Stage              func SS  func FF  shift    shift    mbist    mbist    Area
                   setup    hold     SS hold  FF hold  SS hold  FF hold  (um2)
=================  =======  =======  =======  =======  =======  =======  ==========
Placed             +41.9    n/a      n/a      n/a      n/a      n/a      14,019
Tree, no repair    -1.9     -34.5    -45.9    -34.5    -45.9    -34.5    n/a
Tree, repaired     +34.1    +10.0    +26.8    +10.0    +27.2    +10.0    14,325
Global routes      +12.0    +1.0     +11.9    -3.4     +20.7    +1.0     n/a
Same, repaired     +26.0    +10.7    +28.0    +10.7    +28.0    +10.7    n/a
Routed, extracted  +27.1    +7.0     +27.8    +7.0     +27.8    +7.0     14,445
=================  =======  =======  =======  =======  =======  =======  ==========

Setup in shift mode keeps over 1.3 ns at 100 MHz, and setup in mbist mode equals func. TNS is 0
after each repair. The SLVT share of the routed block is 2.9% of its cells, against the limit of 28%.

============  =====  ==============================================
Stage         Time   Notes
============  =====  ==============================================
6_cts         75 s   tree, port buffers, repair in six scenes
7_route       112 s  global route, repair, detailed route, extraction
8_finish      2 s    298,248 fillers, chain check, views
merge_gds     13 s   KLayout, 245 cells, fakeram7_256x34 a black box
============  =====  ==============================================

The final stage checks that every scan chain of ``scan_chains.txt`` still runs from its
``scan_in`` port through its flops in order to its ``scan_out`` port. Repair may have put buffers
or pairs of inverters on a hop, and the check passes those. ``make check-chains-fails`` swaps two
flops of chain 0 and sees the check fail.

Not checked by these stages: timing with the sign-off tool's own extraction, the power and IR drop
with the final cells, and the KLayout DRC deck. The sign-off run covers these
(``runs/signoff_first.rst``).
