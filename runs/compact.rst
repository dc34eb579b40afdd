Release 1.3C: the compact layout
================================

Release 1.3C is the synthesized netlist of release 1.3 (``build/cpl_order/synth/tsf.v``) laid
out again in the compact outline of the specification (section Release 1.3C compact layout): a
die of 191.106 x 127.170 um (24,303 um\ :sup:`2`) with the monitor keep-out at its release 1.0
size. ``make compact-gds`` runs the stage scripts of release 1.0 with ``LAYOUT_RELEASE=1.3C``
into ``build/compact/layout``, at eight threads like every other layout. The stage ``7_route``
starts detailed routing only when the router reports no gcell edge short of real tracks, every
edge over its 25% reserve lies under an M9 strap group, and setup misses by no more than 50 ps
on the global routes.

Timing below is at the slow corner (SS) in func mode, with the clock tree, scan flops, clock
gates, the 5% OCV derates and the setup uncertainty of 30 ps. Paths into and out of the SRAMs
rest on the abstract fakeram views and are estimates. Hold is at the fast corner (FF).

Trials through global route
---------------------------

Each trial ran from the floorplan to the gate of ``7_route``. The congestion figures are the
global router's, after the repair on the global routes: the edges and tracks over the reserve
from its report (``reports/7_congestion.rpt``, summed by ``flow/congestion_map.py``), and its own
count of edges short of real tracks.

=====  ==========================================  ===========  ==========  ===========  ========  =========
Trial  Change                                      Over the     Away from   Short of     Setup at  Hold at
                                                   reserve      the groups  real tracks  global    global
                                                   (edges)                               route     route
=====  ==========================================  ===========  ==========  ===========  ========  =========
T1     plan: core pins from the south edge to the  534 (667     45          0            +34.3 ps  +10.4 ps
       keep-out                                    tracks)
T2     core pins between the macro rows            162 (186)    25          0            +42.8 ps  +11.0 ps
T3     placement aims at 75% of the capacity       38 (41)      6           0            +25.2 ps  +10.6 ps
T4     placement aims at 70%                       17 (18)      1           0            +32.7 ps  +10.5 ps
T5     placement aims at 65%                       63 (63)      0           0            +29.1 ps  +10.7 ps
=====  ==========================================  ===========  ==========  ===========  ========  =========

T1 and T2 counted an edge as away from the straps unless it lay under a strap itself; the gate
now takes a VDD and VSS pair with its 1.2 um gap as one group, as the release 1.0 routing record
does. The columns above count the T1 and T2 reports as the gate counted them at the time.

T1: pins along the whole edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan spread the 376 pins of each side's cores from 2 um above the south edge to 2 um below
the keep-out, so that fewer port nets would enter the band between the macro rows. The floorplan
gave 60.85% utilization over the core less the keep-out, and the placed design 66.82% (cells,
macros, scan and repair buffers). Setup was +55.9 ps after placement and +28.4 ps after the tree.

Global routing ended 534 report entries over the reserve, 517 of them horizontal. The map, in
bins of 10 um with north at the top, put them in two places::

       80   .  .  3  .  .  .  . 13  4  .  .  .  .  .  .  .  .  .  .  .
       70   .  .  1  .  .  .  . 88 23  1  .  .  .  .  8  .  .  .  .  .
       60   .  .  .  .  .  .  . 73 23  7  .  .  .  .  2  .  .  .  .  .
       50   .  3  .  .  .  6  3 57 33  .  .  .  7  6  .  .  .  .  .  .
       40   .  3  1  .  . 38  .  6  1  .  .  .  1 15  .  .  .  .  .  .
       30   .  .  7  .  . 30  .  .  .  .  .  .  .  1  .  .  .  .  .  .
       20   .  .  7  2  . 26  .  .  .  .  .  .  .  1  .  .  .  .  .  .
       10   .  .  .  .  . 66  .  .  .  .  .  .  .  1  .  .  .  .  .  .
        0   .  .  .  .  . 99  1  .  .  .  .  .  .  .  .  .  .  .  .  .

