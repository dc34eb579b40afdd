Release 1.2 ECO: first-error log clear
======================================

Release 1.2 is the release 1.1 ECO layout after its timing stage
(``build/error_log/layout/3_timing.odb``, the layout of ``signoff-c90651f``) with the read flag of
ERROR_LOG and the ID 0x75F2 patched in by ``make log_clear-gds``. The stages are those of release
1.1, run with the settings of release 1.2 (``tools/README.rst``). The figures below come from the run
``signoff-dbeac23``: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``dbeac23``
with an empty build folder, at eight threads, which built and signed off releases 1.0, 1.1 and
1.2 in turn, in 7,137 s in all (with CI and mutant draws running beside it). Its 1.2 ECO layout
has the final DEF sha256 ``15314ddd``, the same as the earlier build ``eco-15314ddd`` from commit
``4f1c502``, on which the DRC draws and the first views ran, so the stages repeat exactly at eight
threads. The run rebuilt releases 1.0 and 1.1 with their signed-off final DEFs (``e7dbc3e8`` and
``7a15d0bb``), which ``make signoff`` checks against ``signoff/released_defs.sha256``.

Netlist patch
-------------

The release 1.1 patch tool judged a register changed when the signatures of its next-state
function over 131,072 random vectors differed. The 1.2 clear of the 16 ``error_log`` bits differs
from 1.1 only when a ring write to 0x05 is served with data equal to the log while the read flag
is clear, about one vector in 2\ :sup:`28`, so that rule kept those registers. Run on the 1.2
netlists, the 1.1 tool held only ``ack_rdata[0]`` and ``ack_rdata[1]``, wrote a patch of 29
cells and passed its own self-check, which also compared signatures.

``flow/eco/patch_netlist.py`` now settles every register that both netlists hold in three steps.
Each cell output is reduced to a truth table over the distinct signals that it depends on, shared
by both netlists, so buffers, inverters, drive strength, threshold voltage and pin order drop out,
and the scan multiplexer of a start-netlist scan flop stays inside the cell. A register whose
next-state function has the same node in both netlists is equal by structure. A register whose
new cone reads a new register is changed. Every other register is proved with z3, with a limit
of 5,000 ms per miter. An unsat miter counts the register as unchanged, and a sat or undecided
one as changed. (An undecided miter now stops the patch, with a limit of 60,000 ms:
``runs/patch_proofs.rst``.) Signatures only choose the candidate pairs for the proofs. The self-check holds
every register input, macro and clock-gate input and output port of the patched netlist to the
same rule.

==================================  ==============================  ==============================
Figure                              Release 1.1                     Release 1.2
==================================  ==============================  ==============================
Start netlist                       release 1.0 final (54,210)      release 1.1 final (54,488)
New netlist                         1.1 synthesis (46,020 cells)    1.2 synthesis (46,341 cells)
Registers in both                   13,601                          13,661
Equal by structure                  7,887                           7,747
Equal by proof                      5,698                           5,896
Changed                             16                              18
Undecided proofs                    0                               0
New registers                       60                              1
Patch cells (inverters for reuse)   286 (19)                        80 (5)
New flops                           60                              1
New nets                            346                             81
Reconnections                       16                              18
Reused nets, each proved equal      313                             131
Removed start cells                 113                             79
Distinct nets on the patch's pins   650                             210
Run time                            77 s                            81 to 89 s
==================================  ==============================  ==============================

The 1.1 patch is byte-identical to the one from which the 1.1 layout was built (sha256
``6c5f8b44``). The 1.2 patch (sha256 ``ed2ecaed``) changes ``u_regs.error_log[15:0]``, each of
which reads the new register ``u_regs.log_read_flag``, and ``u_regs.ack_rdata[0]`` and ``[1]``,
the two bits that the ID change from 0x75F1 to 0x75F2 touches, for which the solver finds an
input on which the functions differ. The 79 removed cells are 67 gates of the 1.1 clear compare
and ID read cones (``eco_`` names) and 12 repair buffers on them. ``--signature-rule``, which
restores the old rule, is refused by the new self-check::

    patch_netlist: self-check: register \u_regs.error_log[0]$_SDFFE_PP0P_ is not proved equal to the new netlist: the solver finds an input on which the functions differ
    patch_netlist: ERROR: self-check failed: 16 of 14070 functions differ or are missing

