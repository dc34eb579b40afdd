Release 1.5: the sweep after the fall of mbist_mode, a new layout
=================================================================

Release 1.5 is the RTL of release 1.4 with the sweep after the fall of ``mbist_mode`` mended and
ID 0x75F5 (specification, section Release 1.5). The RTL and bench changes are the patches
``eco/mbist_fall/rtl.patch`` and ``eco/mbist_fall/bench.patch``. The layout is new, built from the
synthesized 1.5 netlist by the stage scripts of release 1.0 in the outline of release 1.3C
(``make mbist_fall-gds``, into ``build/mbist_fall/layout``), at eight threads like every other
layout. The mend adds a state and an input to ``tsf_init_ctrl``, a small change of the netlist,
but an ECO of the 1.4 layout would have needed the netlist patch, its proofs and a partial
reroute, where a new layout takes about ten minutes and its sign-off is the same, so a new layout
was built. An ECO of the 1.4 layout was not tried.

Timing below is at the slow corner (SS) in func mode with the clock tree, scan flops, clock gates,
the 5% OCV derates and the setup uncertainty of 30 ps, and hold at the fast corner (FF). Paths
into and out of the SRAMs rest on the abstract fakeram views and are estimates.

The fault
---------

In release 1.4 ``tsf_init_ctrl`` started the sweep on the first edge that saw ``mbist_active``
low (``mbist_fall``), whatever the ports had taken on the edges ``r`` to ``r+2`` after the rise.
During the sweep a bank may not launch, and it drains its write queue only outside the sweep. A
snoop still in the port then either launched into the sweep, where the ``tsf_bank`` assertion
``launch |-> launch_credit && !sweep_active`` fired and the sweep's write of that cycle was lost,
or waited for a write-queue credit through the sweep's 256 cycles. ``tsf_completion`` releases a
slot once its snoop is 36 cycles old and the slot reads as resolved, and the slot's ``txn`` and
resolved flag are written only by a lookup, so that snoop's completion carried the previous
occupant's ``txn`` and count. The hand-over on the rise waited for the ports to be served;
nothing like it guarded the fall.

The mend: ``tsf_init_ctrl`` gets the input ``served`` and a one-hot state ``HOLD``. On the fall,
and in every cycle of ``HOLD``, it moves to ``SWEEP`` if ``ports_served`` holds with
``mbist_active`` low, and to ``HOLD`` otherwise. ``ports_served`` is the part of the old
``functional_idle`` that speaks of the ports and banks (no ready register high, no snoop in the
port or in cycle 1, no CACHE or fill on its way, every bank's write queue empty), and
``functional_idle`` is now ``mbist_active && !sweep_active && ports_served``. A new assertion in
``tsf`` checks ``sweep_active |-> ports_served``.

Test and mutants
----------------

The release 1.5 bench adds ``mbist_early_fall`` to the ``mbist`` run (``eco/mbist_fall/
bench_runs.mk``): 40 snoops of bank 0 that fill its write queue, with the pin rising after the
23rd, 24th or 25th snoop and high at two or three edges, and at four and six as controls; snoops
taken on ``r`` to ``r+2`` with nothing queued and the pin high at one edge; and an evicting CACHE
on ``r``, ``r+1`` or ``r+2`` with the pin high at one to three edges. Each case is judged at the
ports: every snoop gets one completion with its own ``txn`` and count in acceptance order, every
sharer gets its line shootdown before the sweep, a later snoop of a line recorded before misses,
and every core takes and acknowledges one flush-all. The reference model's sweep now waits for
``r+2``, for every snoop to be looked up and for every CACHE to be answered, and the bench's
check that the ports are closed during the sweep starts at ``r+2``. The run's cycle limit went
from 40,000 to 50,000 cycles.

The bench was built with Verilator at ``-O0`` (the options of ``make bench`` otherwise) on the
1.5 RTL and on the 1.4 RTL, and each of the twelve runs was run on each. On the 1.5 RTL all
twelve pass, in 3 min 15 s. On the 1.4 RTL all twelve fail: eleven on the ID alone, and the
``mbist`` run on its new checks in the first case (pin high at two edges after snoop 23)::

    ERROR cycle 7648: completion txn 1e count 0, expected 1..1 (line 305725c84, sharers 10000000)
    ERROR cycle 7721: full queue, mbist_mode high at 2 edges after snoop 23: core 7 took 0 line
      shootdowns of line 305725c84, whose snoop txn 1e was taken at edge 7379
    [7848000] %Error: tsf_bank.sv:530: Assertion failed in tsf_tb.dut.gen_bank[0].u_bank

The same ``mbist`` run, with the ``tsf_bank`` assertion taken out of a copy of the 1.4 RTL so
that the bench's own checks are judged through the whole run, fails 41 checks in eleven of the
fifteen cases: the three full-queue cases with the pin high at two edges, the case with nothing
queued (core 3 takes a line shootdown of a line recorded before the sweep, so its set kept its
records) and five of the six CACHE cases. The cases with the pin high at three, four and six edges
after a full queue pass on 1.4 as well, as the fault's description expects for four and more.

Three mutants of the mend were built and run in the ``mbist`` run (Verilator ``-O0``), each in a
copy of the 1.5 RTL. Where the new ``tsf`` assertion fired first, it and the ``tsf_bank``
assertion were taken out of a second copy, so that the bench's checks were judged:

==========================================  ======================================================
Mutant                                      Result
==========================================  ======================================================
the fall starts the sweep without waiting   assertion ``sweep_active |-> ports_served`` fires;
for ``served``                              without the assertions 39 bench errors in the three
                                            two-edge full-queue cases, nothing queued and five
                                            CACHE cases
``ports_served`` without the banks' idle    22 bench errors in five CACHE cases (the check of the
(moved into ``functional_idle`` alone)      rise keeps it, the fall loses it)
``ports_served`` without the fill ports     assertion fires; without the assertions 14 bench errors
(moved into ``functional_idle`` alone)      in three CACHE cases (on ``r+1`` and ``r+2``)
==========================================  ======================================================

