Release 1.1 ECO: first-error log
================================

Release 1.1 is the release 1.0 layout after its timing ECO stage (``build/layout/9_eco.odb``, the
layout of ``signoff-b02e878``) with the first-error log patched in by ``make eco-gds``. The figures
below come from the run ``signoff-c90651f``: ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of commit ``c90651f`` with an empty build folder, which built and signed off release 1.0
and then built and signed off the ECO on it, in 3,658 s in all. The ECO's final DEF (sha256
``7a15d0bb``) equals that of the two earlier builds from an empty ECO folder (``eco-7a15d0bb``), so
the stages repeat exactly at eight threads.

Netlist patch
-------------

``flow/eco/patch_netlist.py`` read the 1.0 netlist (54,210 cells) and the synthesized 1.1 netlist
(46,020 cells) in 22 s. It found 60 new registers (16 ``error_ways``, 16 ``error_log``, 14
``command_data_high`` and 14 ``u_ring.req_wdata[15:2]``, which 1.0 synthesis had removed as unread)
and 16 changed ones, the ``ack_rdata`` bits, whose read multiplexer gains address 0x05.

=================================================  ============
Cells in the fan-in cones of the 1.1 netlist       1,119
Cells of the patch after reuse                     286
Inverters among them, for a complemented reuse     19
New flops                                          60
Reused 1.0 nets, each proved equal by the solver   313
Candidate pairs proved, refuted, undecided         2,123, 32, 0
1.0 cells left dead and removed                    113
=================================================  ============

The parity trees of the 16 ways and the ring read multiplexer are reused, not copied. The self-check
simulated the patched 1.0 netlist against 1.1 with fresh vectors on 13,661 register inputs and
408 output ports, and found no difference. The unchanged registers are judged unchanged by their
simulation signatures over 131,072 vectors, not by proof, and two constant-looking nets were
tried against 12 of their 539 candidates only and copied.

Bounds
------

The bounds in ``signoff/tsf_error_log.toml`` were set from the patch before the layout stages
ran. Cells added may reach the 346 cells of the patch plus one repair buffer for each of its 346
new nets, 692 in all. Nets rerouted may reach twice the 650 nets on the patch's own pins, 1,300,
which leaves one more net for each that a removed gate, a clock leaf, a scan hop, a repair buffer
or a neighbour that the router moves brings in. No 1.0 cell may move.

Layout stages
-------------

====================  ==========================================================  ======
Stage                 What it did                                                 Time
====================  ==========================================================  ======
netlist patch         the patch above                                             22 s
``1_patch``           346 cells in, 113 out, placed next to their logic with      51 s
                      every start cell locked, clocks, scan, repair (45
                      buffers), global route of 787 nets
``2_route``           detailed route of the new and changed nets, 0 violations    28 s
``3_timing``          setup 27.0 ps and hold 8.3 ps met the targets, no repair    25 s
``4_finish``          filler, chain check (14 chains of 13,661 flops)             1 s
GDS merge             KLayout                                                     10 s
====================  ==========================================================  ======

Before the repair, on the placement estimate, the unbuffered bank-to-register nets missed setup
by 487.8 ps and the new scan hops missed hold at FF by 4.1 ps. After it, on the global routes,
setup was +23.5 ps and hold +8.9 ps. The repair added 45 buffers, all on new or changed nets.

The sign-off's frozen check found the figures that the goals bound:

=================  ======  ======
Figure             Value   Bound
=================  ======  ======
cells_added        391     692
cells_removed      113
cells_resized      0
cells_moved        0       0
nets_rerouted      975     1,300
=================  ======  ======

Pins, pin order and outline are unchanged, and the placement of every 1.0 cell is unchanged but for
the 113 removed cells, which the frozen table lists.

Clocks and scan
---------------

Each new flop takes the nearest leaf below the clock source that the 1.1 netlist gives it, traced
through buffers alone. The 46 new ``clk_core`` flops hang on ungated leaves of the register tree,
and the 14 ring flops on leaves below the ring clock multiplexer. ``make eco-report`` times the
final layout (of ``eco-7a15d0bb``, the same DEF) in the functional mode and compares their clock arrival with that of the registers
next to the ports:

==========  ==============  ===============  ===============
Clock       Registers       SS arrival (ps)  FF arrival (ps)
==========  ==============  ===============  ===============
clk_core    46 new          265.7 to 273.6   130.8 to 133.7
clk_core    1,050 at ports  255.8 to 269.8   124.1 to 135.4
clk_ring    14 new          123.8 to 124.5   61.5 to 62.1
clk_ring    34 at ports     115.9 to 118.1   57.6 to 59.2
==========  ==============  ===============  ===============