``make eco-patch-fails`` holds the same miss on a small pair (``tests/cases/eco_rare_write_*.v``),
in which a register also sets when a write to 0x05 carries data equal to 16 register bits. The
tool must count it changed, the signature rule must miss it, and a patch without it must fail the
check. Run against the 1.1 tool, the case fails with ``FAIL: z_reg is not counted as changed``.

Bounds
------

The bounds in ``signoff/tsf_log_clear.toml`` were set from the patch before the layout stages
ran, as for release 1.1. Cells added may reach the 81 cells of the patch plus one repair buffer
for each of its 81 new nets, 162 in all. Nets rerouted may reach twice the 210 nets on the
patch's own pins, 420. No 1.1 cell may move.

Layout stages
-------------

The patch stage first released the 113,531 don't-touch marks that the 1.1 patch stage had left
on the start database's nets and cells, then held every start cell and every start net that the
patch does not touch, and checked that none of the nets to repair was held.

====================  ==========================================================  ======
Stage                 What it did                                                 Time
====================  ==========================================================  ======
netlist patch         the patch above                                             89 s
``1_patch``           81 cells in, 79 out, placed next to their logic with every  61 s
                      start cell locked, clock, scan, repair (15 buffers),
                      global route of 252 nets
``2_route``           detailed route of the new and changed nets, 0 violations    33 s
``3_timing``          setup 27.0 ps and hold 8.0 ps met the targets, no repair    31 s
``4_finish``          filler, chain check (14 chains of 13,662 flops)             1 s
GDS merge             KLayout                                                     12 s
====================  ==========================================================  ======

Before the repair, on the placement estimate, setup was -487.5 ps at SS, as it was for release
1.1 (-487.8 ps) before its repair. The repair added 14 rebuffering cells (13 inverters and one
buffer) and one hold buffer, all on new or changed nets, and the global routes then gave +23.5 ps
of setup and +8.5 ps of hold in shift at FF.

The sign-off's frozen check found the figures that the goals bound:

=================  ======  ======
Figure             Value   Bound
=================  ======  ======
cells_added        96      162
cells_removed      79
cells_resized      0
cells_moved        0       0
nets_rerouted      367     420
=================  ======  ======

Pins, pin order and outline are unchanged, and the placement of every 1.1 cell is unchanged but
for the 79 removed cells, which the frozen table lists.

Clock and scan
--------------

The new flop ``u_regs.log_read_flag`` takes the nearest ungated ``clk_core`` leaf of the register
tree (``clknet_leaf_231_clk_core``, 8.9 um away). ``make log_clear-report`` times the final layout
in the functional mode and compares its clock arrival with that of the registers next to the
ports:

==========  ==============  ===============  ===============
Clock       Registers       SS arrival (ps)  FF arrival (ps)
==========  ==============  ===============  ===============
clk_core    1 new           270.1            133.0
clk_core    1,050 at ports  255.9 to 270.1   124.2 to 135.4
clk_ring    34 at ports     115.9 to 118.1   57.6 to 59.2
==========  ==============  ===============  ===============

The flop went on chain 11, ahead of ``gen_port[0].u_port.skid[36]``, 0.3 um away, so no chain
changed its last flop. The chains hold 971 to 999 flops, 2.8% apart. Its two scan hops, timed in
the shift mode at FF on the sign-off's extracted parasitics of ``signoff-lc-layout``, have hold
slacks of +18.8 ps (from ``gen_port[2].u_port.skid[18]``) and +31.1 ps (to
``gen_port[0].u_port.skid[36]``), above the block's worst hold.

Timing
------

