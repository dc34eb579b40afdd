Release 1.4: six faults mended, a new layout
=============================================

Release 1.4 is the RTL of release 1.3 with six faults mended and ID 0x75F4 (specification,
section Release 1.4). The RTL and bench changes are the patches ``eco/fixes/rtl.patch`` and
``eco/fixes/bench.patch``. The layout is new, built from the synthesized 1.4 netlist by the stage
scripts of release 1.0 in the outline of release 1.3C (``make fixes-gds``, ``LAYOUT_RELEASE=1.3C``,
into ``build/fixes/layout``), at eight threads like every other layout. The mends add registers
in all 16 collars, the BIST controller, the shootdown engine, the completion buffer, the snoop
pipe and the arbiter, across the whole die, so a new layout was built in place of a functional
ECO of the 1.3C layout, which was not tried.

Timing below is at the slow corner (SS) in func mode with the clock tree, scan flops, clock gates,
the 5% OCV derates and the setup uncertainty of 30 ps, and hold at the fast corner (FF). Paths
into and out of the SRAMs rest on the abstract fakeram views and are estimates.

Faults and their tests
----------------------

Each fault has a case in the release 1.4 bench that fails on the 1.3 RTL and passes on the 1.4
RTL. The bench keeps the twelve runs of release 1.3, the sign-off's limit, and each case goes
into the run that already carries its kind of traffic (``eco/fixes/bench_runs.mk``). Every run
also reads ID 0x75F4. The 1.4 bench was built on both RTLs with Verilator at ``-O0`` (the
options of ``make bench`` otherwise) and each of the twelve runs was run on each:

=====  ===============================  ===============  =================================================
Fault  Case                             Run              Failure on the 1.3 RTL
=====  ===============================  ===============  =================================================
1      ``mbist_mode`` rising from two  ``mbist``        core 2 keeps line x after its snoop was served;
       edges after to three cycles                       completion count 0, expected 1; core 3 keeps 4
       before a snoop, and 0 to 8                        of 4 lines after the evicting CACHE; an
       cycles after an evicting CACHE                    invalidate that no core was owed
2      P, B1 to B7, X, Y1 to Y7, 32     ``directed``     completion of X offered 11 cycles after its
       misses, N (the reported case)                     acknowledge, expected by 9 (4 on 1.4)
3      snoops held in the port on both  ``directed``     (a) retry 0, expected 1, also for a snoop taken
       sides of the READ and of the                      exactly at response cycle minus 3; (b) retry 1,
       response cycle minus 3                            expected 0
4      CACHEs beside a snoop of their   ``directed``     CACHE answered in cycle 65 to 107, expected by 7
       bank in every cycle                               (7 on 1.4, line shootdowns by cycle 8)
5      the snoop that waits only for a  ``backpressure`` ``snp_ready`` low after the back-invalidate's
       back-invalidate behind one to                     acknowledge, expected high in cycle 5 (each of
       three waiting hits                                the three places)
6      reset pins moved between clock   ``core_reset``,  a ``clk_core`` output changed 0.070 ns after its
       edges in traffic                 ``ring_reset``   edge with ``rst_core_n`` low; ``ring_out_valid``
                                                         changed 0.900 ns after a ``clk_ring`` edge
=====  ===============================  ===============  =================================================

On the 1.3 RTL every run fails, the six above with their cases and the other six on the ID alone.
On the 1.4 RTL every run passes.

The reference model changed where the rules of release 1.4 differ. It times a snoop's lookup from
its launch, which it takes as its cycle 1, or the cycle after the last snoop's launch, or one
cycle later when a CACHE of its bank launched in that cycle and so held the bank's turn. The
model reads the CACHE's launch from its response. The outputs in a reset are checked against the
second edge that samples the pin low, with no transfer from the third, and every ready and valid
output must change only at a rising edge of its clock. The ports must be low from the second edge
after the first one that samples ``mbist_mode`` high. At power-up the outputs are judged only
from the second edge that samples ``rst_core_n`` low, because before it they show the start
values of the registers, which the netlist runs from all ones showed. A case of release 1.3 that needed a CACHE
to wait behind snoops for ever (``inactive``) now holds it behind the CACHEs of the seven other
cores.

Each mend was also reverted alone in a copy of the 1.4 RTL, and the bench was run on the copy.
Where the RTL's own assertion of the mend fired first, it was taken out as well, so that the
bench's checks were judged. All six were caught: the pointer without its flag (``directed``), the
arbiter without the turn (``directed``), the outputs gated by the pin again (``core_reset``,
``directed``, ``error_log``), the collars handed over on the synchronized level without the drain
(``mbist``), only the head waiting snoop resolved in place (``backpressure``) and the walks
compared at the launch (seven runs). A first version of the model learned a held snoop's launch from inside
the design, which the sign-off's design check refuses, so the model now finds the launch as
above. The six copies were built again with that model and were all caught in the same runs.