The new ``clk_core`` flops arrive at most 3.8 ps after the latest port register at SS, and within
the spread at FF. The ring flops arrive 5.7 to 6.4 ps later than the ring's port registers at SS.
Neither touches a port budget, since no new flop connects to a port.

Every new flop went ahead of its nearest flop on the nearest chain with room, so no chain changed
its last flop. The chains now hold 971 to 999 flops, 2.8% apart (limit 1,000 and 5%). Chains 9 to 13 took
7, 9, 5, 12 and 27 of the 60, the others none.

Timing
------

Worst slack of each mode and corner in ps, from the slack check of ``signoff-b02e878`` (1.0) and
``signoff-c90651f`` (1.1). Paths into and out of the SRAMs are estimates.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - func, mbist
     - SS
     - +27.9
     - +27.6
     - +25.2
     - +24.8
   * - func, mbist
     - TT
     - +159.0
     - +159.1
     - +16.6
     - +16.6
   * - func, mbist
     - FF
     - +225.1
     - +225.2
     - +8.9
     - +8.0
   * - shift
     - SS
     - +4,879.1
     - +4,881.1
     - +25.5
     - +22.7
   * - shift
     - TT
     - +5,136.4
     - +5,136.4
     - +16.6
     - +14.0
   * - shift
     - FF
     - +5,278.3
     - +5,280.1
     - +8.9
     - +7.0

The worst paths of the new logic, at SS for setup and FF for hold (``make eco-report``):

=========  =================================================  =========================================
Slack      Path                                               What limits it
=========  =================================================  =========================================
+118.6 ps  ``command_addr[5]`` to ``error_log[5]``            the 16-bit compare of the clear and the
                                                              log's next-value select
+122.3 ps  to ``error_log[11]``                               the same
+127.5 ps  to ``error_log[4]``                                the same
+35.6 ps   ``ack_rdata[10]`` to itself (hold, FF)             the register's own hold-and-carry loop
+37.6 ps   bank 1 ``error_ways[2]`` to ``error_log[2]``       the bank-to-register net, repeated
           (hold, FF)
=========  =================================================  =========================================

The bank-to-register paths met without the optional pipeline register. The worst hold of the
block, +7.0 ps at FF in shift, lies on the 1.0 scan hop from ``u_ring.stage_data[5][0]`` to
``u_regs.command_addr[5]``, whose clock leaf now also drives new ``command_data_high`` flops and
so arrives later. It is 1.9 ps thinner than release 1.0's worst hold, and above the timing ECO
stage's 5 ps target, so no repair ran.

Sign-off
--------

The run ended both configurations with a pass::

    SIGNOFF PASS tsf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsf_error_log: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.0 came out with its signed-off final DEF (``e7dbc3e8``). In the 1.1 configuration the
twelve bench runs passed on the patched RTL and, in gate simulation, on the synthesized and the
final netlists, coverage was 963 of 963 lines and 313 of 313 branches, and 30 of 30 mutants and
20 of 20 control mutants were caught. Equivalence of the final netlist with the synthesized 1.1
netlist and with the patched RTL was proved, and the crossings, structure, electrical, clocks and
routing checks passed with 0 router violations. DRC found no judged marker in its 59 windows
(50,239 markers in the 16 stock rules). The IR drop is 0.646% on VDD and 0.540% on VSS, and the
power 85.60 mW at TT (estimates). The record check wrote the configuration's 17 figures to
``runs/signoff.csv``. The own checks then passed on the ECO layout: the scan shift of all 14
chains, the 13 capture patterns, the four-state check of the patched RTL, the target checks
(SLVT 4.1% of 54,472 cells, no cell or wire in the keep-out, chains 971 to 999) and the views
with their read-back, whose figures are in the integration notes.

Two more DRC draws on the same layout, ``signoff run signoff/tsf_error_log.toml --only drc --seed 2``
and ``--seed 3`` (``drc-seeds-c90651f``), passed too. With the run's own draw they cover 129 of the
294 windows (59, then 39 and 31 new ones), by ``flow/drc_windows.py``, so 165 windows of the ECO
layout were not checked, while the added cells spread from 42.7 to 178.8 um in x and 27.7 to
134.3 um in y. One of the draws counted 50,535
markers in 17 stock rules rather than 16, none of them judged.

An earlier run, ``signoff-eco-trial``, on the same ECO layout with the 1.0 bench, had passed every
check but ``record``, which had no row yet. The first clean-checkout run, on commit ``b25f179``,
passed release 1.0 and then stopped before the ECO: no rule made the synthesized 1.1 netlist on
an empty build folder. Commit ``c3a7067`` added the rule.

Picture
-------

``make eco-picture`` draws the 391 added cells, the macros and the 787 nets that the patch stage
routed
(``doc/images/tsf_error_log_eco.png``).

.. image:: ../doc/images/tsf_error_log_eco.png
   :width: 600