The column at x = 50 to 60 um, y = 0 to 40 um, lies over the last macro of bank 2, under the M9
pair at 56.88 um. The nets of cores 2 and 3, whose pins now stood beside bank 2, crossed its 60
um of macros on M6, the only horizontal layer above the macros' obstructions, and the via stacks
that join the pair to the macros' M4 supply pins left 3 or 4 tracks a gcell there (46 edges at a
capacity of 3 and a use of 5). The second spot, x = 70 to 90 um in the band, is the bank 1 logic
beside the pair at 87.28 um (below). Spreading the pins takes load off the band only by loading
the M6 over the south banks, so T2 put them back between the macro rows.

T2: pins between the macro rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the release 1.0 pin span (44.3 um on the west and 53.6 um on the east, 0.118 and 0.143 um
a pin), the excess over bank 2 went, and 162 entries remained, most in the band at x = 70 to 90
um::

       80   .  .  6  7  .  .  .  2  .  .  .  .  .  .  .  .  .  .  .  .
       70   .  .  2  7  .  .  . 35  .  .  .  .  .  .  .  .  .  .  .  .
       60   .  .  1  1  .  .  . 50 17  1  .  .  .  .  .  .  .  .  .  .
       50   .  7  .  .  .  .  . 29 16  .  .  .  .  .  .  .  .  .  .  .

Of the 1,163 nets that the report names there, 321 connect only bank 1 cells and run within x =
85 to 96 um. The bank 1 logic sat packed below the back-to-back macros of its two pairs, the
point between the channels of both, where the M9 groups at 76.81 and 87.28 um drop their stacks
on every rail of the band. The placer judged routing demand against the full capacity of each
layer (its estimate: 5% of the bins at 0.92 of the capacity), while the global router keeps 25%
of it in reserve, so the placer saw no reason to spread those cells.

T3 and T4: placement against the reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T3 had the placer swell cells until the estimated demand fell to 75% of the capacity
(``-routability_target_rc_metric``), the share that the global router leaves to routing. The
excess fell to 38 entries and T4, at 70%, to 17, 16 of them under strap groups. The one left
outside lies at x = 85.5 um, y = 74.7 um, the gcell just west of the pair at 87.28 um, 0.13 um from
its VDD strap. Setup at global route stayed between +25 and +43 ps in every trial, and hold at FF
at +10.4 to +11.0 ps after repair. The placed utilization stayed at 66.6 to 66.8%, because the
placer swells cells only in its estimate.

T4's map (17 edges, 18 tracks)::

       80   .  .  2  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       70   .  .  .  .  .  .  .  5  .  .  .  .  .  .  .  .  .  .  .  .
       50   .  .  .  .  .  .  .  .  1  .  .  .  .  .  .  .  .  .  .  .
       40   .  .  .  .  .  .  .  .  2  .  .  .  .  .  .  .  .  .  .  .
       30   .  .  .  .  .  8  .  .  .  .  .  .  .  .  .  .  .  .  .  .

The other rows are empty. The eight tracks at x = 50 to 60 um, y = 30 to 40 um, lie under the
pair at 56.88 um over bank 2, and the five at x = 70 to 80 um under the group at 76.81 um.

T5: the routed trial
~~~~~~~~~~~~~~~~~~~~

At 65% the band between the macro rows came out clear. The 63 edges left over the reserve, one
track each, all lie under the pair at 56.88 um over the last macro of bank 2, at y = 0 to 20 um,
and one under the group at 26.48 um. No edge was short of real tracks and setup was +29.1 ps at
global route, so the stage went on to detailed routing::

       30   .  .  1  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       20   .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
       10   .  .  .  .  . 18  .  .  .  .  .  .  .  .  .  .  .  .  .  .
        0   .  .  .  .  . 44  .  .  .  .  .  .  .  .  .  .  .  .  .  .

The rows above y = 30 um are empty. The count of edges is not lower than in T4, but T4 had one
edge beside a strap group, and T5 has none. The estimate of the placer itself fell from 0.92 of
the capacity in its top 5% of bins (T2) to 0.78 (T3), 0.75 (T4) and 0.71 (T5).

Routed layout
-------------

T5 went through detailed routing with 0 violations and 535,312 um of wire. On the extracted
wires the route stage read setup +33.7 ps at SS and hold +7.4 ps at FF (shift), so the timing ECO
stage repaired nothing::

    ECO: setup 33.7 ps and hold 7.4 ps meet the targets, nothing to repair