The sign-off's own mutants of release 1.4 (working build of ``65ba8e9``) left one survivor:
number 101, the reset value of ``pending_full`` inverted. The flag widens the pointer's step, and
the ``resolved`` flags of the slots have no reset. With the mutant, the pointer steps after a reset
over every slot whose ``resolved`` flag starts at 1, so it can stand ahead of the oldest snoop
until the buffer has been written once round, and the first completions can be resolved by entry
number, as with fault 2. The bench's RTL runs start every register at 0, where the flag never
steps the pointer, so they can't see it. A case that starts the RTL from ones and holds
completions within the first 48 snoops after the reset would, and was not written. The mutant is
listed as a surviving weakness of the bench, not of the design, whose flag resets to 0.

Weaknesses of the new cases, found by reasoning:

* The model does not know when a snoop waits for a write-queue credit. It orders such a snoop
  before a CACHE of its bank that holds the turn, which the block may launch first. The random
  and back-pressure runs passed, but a case that puts both in one set behind a full queue was not
  written.
* That a BIST start waits for the macros, and when the macros pass to BIST, are not checked
  directly, because a ring write can't be landed in the few cycles before the hand-over.
* The ``mbist`` case expects the snoop offered on the edge two after the rise to be taken. The
  interface says that the ports can take it, so the case is stricter than the text.

Synthesis and layout
--------------------

Synthesis of the 1.4 RTL gave 46,670 cells, 13,774 of them registers (release 1.3: 46,345), and
estimated the clock met by 4 ps. The floorplan check passed: utilization 61.13% over the core less
the keep-out, 67.04% as placed, 14 chains of 983 to 984 flops, pins on the spans of 1.3C. Setup
and hold of the stages, from the layout log::

    Slack: 6_cts slow setup 32.1 hold 24.3
    Slack: 6_cts fast setup 209.3 hold 10.0
    Routing: 6 edges over the reserve, 6 under M9 strap groups, 0 short of real tracks
    Slack: 7_route slow setup 38.2 hold 30.8
    Slack: 7_route fast setup 221.4 hold 7.0
    ECO: setup 38.2 ps and hold 7.0 ps meet the targets, nothing to repair

Detailed routing ended with 0 violations. The final DEF has sha256 ``c9c31cf1``. Stage times at
eight threads, beside other runs: placement 17 s, scan stitching 14 s, clock tree 214 s, routing
240 s, ECO 63 s, finish and GDS 23 s.

Sign-off
--------

The release run ``signoff-680273e`` is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on
a clean clone of ``680273e``, with an empty build folder and home. It synthesized the 1.4 RTL and
built the layout to the same final DEF as the working build (``c9c31cf1``), then ran the whole
sign-off of ``signoff/tsf_fixes.toml``, beside CI, so its time is no idle figure::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 79 s
    PASS  size         2 of 2 items passed, 90 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  design       14 of 14 items passed, 141 s
    PASS  macros       7 of 7 items passed, 206 s
    PASS  crossings    12 of 12 items passed, 329 s
    PASS  equiv        6 of 6 items passed, 379 s
    PASS  lvs          7 of 7 items passed, 514 s
    PASS  rtl          6 of 6 items passed, 522 s
    PASS  routing      6 of 6 items passed, 1093 s
    PASS  parasitics   3 of 3 items passed, 1222 s
    PASS  electrical   19 of 19 items passed, 1223 s
    PASS  slack        54 of 54 items passed, 1232 s
    PASS  corners      14 of 14 items passed, 1232 s
    PASS  bench        16 of 16 items passed, 1880 s
    PASS  coverage     3 of 3 items passed, 2049 s
    PASS  power        4 of 4 items passed, 2940 s
    PASS  drc          3 of 3 items passed, 3048 s
    PASS  exceptions   3 of 3 items passed, 3166 s
    PASS  clocks       21 of 21 items passed, 3169 s
    PASS  constrained  26 of 26 items passed, 3175 s
    PASS  sdc          30 of 30 items passed, 3176 s
    PASS  ir           2 of 2 items passed, 3502 s
    PASS  gatesim      24 of 24 items passed, 3556 s
    PASS  mutants      2 of 2 items passed, 3669 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tsf_fixes: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lay outside the project's folder, where there is no lock folder beside it, so the lock
check had nothing to compare there. The same check on the working tree at the same commit passed
(``signoff run signoff/tsf_fixes.toml --only lock``: 2 of 2 items). ``--record`` wrote the 17
rows of ``tsf_fixes`` in ``runs/signoff.csv``. The own checks (``make fixes-own-checks``) then passed on the same layout: the
scan shift through all 14 chains, 13 capture patterns, the four-state run (every control output
known in 654 cycles), the target checks (outline 24,303 of 24,360 um2, utilization 61.13% at the
floorplan and 69.70% final, the keep-out clear of cells and of wires below M6, SLVT 2.1% of
56,561 cells, chains of 983 to 984 flops) and the views with their read-back. The run ended with
exit 0 after 5,195 s.

