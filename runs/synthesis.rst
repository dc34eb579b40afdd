First synthesis
===============

The first full RTL of Interlaken-TSF was synthesized at the slow corner (SS, 0.63 V, 100 C) with the
RVT, LVT and SLVT libraries, under the functional constraints (``constraints/tsf_func.sdc``). Registers
keep their RTL names and polarity, flops are limited to DFFHQNx1 to x3 (each has a scan twin), and the
instantiated clock gates, clock mux and reset bypass are kept. The run also sized ``WALKS_PER_CORE``,
which moves the cell count most.

Commands
--------

From the repository root (the top Makefile includes ``tools/synthesis.mk``)::

    make synth
    signoff run signoff/tsf.toml --only lock,design
    make early
    make equivalence EQ_NETLIST=build/synth/tsf.v
    make equivalence

For the sweep, ``rtl/`` was copied once to ``build/synth_sweep/walksN/rtl``, ``WALKS_PER_CORE`` was set
to N in that copy of ``tsf_pkg.sv`` alone, and each copy was synthesized with::

    make synth RTL_DIR=build/synth_sweep/walksN/rtl SYNTH_DIR=build/synth_sweep/walksN

Size and the choice of WALKS_PER_CORE
-------------------------------------

Slack is given twice. The estimate is the one synthesis builds by, with placed wires, clock tree and
port buffers estimated. The timer's own report takes ideal clocks and wires by fan-out, before the
high-fanout nets are buffered, so it reads pessimistic. Area includes the 16 macros (6,001 um2).

=====  ======  ======  ========  =========  ========  ========  ==============
N      cells   flops   area      cell area  estimate  report    flops a chain
                       um2       um2        slack     slack     (12 chains)
=====  ======  ======  ========  =========  ========  ========  ==============
3      38,731  11,284  12,071    6,070      +6 ps     -124 ps   941
4      39,576  11,572  12,234    6,233      +2 ps     -114 ps   965
5      40,580  11,905  12,413    6,413      +3 ps     -149 ps   993
6      41,615  12,193  12,602    6,601      +5 ps     -49 ps    1,017
=====  ======  ======  ========  =========  ========  ========  ==============

Every value in the allowed range comes out below 50,000 cells. N = 6 is nearest, both for the
synthesized netlist (41,615) and with the specification's estimate of 8,000 cells that the layout flow
adds for scan, the clock tree and repair (about 49,600). Two consequences follow for N = 6. Its 12,193 flops need 13
scan chains to stay at or below 1,000 flops a chain (938 each), so ``SCAN_CHAINS`` must rise from 12.
Its walk tracker compares the snoop line with 48 entries in one cycle, the deepest compare of the four,
which is the one to watch after placement.

Threshold voltages
------------------

SLVT stays far below its 28% limit, and the synthesis script stops before writing a netlist if the
share passes 28% (seen to fail on a build restricted to SLVT cells, at 99.5%).

=====  =====  =====  =====
N      RVT    LVT    SLVT
=====  =====  =====  =====
3      90.6%  5.9%   3.5%
4      90.0%  7.1%   2.9%
5      88.0%  8.5%   3.5%
6      88.9%  5.8%   5.2%
=====  =====  =====  =====

The layout flow's repair steps may still add SLVT buffers, so the share must be measured again on
the routed netlist.

Worst paths
-----------

After the sweep, ``tsf_pkg`` was set to ``WALKS_PER_CORE = 6`` and ``SCAN_CHAINS = 13``, and ``rtl/`` was
synthesized again.

=======================  =======  =========  ========  ========  =====  ==========
WALKS_PER_CORE           cells    flops      area um2  estimate  SLVT   flops a
                                                       slack            chain (13)
=======================  =======  =========  ========  ========  =====  ==========
6                        41,341   12,193     12,570    0 ps      2.8%   938
=======================  =======  =========  ========  ========  =====  ==========

No path misses 1 GHz by far. These are the worst paths of the timer's report, one a unit, with the
number of cells after the start:

================================  ======================================  =====  =======  =======
start                             end                                     cells  arrival  slack
================================  ======================================  =====  =======  =======
gen_bank[0].u_bank.s4_line[9]     u_shootdown.entry_send[61]              16     1063 ps  -123 ps
gen_bank[0].u_bank.s4_line[6]     u_completion.gen_slot[7].resolved       16     1016 ps  -57 ps
gen_bank[1].u_bank.head[0]        gen_port[0].u_port.head[0]              25     979 ps   -39 ps
gen_bank[1].u_bank.s2_line[5]     gen_bank[1].u_bank.read_data[3][2]      19     969 ps   -29 ps
u_snoop.s1[24]                    u_tracker.tracked_ahead                 18     982 ps   -21 ps
gen_bank[1].u_bank.head[0]        u_arb.fill_line[8]                      25     955 ps   -15 ps
inv_ready[4]                      gen_inv[4].u_inv.store_fill[1]          7      902 ps   +37 ps
gen_bank[1].u_bank.head[0]        gen_bank[1] way 3 macro wd_in[8]                806 ps   +114 ps
================================  ======================================  =====  =======  =======

The first two end at the centre, the third and sixth at the fill ports and the arbiter, and all start in
a bank, so they will lose wire delay after placement. The cycle-1 path from the snoop register to the
macro address pins, the one the specification flags for after the clock tree, is not among them (its worst macro
input has 114 ps of slack). OpenSTA on the netlist without wires finds no violation in any of the three
modes.

Findings and fixes
------------------

Clock mux and reset bypass.
    Written as ``?:``, the ring clock mux and the reset bypass of ``tsf_reset_sync`` were mapped to a
    three-term OA222 whose consensus term keeps the unselected input live, so case analysis on
    ``test_mode`` did not cut it. On a trial top the ring registers were clocked by both clocks in
    functional mode, and in the full design ``rst_core_n`` reached 1,609 register inputs in that mode.
    Both are now built from kit cells (INVx1 and AO22). After the change no register clock pin has two
    clocks in functional mode, and ``rst_core_n`` reaches only its synchronizer, the bypass and the 26
    output AND gates.

Bounds on asynchronous paths in synthesis.
    The synthesis timer read the 1 ns bounds on the asynchronous inputs as misses of up to 0.5 ns. At
    N = 5 that slowed the whole build. The synthesis script now cuts those inputs and the ring crossing
    for synthesis alone, since the paths hold only synchronizers and handshake registers. Sign-off keeps
    the bounds.

    ==========================================  ======  ==============  =====
    N = 5, same RTL                             cells   estimate slack  SLVT
    ==========================================  ======  ==============  =====
    bounds as in the sign-off constraints       42,545  -492 ps         11.7%
    asynchronous inputs cut for synthesis       40,527  +4 ps           5.6%
    ==========================================  ======  ==============  =====

Sign-off checks
---------------

On the netlist with ``WALKS_PER_CORE = 6``, ``lock`` and ``design`` pass, and ``crossings``, run on an
unplaced DEF of the synthesized netlist, passes (12 of 12): eight ``core_active`` synchronizers, the
reset synchronizers, the handshake's two synchronizers and 27 qualified data bits.

The early run on the placed and stitched DEF of the layout flow (``make early``) passes ``lock``,
``placement``, ``sdc`` (30 of 30), ``constrained`` (26 of 26) and ``exceptions`` (3 of 3) in all three
modes. Its first try failed on the scan ports in the functional modes:

=====================================================  ============================================
scan ports in the functional modes                     early run on the placed DEF
=====================================================  ============================================
false path to scan_out only                            scan_in and scan_out lack a port delay, and
                                                       the false path matches no path
port delay of 0 and false paths                        no budget for scan_in[0], whose first flop is
                                                       clocked only in test mode
the tester's 4 ns budget, a scan_* entry, false paths  passes
=====================================================  ============================================

On the synthesized netlist the early run cannot judge the scan ports, because the RTL ties the scan
outputs low and leaves the scan inputs unread, so the two false paths on them match no path until the
chains are stitched. CI runs it on the placed DEF.

Equivalence
-----------

The synthesized netlist and the placed, scan-stitched netlist of the layout flow
(``build/layout/tsf_placed.v``, 12,193 scan flops in 13 chains) were both proved equal to the RTL with
``make equivalence``, in about 15 s each, with scan_en held low and the scan outputs taken off. The check was
seen to fail on a trial netlist with one gate changed.

Not checked
-----------

Hold is not timed by synthesis, and its paths are timed at the slow corner only, without placement.
The share of SLVT after the layout's repair steps is still to be measured.