The final DEF has sha256 ``d1df8e23``. Stage times at eight threads, beside other runs: placement
52 s, clock tree 170 s, routing 229 s, ECO 63 s, finish and GDS 26 s.

Sign-off of the working build
-----------------------------

``signoff run signoff/tsf_compact.toml -j 8`` on that layout (run ``signoff-compact-dcabe9f``,
commit ``dcabe9f``, working build, without ``--record``) passed 28 checks and failed only
``record``, because ``runs/signoff.csv`` had no row for ``tsf_compact`` yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tsf_compact: run once with --record, and commit it
    SIGNOFF FAIL tsf_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The clean-checkout release run signs off with ``--record`` and writes that row. The figures of
this run beside release 1.3 (``signoff-ad3dba2``):

==================================  ====================  ====================
Figure                              Release 1.3           Release 1.3C
==================================  ====================  ====================
Die area                            27,068 um2            24,303 um2
Utilization at the floorplan        53.90%                60.85%
Utilization as placed, own check    \-                    66.71%
Utilization, sign-off's figure      58.93%                65.70%
Final cells and macros over the     \-                    68.90% (cells 9,395
core less the keep-out                                    um2, macros 6,001)
Setup, SS, func and mbist           +30.2 ps              +33.6 ps
Setup, SS, shift                    +1.346 ns             +1.415 ns
Hold, FF (worst mode)               +6.8 ps               +9.7 ps
Clock insertion (mean, SS)          249 ps                246 ps
Clock skew                          21.6 ps               29.0 ps
Port register skew                  11.6 ps               15.4 ps
Clock slew                          40.4 ps               41.4 ps
Static IR drop (estimate)           0.65%                 0.80%
Power at TT (estimate)              85.8 mW               85.4 mW
Placed cells                        55,092                55,326
Wire                                510,259 um            535,312 um
SLVT share                          4.4%                  5.1%
Scan chains                         14 of 971 to 999      14 of 976 to 977
DRC, judged markers                 0                     0 (44,093 stock)
==================================  ====================  ====================

The worst setup path at SS runs from the input ``inv_ready[5]`` into
``gen_inv[5].u_inv.store_fill[1]``, on the 550 ps budget of an invalidate input from the east
edge. The next are the same path of cores 6 and 4 (+40.0 and +41.4 ps), then ``fill_valid[0]``
into the clock gate of its port (+44.8 ps), all port paths that the budgets bound. The worst
hold is +9.7 ps at FF, from ``u_shootdown.credit_count[21]`` to ``choice_valid[7]``.

The own checks (``make compact-own-checks``) passed on the same layout: the scan shift through
all 14 chains, 13 capture patterns, the four-state run (every control output known in 654
cycles), the target checks (outline 24,303 of 24,360 um2, keep-out clear of cells and of wires
below M6, SLVT 5.1%, chains 976 to 977 flops, spread 0.1%) and the views with their read-back.

Release runs
------------

The first release run ``signoff-50893b7`` (``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
on a clean checkout of ``50893b7``, with an empty build folder and home) rebuilt releases 1.0 to
1.3, and each final DEF had its signed-off sha256. The benches of 1.0, 1.1 and 1.2 passed in the
sign-off's bench check, ``tsf_cpl_order`` gave SIGNOFF PASS with 29 checks and its own checks
passed. It then built the compact layout to the same final DEF as the working build
(``d1df8e23``), and ``tsf_compact`` gave SIGNOFF PASS with 28 checks 12,527 s after the run
began, beside CI and four DRC draws. It wrote the rows of ``runs/signoff.csv``. The session
ended during the own checks of 1.3C, which therefore did not finish in that run.

The release run ``signoff-90c4e81`` (the same command on a clean checkout of ``90c4e81``, with an
empty build folder and home) is the run of record. That commit builds the compact layout before
the DEF check and holds its final DEF to ``d1df8e23`` as well. The run ended with exit 0 after
11,848 s, beside ``make signoff-earlier`` at four jobs throughout and DRC draws 6 to 10 until
about 09:35, so its time is no idle figure::

    signoff: the final DEFs of releases 1.0 to 1.3 and 1.3C are the signed-off ones
    SIGNOFF PARTIAL tsf (not signed off): 3 passed; not run: coverage, ...          (bench passes)
    SIGNOFF PARTIAL tsf_error_log (not signed off): 3 passed; not run: coverage, ... (bench passes)
    SIGNOFF PARTIAL tsf_log_clear (not signed off): 3 passed; not run: coverage, ... (bench passes)
    SIGNOFF PASS tsf_cpl_order: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsf_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed after each of the two whole sign-offs: the scan shift through all 14
