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

Status of this record
---------------------

Release 1.3 is not signed off, and no run of ``make signoff`` over all four releases has ended.
The figures below come from a development build, ``eco13-dev``: ``make cpl_order-gds`` on commit
``884c111`` in a build folder that already held releases 1.0 to 1.2, on 2026-12-22. The machine
that ran it was replaced afterwards, so its logs and databases are gone, and the figures are
those that were read from its reports at the time. A clean-checkout ``make signoff
SIGNOFF_FLAGS=--record`` of commit ``884c111`` on the same machine wrote 17 figures of
``tsf_cpl_order`` into its clone's ``runs/signoff.csv`` (setup +30.2 ps, hold +6.8 ps, 510,259 um
of wire, 46,345 synthesized cells, 85.78 mW) before the machine stopped; its verdict and logs are
lost, and its design check would have failed, because the bench then had sixteen runs where the
sign-off allows twelve (``runs/bench.rst``). Those figures are not in ``runs/signoff.csv``. A
second clean-checkout run, of commit ``6afb2b4``, was stopped during the release 1.0 sign-off
once the same design check had failed in CI.

Netlist patch
-------------

The patch tool (``flow/eco/patch_netlist.py``) now also patches the clock-gate enables and output
ports that change: an output port through the nearest buffer of its port chain in the start
netlist, which it refuses where the chain has none (``make eco-patch-fails``). The 1.2 patch that
it writes is byte-identical to the earlier one.

=====================================  =======================================
Figure (``eco13-dev``)                 Release 1.3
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
Run time                               149 s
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
Stage           What it did in ``eco13-dev``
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

The worst hold of release 1.2 is +6.7 ps at FF in the shift mode, on the 1.0 scan hop from
``u_ring.stage_data[5][0]`` to ``u_regs.command_addr[5]``, captured on
``clknet_leaf_238_clk_core``. Release 1.3 puts no new flop on that leaf. The hop's own slack after
the 1.3 ECO was not read in ``eco13-dev``; the block's worst hold there was +8.1 ps after
routing, and the interrupted sign-off run recorded +6.774 ps as the worst hold of its 1.3 layout.

What stays open
---------------

- The sign-off of release 1.3: slack per mode and corner, DRC draws and their wire share, the
  views and the own checks have not been run on a 1.3 layout that still exists.
- The ECO is large for a change of placement and metal: 1,171 cells against 96 for release 1.2,
  because the pointer, the compare and the gated ports reach 382 registers.

Picture
-------

``make cpl_order-picture`` draws the added cells, the macros and the nets that the patch stage
routed (``doc/images/tsf_cpl_order_eco.png``, from ``eco13-dev``).

.. image:: ../doc/images/tsf_cpl_order_eco.png
   :width: 600