The figures beside release 1.3C (release run ``signoff-90c4e81``):

==================================  ====================  ====================
Figure                              Release 1.3C          Release 1.4
==================================  ====================  ====================
Synthesized cells                   46,345                46,670
Die area                            24,303 um2            24,303 um2
Utilization at the floorplan        60.85%                61.13%
Utilization as placed, own check    66.71%                67.04%
Utilization, sign-off's figure      65.70%                66.46%
Setup, SS, func and mbist           +33.6 ps              +53.0 ps
Setup, SS, shift                    +1.415 ns             +4.798 ns
Hold, FF (worst mode)               +9.7 ps               +8.3 ps
Clock insertion (mean, SS)          246 ps                272 ps
Clock skew                          29.0 ps               25.1 ps
Port register skew                  15.4 ps               13.5 ps
Clock slew                          41.4 ps               35.1 ps
Static IR drop (estimate)           0.80%                 0.59%
Power at TT (estimate)              85.4 mW               86.1 mW
Placed cells                        55,326                56,561
Wire                                535,312 um            537,541 um
Scan chains                         14 of 976 to 977      14 of 983 to 984
Coverage, lines and branches        100% and 100%         99.7% and 99.7%
Mutants, all and control            30 of 30, 20 of 20    30 of 30, 19 of 20
DRC, judged markers                 0 (44,093 stock)      0 (44,862 stock)
==================================  ====================  ====================

The worst setup path at SS runs from ``gen_bank[0].u_bank.head[0]`` to ``u_arb.fill_line[33]``
(+53.0 ps), from the write queue of bank 0 into the arbiter's selected line. Shift
setup is +4.798 ns, on ``scan_en``, because the path from ``rst_core_n`` through the output gate to
``fill_rsp_valid``, which bounded shift in 1.3C, is gone. The worst hold is +8.3 ps at FF in every
mode, on a scan hop between two slot registers of bank 1.

=====  ======  ==========  ==========
Mode   Corner  Setup       Hold
=====  ======  ==========  ==========
func   SS      +53.0 ps    +30.7 ps
func   TT      +163.6 ps   +18.8 ps
func   FF      +221.7 ps   +8.3 ps
mbist  SS      +53.0 ps    +30.7 ps
mbist  TT      +163.6 ps   +18.8 ps
mbist  FF      +221.7 ps   +8.3 ps
shift  SS      +4.798 ns   +30.7 ps
shift  TT      +5.072 ns   +18.8 ps
shift  FF      +5.229 ns   +8.3 ps
=====  ======  ==========  ==========

Coverage missed three lines and one branch, all in ``tsf_mbist_ctrl``: the clear of ``waiting``
when a start that waited for the macros sees them owned. No run writes MBIST_START before the
hand-over, which is the unchecked case listed above.

DRC draws
---------

The release run's own draw and nine more (``signoff run signoff/tsf_fixes.toml --only drc --seed N
-j 4 --out build/drc_fixes_seedN``, seeds 2 to 10, two at a time, on the working build's final DEF
``c9c31cf1``) each found no judged marker. ``flow/drc_windows.py`` read the ten draws::

    PASS drc_windows: 10 folders cover 196 of the 260 windows (75.4%), which hold 484981.365 of
    the 537541.321 um of signal wire (90.22%)

The draws stopped at ten, so 9.78% of the signal wire, in 64 windows, was not drawn. Each draw
took 815 to 1,178 s beside other runs.

CI
--

``bash .ci/run`` on a clean clone of ``680273e`` (empty build folder and home) passed its 13
steps in 3,200 s, beside the release run, so the time is no idle figure. The steps and their
times:

=============================  =======  ==================================================
Step                           Time     What it checks
=============================  =======  ==================================================
``ci-signoff``                 203 s    lock, design and bench of release 1.0
``ci-signoff-fixes``           912 s    lock, design, bench, coverage and mutants of 1.4
``ci-signoff-compact``         413 s    lock, design and bench of 1.3C
``fixes-place``                74 s     1.4 synthesis, placement and floorplan checks
``fixes-check-floorplan-bad``  7 s      the floorplan checks fail on faulty copies
``fixes-equivalence``          33 s     placed 1.4 netlist proved equal to the 1.4 RTL
``fixes-early``                782 s    early sign-off of the placed 1.4 DEF
``fixes-xcheck``               1 s      four-state check of the 1.4 RTL
``compact-place``              74 s     1.3C placement and floorplan checks
``compact-equivalence``        27 s     placed 1.3C netlist proved equal to the 1.3 RTL
``compact-early``              672 s    early sign-off of the placed 1.3C DEF
``compact-xcheck``             1 s      four-state check of the 1.3 RTL
``xcheck-fails``               1 s      the four-state check fails on an RTL without reset
=============================  =======  ==================================================

The lock check is not applicable in a clone that has no lock folder beside it, as in every CI
run. The two early sign-offs take most of the time, in their timing-constraint checks.
