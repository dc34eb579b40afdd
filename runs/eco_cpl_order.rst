Release 1.3 ECO: completion order after a flush-all and ports gated through a short reset
==========================================================================================

Release 1.3 is the release 1.2 ECO layout after its timing stage
(``build/log_clear/layout/3_timing.odb``, the layout of ``signoff-dbeac23``) with the RTL patch of
``eco/cpl_order/rtl.patch`` patched in by ``make cpl_order-gds``: the shootdown engine's
registered pointer to its oldest unresolved slot (``pending`` and ``pending_next``), the ports of
both domains gated by the reset pin and ``settled``, and the ID 0x75F3. The stages are those of
releases 1.1 and 1.2, run with the settings of release 1.3 (``tools/README.rst``): new cells and
nets take the prefix ``eco13_``, the leaf ``clknet_leaf_238_clk_core`` takes no new flop, and
every start cell is locked while repair runs.

Runs
----

The figures come from the clean-checkout run ``signoff-ad3dba2``: ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` on commit ``ad3dba2``, in a new clone with an empty build folder, on
2026-12-22. It rebuilt releases 1.0 to 1.3, and its 1.2 final DEF had the signed-off sha256. A
working build of the same commit (``make cpl_order-gds``) gave the same 1.3 DEF (sha256
``917b70c7...``) and the same ECO reports, which the tables below also quote, and the DRC draws ran on
it. An earlier development build, ``eco13-dev`` on commit ``884c111``, whose logs were lost
with its machine, had given the same patch, stage and slack figures.

Netlist patch
-------------

The patch tool (``flow/eco/patch_netlist.py``) now also patches the clock-gate enables and output
ports that change: an output port through the nearest buffer of its port chain in the start
netlist, which it refuses where the chain has none (``make eco-patch-fails``). The 1.2 patch that
it writes is byte-identical to the earlier one.

=====================================  =======================================
Figure                                 Release 1.3
=====================================  =======================================
Start netlist                          release 1.2 final
New netlist                            1.3 synthesis (46,361 cells, 13,674
                                       registers)
Changed registers                      382
New flops                              12 (``pending``, ``pending_next``)
Patch gates                            1,093
New nets                               1,105
Reconnections                          473
Reconnected clock-gate pins and port   91
buffers
Removed start cells                    568
Distinct nets on the patch's pins      1,623
Run time                               171 s
=====================================  =======================================

Bounds
------

The bounds in ``signoff/tsf_cpl_order.toml`` were set from the patch before the layout stages,
by the rule of release 1.1: cells added may reach the 1,105 patch cells plus one repair buffer for
each of the 1,105 new nets, 2,210 in all, and nets rerouted twice the 1,623 nets on the patch's
pins, 3,246. No 1.2 cell may move. The ``[frozen]`` table lists the 568 removed cells with the
reason for each.

Layout stages
-------------

==============  ================================================================================
Stage           What it did
==============  ================================================================================
``1_patch``     1,171 cells added and placed with every start cell locked, 0 moved; 1,811 nets
                to route; the 12 new flops on ``clknet_leaf_123_clk_core``, none on
                ``clknet_leaf_238_clk_core``; chains of 971 to 999 flops
``2_route``     detailed route of the new and changed nets, 0 violations, 0 antenna faults
``3_timing``    setup +22.1 ps at SS and hold +8.1 ps at FF (func and shift), nothing to repair
``4_finish``    filler and chain check
==============  ================================================================================

Before repair, on the placement estimate, the worst setup through patch cells was -128.4 ps at
SS. The stage's endpoint report (``reports/eco_patch_endpoints.rpt``) gave these slacks at global
route, at SS:

=======================================================  ==========
Path                                                     Setup (ps)
=======================================================  ==========
Worst of the block: ``waiting_busy[3]``, a 1.2 path      +18.0
that now ends in one patch cell
``shootdown_free``                                       +19.9
Resolve path: slot write enables (state gate enable)     +35.7
Slot count                                               +49.7
``entry_busy``                                           +54.2
``pending``                                              +68.5
Gated ports, worst ``fill_rsp_valid[1]`` against its     +23.3
budget
=======================================================  ==========

The resolve path kept more than the +20 ps asked for, so the RTL patch stood. It compares each
done entry with a registered pointer to the oldest unresolved slot and with the slot after it,
rather than searching for the oldest unresolved slot in the same cycle.

Worst hold hop
--------------

The worst hold of release 1.2 is on the 1.0 scan hop from ``u_ring.stage_data[5][0]`` to
``u_regs.command_addr[5]`` (pin ``SI``), captured on ``clknet_leaf_238_clk_core``, at FF in the
shift mode. Release 1.3 puts no new flop on that leaf; its 12 new flops hang on
``clknet_leaf_123_clk_core``. The hop's slack, from the per-endpoint slacks of the sign-off's
timing check (``timing/shift/FF/sta.tsv``) of each configuration in ``signoff-ad3dba2``:

=======  ==========  ============================
Release  Hop (ps)    Worst hold of the block (ps)
=======  ==========  ============================
1.2      +6.699      +6.699
1.3      +6.774      +6.774
=======  ==========  ============================

The hop is the worst hold of both layouts and kept its margin: +0.075 ps more after the ECO.

Timing
------

Worst slack of each mode and corner in ps, from the slack check of ``signoff-ad3dba2`` for the
1.2 and 1.3 configurations. Paths into and out of the SRAMs are estimates.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.2
     - Setup 1.3
     - Hold 1.2
     - Hold 1.3
   * - func
     - SS
     - +27.6
     - +30.2
     - +24.8
     - +26.4
   * - func
     - TT
     - +158.7
     - +160.3
     - +16.3
     - +16.4
   * - func
     - FF
     - +224.2
     - +225.5
     - +7.8
     - +7.9
   * - mbist
     - SS
     - +27.6
     - +30.2
     - +24.8
     - +26.4
   * - mbist
     - TT
     - +158.7
     - +160.3
     - +16.3
     - +16.4
   * - mbist
     - FF
     - +224.2
     - +225.5
     - +7.8
     - +7.9
   * - shift
     - SS
     - +1,410.4
     - +1,346.3
     - +22.0
     - +22.2
   * - shift
     - TT
     - +1,492.6
     - +1,446.2
     - +13.6
     - +13.7
   * - shift
     - FF
     - +1,540.1
     - +1,504.5
     - +6.7
     - +6.8

Shift-mode setup
~~~~~~~~~~~~~~~~

In this run the shift mode's worst setup reads +1,410 ps on 1.0 and 1.2, where their own runs
had recorded +4,879 to +4,884 ps. The layouts are the signed-off ones, and the constraints and
the sign-off configuration have not changed since ``b02e878``. The difference is the kind of path
counted, not the design.

The worst 1.0 path (``timing/shift/SS/setup.rpt`` of the ``tsf`` configuration) runs from
``rst_core_n`` to ``fill_rsp_valid[3]`` through the gate of the output with the raw reset pin
(the ``assign`` of ``fill_rsp_valid`` in ``tsf.sv``), an input buffer, two
rebuffers, one NOR2 and the output buffer. It does not pass the reset bypass. Both ends carry the
tester's budgets of ``constraints/tsf_shift.sdc``, and both count from the clock pin of
``gen_port[2].u_port.skid[28]``, the register nearest the mean clock arrival (``-reference_pin``).
The report shows that pin at 0.2666 ns on the launch and on the capture edge, with no
reconvergence credit, so the latency cancels:

=================================  ==========  ==========
Term (ns)                          1.0         1.3
=================================  ==========  ==========
Clock period                       10.0000     10.0000
Reference pin latency, launch      +0.2666     +0.2686
Input delay (max)                  +4.0000     +4.0000
Data path                          +0.2897     +0.3537
Data arrival                       4.5563      4.6223
Reference pin latency, capture     +0.2666     +0.2686
Setup uncertainty                  -0.3000     -0.3000
Output delay (max)                 -4.0000     -4.0000
Data required                      5.9666      5.9686
Slack                              +1.4103     +1.3463
=================================  ==========  ==========

The slack is therefore 10 - 4 - 4 - 0.3 less the data path. The data path holds the late
delays under the 5% derates of ``constraints/tsf_clocks.sdc``. A register path keeps
10 - 4 = 6 ns between the input budget and the next edge, and the same report holds exactly the
earlier figures there. From ``rst_core_n`` to ``u_shootdown.entry_send[26]`` (pin D), an input
to a register, it reads +4.879 ns at SS, +5.136 ns at TT and +5.278 ns at FF, the shift figures
of ``signoff-b02e878`` to the picosecond. The 1.1 and 1.2 configurations read +4.881 and
+4.884 ns there, their own runs' figures. Setup in shift is worse than that only on 27
input-to-output paths, 26 from ``rst_core_n`` to the gated valid and ready outputs and one from
``rst_ring_n`` to ``ring_out_valid`` (+1.572 ns). Hold in shift is the same as in the earlier
runs.

The change therefore comes from the sign-off command. ``signoff 1.6d`` times the port-to-port
paths with the shift budget at both ends, and the command of the earlier runs did not count
them in the worst setup. Its reports are not kept, so it cannot be told whether it left those
paths untimed or gave them one budget only, which would read about +5.41 ns. Note that the
first whole sign-off, on an earlier layout, read +1.439 ns in shift at SS, which fits the same
2 ns window, but its path was not recorded.

On 1.3 the worst path is ``rst_core_n`` to ``fill_ready[1]``, 64 ps worse than 1.0. Its budgets
and uncertainty are the same, and the latency of its reference pin (``u_shootdown.victim_send[22]``)
again cancels. The path passes the two AND2 cells of the 1.3 gate of the pin and ``settled``
(``eco13_046787``, ``eco13_046816``), two hold buffers, a rebuffer and a slew buffer, where 1.0
has one NOR2, so its data path is 0.3537 ns against 0.2897 ns. The 1.3 register path from ``rst_core_n`` to ``entry_send[26]`` reads
+4.926 ns.

Sign-off
--------

The run ended all four configurations with a pass::

    SIGNOFF PASS tsf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsf_error_log: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsf_log_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsf_cpl_order: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

In the 1.3 configuration the twelve bench runs passed on the patched RTL and, in gate simulation
(24 of 24 items), on the synthesized and the final netlists; equivalence compared the final 1.3
netlist with the synthesized 1.3 netlist, and the RTL check the 1.3 RTL; the crossing check
passed 12 of 12 items with the new reset gating; the goals check passed 8 of 8.

Changes against the 1.2 database, from the frozen and goals checks:

==================  ======  ================
Figure              1.3     Goal
==================  ======  ================
Cells added         1,171   at most 2,210
Cells removed       568     the 568 listed
Cells resized       0
Cells moved         0       0
Nets rerouted       2,446   at most 3,246
==================  ======  ================

The 1.3 layout holds 510,259.032 um of signal wire and 694,154 vias (1.2: 498,452.883 um, 678,088), with 0 router violations. It has 55,092 placed cells (1.2: 54,489) from 46,345 synthesized (1.2: 46,325). Power on the workload is 85.78 mW at TT (1.2: 85.59) and the static IR drop 0.65%, both estimates.

DRC
---

Ten seeded draws of the deck on the 1.3 layout, ``signoff run signoff/tsf_cpl_order.toml --only
drc --seed N`` for seeds 1 to 10, found 0 judged markers in each. Their windows hold 91.48% of
the signal wire, short of the 95% sought. Two windows that hold ECO cells were not reached: 10,0
with 134 of the 1,171 added cells and 19,8 with one (``runs/drc_coverage.rst``, section Release
1.3).

Run time
--------

In ``signoff-ad3dba2``, beside other runs on the same machine:

==================  ========
Step                Time (s)
==================  ========
Netlist patch       171
``1_patch``         103
``2_route``         59
``3_timing``        52
``4_finish``        3
GDS merge           18
Total               406
==================  ========

The working build took 292, 195, 101, 73, 5 and 18 s under a heavier load.

Proofs of the patch and two rebuilds
------------------------------------

The patch tool now stops on a miter that z3 leaves undecided, where it used to count the
register as changed, and gives each miter 60,000 ms instead of 5,000 ms (``runs/patch_proofs.rst``).
Of the 41,943 miters of the 1.3 patch (28,505 in the register sweep, 11,205 reuse proofs and
2,233 in the self-check) none was undecided, and the slowest took 282 ms at a load of about 10
on the machine's 15 CPUs; over releases 1.1 to 1.3 the slowest took 659 ms, a 1.1 sweep proof.
Two rebuilds of 1.3 from the 1.2 database, each after removing ``build/cpl_order/layout`` and
each running ``make cpl_order-gds`` at eight threads on four CPUs, gave the signed-off patch and
final DEF:

======================  ===================  ==========  ====================================
Run                     Load (start, end)    Time        Final DEF sha256
======================  ===================  ==========  ====================================
``h4-rebuild13-1``      10.31, 10.05         785 s       ``917b70c7b74836eae395d497647b932b``
                                                         ``f9eb711496880704be556baf2c046018``
``h4-rebuild13-2``      9.24, 16.00          964 s       ``917b70c7b74836eae395d497647b932b``
                                                         ``f9eb711496880704be556baf2c046018``
======================  ===================  ==========  ====================================

The second ran beside other layout runs that raised the load to 22.7 during its ``1_patch``
stage. The times are those of the 1.3 steps, patch to GDS. A third run rebuilt 1.1 and 1.2 to
their signed-off DEFs, and ``sha256sum -c signoff/released_defs.sha256`` then passed for all
four releases.

What stays open
---------------

- The DRC draws reached 91.48% of the signal wire; window 10,0, with 134 added cells, was not
  drawn.
- The ECO is large for a change of placement and metal: 1,171 cells against 96 for release 1.2,
  because the pointer, the compare and the gated ports reach 382 registers.

Picture
-------

``make cpl_order-picture`` draws the added cells, the macros and the nets that the patch stage
routed (``doc/images/tsf_cpl_order_eco.png``). Drawn again from the working build of ``ad3dba2``, it is
byte-identical to the picture of ``eco13-dev``.

.. image:: ../doc/images/tsf_cpl_order_eco.png
   :width: 600