chains, 13 capture patterns, the four-state run (every control output known in 654 cycles), the
target checks and the views with their read-back. For 1.3C the target checks read the outline
24,303 of 24,360 um2 (aspect 1.503), utilization 60.85% at the floorplan, the keep-out clear of
cells and of wires below M6, 16 macros in 8 facing pairs, SLVT 5.1% (2,844 cells) and chains of
976 to 977 flops (spread 0.1%). Their information line "utilization_placed" read 96.38% on the
final database, because it counted fill and decap cells; it leaves them out since ``0db2a15``
and reads 68.92% on the same database, beside the final figure of 68.90% in the same check. As
placed, before the clock tree, the figure is 66.71% (the run's ``compact-place`` log).
``--record`` rewrote ``runs/signoff.csv`` unchanged: every recorded figure equals that of
``signoff-50893b7``.

Time of each part, from the files' times: synthesis and the 1.0 layout 9 min, the three ECOs
27 min, the compact layout 10 min, the three benches 9 min, the sign-off of 1.3 66 min and its
own checks 8 min, the sign-off of 1.3C 53 min and its own checks 7 min.

Setup and hold by mode and corner
---------------------------------

From the ``report.json`` of ``tsf_cpl_order`` and ``tsf_compact`` in ``signoff-90c4e81``. Shift
setup is the worst of the register and the port-to-port paths; the register paths of shift read
+4.9 ns or more in both::

======  ======  ==============  ==============  ==============  ==============
Mode    Corner  Setup 1.3       Setup 1.3C      Hold 1.3        Hold 1.3C
======  ======  ==============  ==============  ==============  ==============
func    SS      +30.2 ps        +33.6 ps        +26.4 ps        +28.6 ps
func    TT      +160.3 ps       +154.1 ps       +16.4 ps        +18.9 ps
func    FF      +225.5 ps       +216.9 ps       +7.9 ps         +9.7 ps
mbist   SS      +30.2 ps        +33.6 ps        +26.4 ps        +28.6 ps
mbist   TT      +160.3 ps       +154.1 ps       +16.4 ps        +18.9 ps
mbist   FF      +225.5 ps       +216.9 ps       +7.9 ps         +9.7 ps
shift   SS      +1.346 ns       +1.415 ns       +22.2 ps        +16.6 ps
shift   TT      +1.446 ns       +1.495 ns       +13.7 ps        +14.7 ps
shift   FF      +1.504 ns       +1.540 ns       +6.8 ps         +9.7 ps
======  ======  ==============  ==============  ==============  ==============

* Setup at SS, func and mbist. 1.3C: ``inv_ready[5]`` into ``gen_inv[5].u_inv.store_fill[1]``,
  +33.6 ps; 1.3: ``inv_ready[1]`` into ``gen_inv[1].u_inv.store_fill[1]``, +30.2 ps. Both start
  on the 550 ps input budget of ``inv_ready``, the core's ready for an invalidate, so the port
  budget bounds them, not the outline. At TT and FF the worst path of
  1.3C is ``fill_valid[0]`` into the clock gate of its port.
* Setup in shift. ``rst_core_n`` to ``fill_rsp_valid[1]`` (1.3C) between the two 4 ns tester
  budgets, as in 1.3 (release 1.3 record, section Shift-mode setup).
* Hold. 1.3C's worst is +9.7 ps at FF in every mode, from ``u_shootdown.credit_count[21]`` to
  the scan input of ``u_shootdown.choice_valid[7]``, a scan hop; 1.3's is +6.8 ps at FF in shift
  on the scan hop from ``u_ring.stage_data[5][0]`` to ``u_regs.command_addr[5]``. Both are scan
  hops between flops of one unit, which hold repair closes with a few picoseconds to spare.