All three were caught by the bench's own checks. The sign-off's mutant check of release 1.5 ran
in the release run (section Sign-off).

Weaknesses of the new cases, found by reasoning:

* In the full-queue cases only the snoop taken on ``r+1`` waits; no case holds snoops on all of
  ``r`` to ``r+2`` behind a full queue.
* The model estimates the launch of a held snoop from the ports, as in release 1.4.
* No case raises the pin a second time while the controller holds after a fall, and none has a
  core inactive in the window.
* The run's log prints the rise edge of a case whose pin rose before the case started as a
  negative offset (``r -3``); the checks do not use it.

Synthesis and layout
--------------------

Synthesis of the 1.5 RTL gave 46,642 cells, 13,775 of them registers (release 1.4: 46,670), and
estimated the clock met by 1 ps. The floorplan check passed: utilization 61.12% over the core less
the keep-out, 14 chains of 983 to 984 flops, pins on the spans of 1.3C.

The first layout (``make mbist_fall-gds`` on the RTL of ``3b9683c``, before that commit) routed with 0 violations,
setup +44.2 ps and hold +8.0 ps, and the ECO stage repaired nothing. A whole sign-off of it with a
bench that changed only the ID passed 28 checks and failed only ``record``, which had no row yet.
The own views check failed on one port::

    FAIL ports: 1 faults: ack_data[13] differs by -12.1 ps in setup and +10.3 ps in hold