Worst slack of each mode and corner in ps, from the slack check of ``signoff-c90651f`` (1.1) and
``signoff-dbeac23`` (1.2). Paths into and out of the SRAMs are estimates.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - func, mbist
     - SS
     - +27.6
     - +27.6
     - +24.8
     - +24.8
   * - func, mbist
     - TT
     - +159.1
     - +158.7
     - +16.6
     - +16.3
   * - func, mbist
     - FF
     - +225.2
     - +224.2
     - +8.0
     - +7.8
   * - shift
     - SS
     - +4,881.1
     - +4,883.6
     - +22.7
     - +22.0
   * - shift
     - TT
     - +5,136.4
     - +5,137.5
     - +14.0
     - +13.6
   * - shift
     - FF
     - +5,280.1
     - +5,280.6
     - +7.0
     - +6.7

The worst hold of the block, +6.7 ps at FF in shift, lies on the same 1.0 scan hop as in release
1.1, from ``u_ring.stage_data[5][0]`` to ``u_regs.command_addr[5]``, 0.3 ps thinner. It is above
the timing ECO stage's 5 ps target, so no repair ran. The worst paths of the new logic
(``make log_clear-report``) are +86.2 ps of setup at SS from bank 3's ``error_any`` to
``error_log[0]``, through the clear and the log's next-value select, and +40.5 ps of hold at FF
into ``ack_rdata[1]``.

Sign-off
--------

The run ended all three configurations with a pass::

    SIGNOFF PASS tsf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsf_error_log: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: the final DEFs of releases 1.0 and 1.1 are the signed-off ones
    SIGNOFF PASS tsf_log_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

In the 1.2 configuration the twelve bench runs passed on the patched RTL and, in gate
simulation, on the synthesized and the final netlists, coverage was 100% of lines and branches,
and 30 of 30 mutants and 20 of 20 control mutants were caught. Equivalence of the final netlist
with the synthesized 1.2 netlist (46,325 cells, 13,662 registers) and with the patched RTL was
proved, and the crossings, structure, electrical, clocks and routing checks passed, with 0 router
violations and 498,453 um of wire. DRC found no judged marker in its 59 windows (50,284 markers
in the 16 stock rules). The IR drop is 0.646% on VDD and 0.548% on VSS, and the power 85.59 mW
at TT (estimates). The goals passed, and the record check wrote the configuration's 17 figures to
``runs/signoff.csv``. The own checks then passed on the 1.2 layout: the scan shift of all 14
chains of 13,662 flops, the 13 capture patterns, the four-state check of the patched RTL, the
target checks (SLVT 4.2% of 54,489 cells, no cell or wire in the keep-out, chains 971 to 999) and
the views with their read-back, in which all five timing models agreed with flat timing within
10 ps.

An earlier sign-off on the same layout without the bench and DRC, ``signoff-lc-layout``, had
passed the same layout checks with the same figures.

DRC
---

Ten seeded draws of the sign-off DRC ran on the ECO layout (``drc-seeds-15314ddd``:
``signoff run signoff/tsf_log_clear.toml --only drc --seed N``, N from 1 to 10, each with its own
folder), and every one passed with no judged marker. Together they cover 199 of the 294 windows,
which hold 90.80% of the block's 498,453 um of signal wire (``flow/drc_windows.py``, in
``runs/drc_coverage.rst``). The share sought was 95%, and it was not reached in ten draws: the
last three added 2.4, 1.1 and 2.6 points, and even the 199 richest windows hold only 95.13%. The
96 added cells reach into 26 windows, and no draw reached 3 of them, which hold 9 cells:

=======  ==========  =======================================================================
Window   Wire (um)   Cells
=======  ==========  =======================================================================
10,8     2,909.6     ``rebuffer11272``, ``rebuffer11274``, ``rebuffer11276``
12,10    948.9       ``eco12_058233``, ``eco12_070131``
12,11    771.2       ``eco12_058240``, ``eco12_058242``, ``eco12_070130``, ``eco12_inv_037748``
=======  ==========  =======================================================================

A window is named by its column from the west and its line from the south, counted from 0.

Picture
-------

``make log_clear-picture`` draws the 96 added cells, the macros and the nets that the patch stage
routed (``doc/images/tsf_log_clear_eco.png``).

.. image:: ../doc/images/tsf_log_clear_eco.png
   :width: 600