The pin of ``ack_data[13]`` drove 23.7 fF of wire straight into ``rebuffer3939``, a BUFx4 that
setup repair had put in place of the port buffer far from the pin. In flat timing the driving
cell outside the pin took 29.8 ps into that wire and gave a 108 ps slew at the pin, and the model
differed from it by 12 ps there. 166 of the 831 ports no longer met their own buffer: timing
repair had removed it or put hold, slew or setup buffers on the wire between it and the pin (a
count on the first layout's netlist view by a script that was not committed). The clock tree stage now marks each port's net to its buffer
do-not-touch after ``buffer_ports`` (``d80266e``), so repair can size that buffer but not remove it
or load its wire, and the stage stops if a port buffer is missing from its port net.

The layout of ``d80266e`` and later, which the release run rebuilt to the same final DEF
(sha256 ``ca0beaa1``)::

    Ports: the nets of 831 ports to their buffers kept from timing repair
    Slack: 6_cts slow setup 34.8 hold 16.5
    Slack: 6_cts fast setup 217.2 hold 9.9
    Routing: 64 edges over the reserve, 64 under M9 strap groups, 0 short of real tracks
    Slack: 7_route slow setup 34.3 hold 21.4
    Slack: 7_route fast setup 222.4 hold 8.5
    ECO: setup 34.3 ps and hold 8.5 ps meet the targets, nothing to repair

Detailed routing ended with 0 violations. Stage times in the release run, beside CI and two DRC
draws: placement 25 s, scan stitching 22 s, clock tree 209 s, routing 200 s, ECO 75 s, finish
and GDS 26 s.


Sign-off
--------

The first release run, a clean checkout of ``d80266e``, was stopped when the sign-off's design
check failed on the new bench::

    FAIL  design       13 of 14 items passed, 137 s
            fail bench/dpi: 1 calls out of SystemVerilog: .../mbist_fall/tb/tsf_tb.sv:1603 $c32

The bench had counted the simulator's own errors at the end of a run through a C call. The call
was removed (``7994e0d``); an assertion that fires still stops and fails the run. On the working
build the design check then passed 14 of 14 and the bench check 16 of 16 (692 s).

The release run ``signoff-7994e0d`` is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on
a clean clone of ``7994e0d`` beside the project folder, with an empty build folder and home. It
synthesized the 1.5 RTL, built the layout to the same final DEF as the working build
(``ca0beaa1``) and ran the whole sign-off of ``signoff/tsf_mbist_fall.toml``, beside CI and DRC
draws, so its times are no idle figures::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 66 s
    PASS  size         2 of 2 items passed, 78 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  design       14 of 14 items passed, 157 s
    PASS  lvs          7 of 7 items passed, 494 s
    PASS  equiv        6 of 6 items passed, 634 s
    PASS  crossings    13 of 13 items passed, 995 s
    PASS  macros       7 of 7 items passed, 1078 s
    PASS  electrical   19 of 19 items passed, 1855 s
    PASS  parasitics   3 of 3 items passed, 1862 s
    PASS  corners      14 of 14 items passed, 1873 s
    PASS  slack        54 of 54 items passed, 1874 s
    PASS  rtl          6 of 6 items passed, 3218 s
    PASS  coverage     3 of 3 items passed, 3305 s
    PASS  routing      6 of 6 items passed, 3535 s
    PASS  bench        16 of 16 items passed, 3694 s
    PASS  drc          3 of 3 items passed, 4030 s
    PASS  power        4 of 4 items passed, 4502 s
    PASS  gatesim      24 of 24 items passed, 4600 s
    PASS  exceptions   3 of 3 items passed, 4814 s
    PASS  clocks       21 of 21 items passed, 4818 s
    PASS  constrained  26 of 26 items passed, 4822 s
    PASS  sdc          30 of 30 items passed, 4823 s
    PASS  mutants      2 of 2 items passed, 4850 s
    PASS  ir           2 of 2 items passed, 4903 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tsf_mbist_fall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check found the lock folder beside the clone and passed. ``--record`` wrote the 17 rows
of ``tsf_mbist_fall`` in ``runs/signoff.csv``. The crossing check lists ``mbist_mode`` with
``test_mode`` and ``rst_core_n`` as "listed with a reason, and not verified". The mutant check
left survivor 101 of release 1.4 (the reset value of ``pending_full`` inverted), for the reason
given in the release 1.4 record. Coverage missed the same three lines and one branch of
``tsf_mbist_ctrl`` as in release 1.4, a BIST start that waits for the macros.

The own checks (``make mbist_fall-own-checks``) then passed on the same layout: the scan shift
through all 14 chains, 13 capture patterns, the four-state run (every control output known in
654 cycles), the target checks (outline 24,303 of 24,360 um2, utilization 61.12% at the floorplan
and 69.22% final, the keep-out clear of cells and of wires below M6, SLVT 2.3% of 55,414 cells,
chains of 983 to 984 flops) and the views with their read-back, whose models came within -8.1 to
+3.7 ps of flat timing in setup and -3.4 to +7.2 ps in hold. The run ended with exit 0 after
6,323 s.

The figures beside release 1.4 (release run ``signoff-680273e``):

==================================  ====================  ====================
Figure                              Release 1.4           Release 1.5
==================================  ====================  ====================
Synthesized cells                   46,670                46,642
Die area                            24,303 um2            24,303 um2
Utilization at the floorplan        61.13%                61.12%
Utilization, final own check        69.70%                69.22%
Setup, SS, func and mbist           +53.0 ps              +43.9 ps
Setup, SS, shift                    +4.798 ns             +4.642 ns
Hold, FF (worst mode)               +8.3 ps               +7.9 ps
Port register skew, SS              13.5 ps               17.5 ps
Clock slew, TT                      35.1 ps               31.7 ps
Static IR drop (estimate)           0.59%                 0.62%
Power at TT (estimate)              86.1 mW               86.4 mW
Placed cells                        56,561                55,414
Wire                                537,541 um            520,520 um
Scan chains                         14 of 983 to 984      14 of 983 to 984
Coverage, lines and branches        99.7% and 99.7%       99.7% and 99.7%
Mutants, all and control            30 of 30, 19 of 20    30 of 30, 19 of 20
DRC, judged markers                 0 (44,862 stock)      0 (44,864 stock)
==================================  ====================  ====================

The worst setup path at SS runs from the input ``inv_ready[2]`` into
``gen_inv[2].u_inv.store_fill[1]`` (+43.9 ps), on the budget of an invalidate input, a port path
like the worst of 1.3C. The worst hold is +7.9 ps at FF in every mode, on a scan hop between two
store registers of invalidate port 0. Shift setup is +4.642 ns, on ``scan_en``.

=====  ======  ==========  ==========
Mode   Corner  Setup       Hold
=====  ======  ==========  ==========
func   SS      +43.9 ps    +17.6 ps
func   TT      +164.5 ps   +17.0 ps
func   FF      +222.3 ps   +7.9 ps
mbist  SS      +43.9 ps    +17.6 ps
mbist  TT      +164.5 ps   +17.0 ps
mbist  FF      +222.3 ps   +7.9 ps
shift  SS      +4.642 ns   +18.1 ps
shift  TT      +4.979 ns   +16.1 ps
shift  FF      +5.168 ns   +7.9 ps
=====  ======  ==========  ==========

DRC draws
---------

The release run's own draw and ten more (``signoff run signoff/tsf_mbist_fall.toml --only drc
--seed N -j 4 --out build/drc_mbist_fall_seedN``, seeds 2 to 11, two at a time, on the working
build's final DEF ``ca0beaa1``, the release run's DEF) each found no judged marker; each left
40,292 to 44,864 markers in the 14 to 17 rules that stock blocks break too. ``flow/drc_windows.py``
read the eleven draws::

    PASS drc_windows: 11 folders cover 203 of the 260 windows (78.1%), which hold 478595.642 of
    the 520520.459 um of signal wire (91.95%)

The draws stopped at eleven, so 8.05% of the signal wire, in 57 windows, was not drawn. Each draw
took 1,057 to 1,305 s beside other runs.

CI
--

``bash .ci/run`` on a clean clone of ``7994e0d`` (empty build folder and home) passed its 13
steps in 4,261 s, beside the release run and two DRC draws, so the time is no idle figure:

======================================  =======  ==================================================
Step                                    Time     What it checks
======================================  =======  ==================================================
``ci-signoff``                          202 s    lock, design and bench of release 1.0
``ci-signoff-mbist-fall``               1,261 s  lock, design, bench, coverage and mutants of 1.5
``ci-signoff-fixes``                    542 s    lock, design and bench of 1.4
``mbist_fall-place``                    50 s     1.5 synthesis, placement and floorplan checks
``mbist_fall-check-floorplan-bad``      4 s      the floorplan checks fail on faulty copies
``mbist_fall-equivalence``              22 s     placed 1.5 netlist proved equal to the 1.5 RTL
``mbist_fall-early``                    1,006 s  early sign-off of the placed 1.5 DEF
``mbist_fall-xcheck``                   1 s      four-state check of the 1.5 RTL
``fixes-place``                         98 s     1.4 synthesis, placement and floorplan checks
``fixes-equivalence``                   25 s     placed 1.4 netlist proved equal to the 1.4 RTL
``fixes-early``                         1,048 s  early sign-off of the placed 1.4 DEF
``fixes-xcheck``                        1 s      four-state check of the 1.4 RTL
``xcheck-fails``                        1 s      the four-state check fails on an RTL without reset
======================================  =======  ==================================================

CI of ``cb69512``, the commit of this record, passed the same 13 steps in 3,703 s with no other
run beside it (``ci-signoff-mbist-fall`` 1,028 s, ``mbist_fall-early`` 783 s, ``fixes-early``
997 s). The lock check is not applicable in a clone that has no lock folder beside it, as in
every CI run. The 1.3C steps left CI with this release; they last passed in the CI run of ``e9e74d3``.

