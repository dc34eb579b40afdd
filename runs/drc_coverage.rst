DRC coverage by wire length
===========================

A sign-off DRC draw runs the deck on 59 of the die's 294 windows, and it favours the windows that
hold more wiring. A count of windows therefore understates what a set of draws has checked, and
the share of the block's signal wire length inside the drawn windows is given beside it. You get
both from ``flow/drc_windows.py`` when you name the routed DEF that the draws ran on::

    python3 flow/drc_windows.py --def build/log_clear/layout/tsf_final.def \
      --eco build/log_clear/layout/eco_changes.txt \
      --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
      --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
      --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
      build/drc_log_clear_seed{1,2,3,4,5,6,7,8,9,10}/drc

Wire share
----------

The script reads the ``NETS`` section of the DEF. Every net counts except those with
``USE POWER`` or ``USE GROUND``, and the ``SPECIALNETS`` section (the power grid) is not read,
so the signal and clock nets are what is measured. Each routed segment counts with the length of
its centre line. A segment is clipped to the windows it crosses, and its length is added to each
window by the part that lies inside the window's own box. The 0.6 um margin that sign-off writes
around a window is not counted, because a marker found only in the margin is not counted either.
Every micron of wire is therefore held by exactly one window, and the 294 windows add up to the
total. Vias count with no length, and so do the short patches that the router writes as
``RECT`` (95,814 of them on release 1.2, 2,485 um along their longer sides). The share printed
after each draw folder is the wire in all windows drawn so far, divided by the total.

The script also checks that each draw ran on the DEF given. It reads the run's ``report.json``
in the folder above the draw folder, and fails unless the DEF's sha256 is among its inputs.

The total agrees with the sign-off's own routing figures (``wire_length_um`` and ``vias`` in
``checks.routing.figures`` of ``report.json``):

=======  ==================================================  ===========  =============  =======
Release  Sign-off run read                                   Script (um)  Sign-off (um)  Vias
=======  ==================================================  ===========  =============  =======
1.0      ``/var/cache/tsf-release/signoff/tsf``              490,761.525  490,761.525    671,318
1.1      ``/var/cache/tsf-release11/signoff/tsf_error_log``  497,305.093  497,305.093    677,354
1.2      ``build/lc_signoff_layout``                         498,452.883  498,452.883    678,088
=======  ==================================================  ===========  =============  =======

The difference is 0.000 um on all three, and the script's via count equals the sign-off's in
each. The sign-off's figure thus matches a sum of segment centre lines without the patches, and
counting the patches by their longer side would have added 0.5%. The 1.2 sign-off run was read
only for these two figures.

ECO cells
---------

With ``--eco`` the script reads the ECO's list of added cells (the lines ``added NAME MASTER``).
It places each cell by its ``PLACED`` or ``FIXED`` point in the DEF's ``COMPONENTS`` and its
master's ``SIZE`` from the LEF files given, turned by its orientation. A cell is listed under
every window that its box reaches into, because a cell across a window edge is checked in part
by each window. On the 1.1 ECO, 31 of the 391 added cells cross a window edge by the same LEF
sizes, so the placement point alone would have missed windows. The map marks a window that was not drawn but holds an ECO cell
with ``E``.

Failures
--------

The script fails on a missing or unreadable DEF, a DEF that is not text, a ``NETS`` or
``COMPONENTS`` section without its ``END``, a count of items that differs from the section's
header, a DEF with no routed signal wire, and any statement of ``UNITS``, ``DIEAREA``,
``TRACKS``, ``NETS`` or ``COMPONENTS`` it cannot parse (a point that is not closed, a value that
is no integer, a diagonal wire, a layer that no ``TRACKS`` names, an unknown use or keyword). It
also fails on an ECO list line it cannot parse, an added cell that the DEF lacks, holds under
another master or leaves unplaced, a master that no LEF sizes, and a draw that ran on another
DEF. The earlier checks on the draw folders are kept.

It failed as it must on the two new case files and on a path that does not exist::

    FAIL drc_windows: tests/cases/drc_def_unclosed_point.def line 19: unclosed point ( 4437 NEW M2 (
    FAIL drc_windows: tests/cases/drc_def_no_signal_wire.def holds no routed signal wire in its 2 nets
    FAIL drc_windows: the DEF build/drc_dev/none.def cannot be read: [Errno 2] No such file or directory: 'build/drc_dev/none.def'

The case folder ``tests/cases/drc_window_without_gds`` still fails on its missing window GDS.
Copies of the 1.1 DEF were also run in a scratch folder, each with one fault, and each failed,
naming the line of the fault where it has one: 4 kB of random bytes, the first 1,000,000 lines only, a ``NETS`` header of
55,742, a point with two extension values, a diagonal wire, and a component whose point was not
closed. An ECO list with an ``added`` line without master failed, as did one naming a cell the DEF
lacks. The 1.0 DEF given with a 1.1 draw failed on the sha256 check.

Release 1.0 and 1.1
-------------------

The existing draws were read again with their own DEFs. Release 1.0 was drawn on
``build/layout/tsf_final.def`` (sha256 ``e7dbc3e8570e0bdc405c1992882f370916e120c64998e5a0958a2028e77226d5``)
and holds 490,761.525 um of signal wire. Its draw folders lie under ``/var/cache/tsf-release``:

==============================  ====  =======  ===  =======  ======  =======
Draw folder                     Seed  Windows  New  Covered  Wire    Markers
==============================  ====  =======  ===  =======  ======  =======
``signoff/tsf/drc``             1     59       59   59       32.23%  50,146
``signoff_releasebars/drc``     1     59       0    59       32.23%  50,146
``signoff_drc_seed2/drc``       2     59       39   98       50.59%  48,057
``signoff_drc_seed3/drc``       3     59       30   128      65.28%  50,376
``signoff_drc_seed4/drc``       4     59       13   141      72.61%  49,903
``signoff_drc_seed5/drc``       5     59       14   155      77.15%  48,249
==============================  ====  =======  ===  =======  ======  =======

Release 1.1 was drawn on ``build/error_log/layout/tsf_final.def`` (sha256
``7a15d0bbbc04914917cdcb7860a37ad4a6c814d9c40c591605149182150fc6c8``) and holds 497,305.093 um. Its draw folders lie under
``/var/cache/tsf-release11``:

==============================  ====  =======  ===  =======  ======  =======
Draw folder                     Seed  Windows  New  Covered  Wire    Markers
==============================  ====  =======  ===  =======  ======  =======
``signoff/tsf_error_log/drc``   1     59       59   59       31.96%  50,239
``signoff_drc11_seed2/drc``     2     59       39   98       50.33%  48,551
``signoff_drc11_seed3/drc``     3     59       31   129      65.72%  50,535
==============================  ====  =======  ===  =======  ======  =======

"Covered" and "Wire" are the totals over that draw and the ones above it. The markers all lie in
the stock rules (15 to 17 rules a draw), and no draw had a judged marker. The five distinct 1.0
draws cover 155 windows that hold 378,628.949 um (77.15%), and the three 1.1 draws cover 129
windows that hold 326,841.372 um (65.72%). The 391 cells of the 1.1 ECO
(``build/error_log/layout/eco_changes.txt``) reach into 47 windows, and 22 of them were not
drawn. These hold 226 of the cells, wholly or in part:

======  ===============================  =========  =====
Window  Box (um)                         Wire (um)  Cells
======  ===============================  =========  =====
4,10    38.345 96.043 47.931 105.647     2,232.714  1
5,10    47.931 96.043 57.518 105.647     1,247.455  1
7,9     67.104 86.439 76.690 96.043      2,960.345  2
8,10    76.690 96.043 86.277 105.647     2,299.097  1
10,8    95.863 76.834 105.449 86.439     2,971.632  14
10,9    95.863 86.439 105.449 96.043     2,092.226  2
11,9    105.449 86.439 115.035 96.043    1,654.797  16
11,10   105.449 96.043 115.035 105.647   1,089.570  24
11,12   105.449 115.251 115.035 124.856  2,006.365  48
11,13   105.449 124.856 115.035 134.460  1,511.531  26
12,8    115.035 76.834 124.622 86.439    2,795.085  13
12,10   115.035 96.043 124.622 105.647   878.637    5
12,11   115.035 105.647 124.622 115.251  762.478    24
12,12   115.035 115.251 124.622 124.856  1,127.069  34
12,13   115.035 124.856 124.622 134.460  794.326    10
13,6    124.622 57.626 134.208 67.230    2,812.947  4
13,9    124.622 86.439 134.208 96.043    2,791.818  1
14,8    134.208 76.834 143.794 86.439    3,613.528  1
15,6    143.794 57.626 153.381 67.230    2,706.967  1
15,7    143.794 67.230 153.381 76.834    2,923.881  2
17,7    162.967 67.230 172.553 76.834    2,513.790  1
18,7    172.553 67.230 182.139 76.834    2,269.096  1
======  ===============================  =========  =====

A window is named by its column from the west and its line from the south, both counted from 0.
A cell across an edge is counted in each window it reaches.

Release 1.2
-----------

The draws ran on ``build/log_clear/layout/tsf_final.def`` (sha256
``15314dddb14fb0aed87466477cab9d5d9d9b274f512be94c274221796aff750c``) with its GDS (sha256
``78c97938ed27691843cf43ee82464ae1ff4fd9858b8a5f9a5789feda5784067c``). The GDS was newer than the
DEF, and neither changed in the 5 minutes before the first draw. The DEF's sha256 was the same
after every pair of draws and at the end, and each draw's ``report.json`` names it. Each draw was
``signoff run signoff/tsf_log_clear.toml --only drc --seed N -j 4 --out build/drc_log_clear_seedN``,
without ``--seed`` for the first, two at a time. They took 526 to 727 s each. The block holds
498,452.883 um of signal wire:

==============================  ====  =======  ===  =======  ======  ====================
Draw folder                     Seed  Windows  New  Covered  Wire    Markers (stock rules)
==============================  ====  =======  ===  =======  ======  ====================
``build/drc_log_clear_seed1``   1     59       59   59       31.95%  50,284 (16)
``build/drc_log_clear_seed2``   2     59       40   99       51.16%  48,460 (16)
``build/drc_log_clear_seed3``   3     59       29   128      65.51%  51,048 (17)
``build/drc_log_clear_seed4``   4     59       13   141      72.38%  49,773 (15)
``build/drc_log_clear_seed5``   5     59       14   155      76.91%  48,556 (16)
``build/drc_log_clear_seed6``   6     59       14   169      81.92%  49,575 (16)
``build/drc_log_clear_seed7``   7     59       8    177      84.61%  50,362 (16)
``build/drc_log_clear_seed8``   8     59       10   187      87.04%  47,709 (17)
``build/drc_log_clear_seed9``   9     59       5    192      88.17%  51,401 (16)
``build/drc_log_clear_seed10``  10    59       7    199      90.80%  51,630 (16)
==============================  ====  =======  ===  =======  ======  ====================

Every draw passed, with 3 of 3 DRC items, 0 judged markers (``drc_violations``) and every marker
in the stock rules. The ten draws cover 199 of the 294 windows (67.7%), which hold 452,603.994 of
the 498,452.883 um of signal wire (90.80%). The goal of 95% was not reached within the ten
draws, and the last three draws added 2.4, 1.1 and 2.6 points. The 95 windows not drawn hold
45,848.889 um (9.20%). The richest of them, window 10,8, holds 2,909.586 um (0.58%), 14 of them
hold no signal wire, and 69 hold less than 500 um each. Even the 199 richest windows would hold
only 95.13%, so 95% needs at least 199 windows on this layout. The map, north at the top::

    ..####.##..###..#....
    ..#.#..##.######.....
    ....##.##.##E###.....
    ...#.#...###E######..
    .#####.############.#
    ####..####E########.#
    #####################
    #####################
    #####################
    ###.###.############.
    .#.####.######.##.#..
    ...###.#######.##....
    ....##..######..##..#
    .....#..##.##...#....

The 96 cells that the 1.2 ECO adds (``build/log_clear/layout/eco_changes.txt``) reach into 26
windows. No draw reached 3 of them, which hold 9 of the cells:

=======  ================================  ==========  =======================================
Window   Box (um)                          Wire (um)   Cells
=======  ================================  ==========  =======================================
10,8     95.863 76.834 105.449 86.439      2,909.586   ``rebuffer11272``, ``rebuffer11274``,
                                                       ``rebuffer11276``
12,10    115.035 96.043 124.622 105.647    948.927     ``eco12_058233``, ``eco12_070131``
12,11    115.035 105.647 124.622 115.251   771.222     ``eco12_058240``, ``eco12_058242``,
                                                       ``eco12_070130``, ``eco12_inv_037748``
=======  ================================  ==========  =======================================

Each of these nine cells lies wholly inside its window.

Release 1.3
-----------

The draws ran on ``build/cpl_order/layout/tsf_final.def`` (sha256
``917b70c7b74836eae395d497647b932bf9eb711496880704be556baf2c046018``) with its GDS (sha256
``0eea905107b22d4270622d6dcfd6a5ebc5744c047b738d9cdba1ab83359c4aa9``), built by ``make
cpl_order-gds`` at commit ``ad3dba2`` on 2026-12-22 in the working build. The clean-checkout
``make signoff`` of the same commit (run ``signoff-ad3dba2``) built the same DEF. Its GDS has
another sha256 (``86edb53e...``); the two GDS files were not compared further. Each draw was
``signoff run signoff/tsf_cpl_order.toml --only drc --seed N -j 4 --out build/drc13_seedN``, for
seeds 1 to 10, one or two at a time beside that run at lower priority, and took 1,220 to 1,438 s.
The block holds 510,259.032 um of signal wire:

======  ====  =======  ===  =======  ======  ====================
Seed    Runs  Windows  New  Covered  Wire    Markers (stock rules)
======  ====  =======  ===  =======  ======  ====================
1       1     59       59   59       31.95%  50,656
2       1     59       37   96       49.08%  50,210
3       1     59       34   130      65.99%  51,706
4       1     59       14   144      72.48%  51,276
5       1     59       13   157      77.17%  49,818
6       1     59       13   170      81.88%  51,042
7       1     59       8    178      84.26%  50,558
8       1     59       9    187      86.63%  48,440
9       1     59       6    193      88.50%  52,181
10      1     59       8    201      91.48%  53,296
======  ====  =======  ===  =======  ======  ====================

Every draw passed, with 3 of 3 DRC items and 0 judged markers (``drc_violations``). The ten
draws cover 201 of the 294 windows (68.4%), which hold 466,787.148 of the 510,259.032 um of
signal wire (91.48%). The goal of 95% was not reached within ten draws. The map, north at the
top::

    ..#.##.##..###..#....
    ..#.#..##.######.....
    ....##.##.##.####....
    ...#.#...###.######..
    .#####.############.#
    #####.####.########E#
    ######.##############
    #####################
    #####################
    ###.###.############.
    .#.####.######.##.#..
    ...###.#######.##....
    ....##..######..##..#
    .....#..##E###..#.#..

The 1,171 cells that the 1.3 ECO adds reach into 33 windows. No draw reached 2 of them, which
hold 135 of the cells:

=======  ================================  ==========  =========================================
Window   Box (um)                          Wire (um)   Cells
=======  ================================  ==========  =========================================
10,0     95.863 0.000 105.449 9.604        2,604.927   134, from ``eco13_053314`` to
                                                       ``eco13_inv_038688``, with
                                                       ``rebuffer11337`` and ``rebuffer11340``
19,8     182.139 76.834 191.726 86.439     1,306.942   ``rebuffer11300``
=======  ================================  ==========  =========================================

Window 10,0 on the south edge holds the largest group of the patch's cells, 134 of 1,171, so a
DRC fault among them would not have been seen by the draws. Which logic they build was not read.
Draws from seed 11 on were not run.

Release 1.3C
------------

The compact die has 260 windows of 9.555 x 9.782 um (20 by 13). The draws ran on the 1.3C final
DEF of the working build (sha256 ``d1df8e23``): the draw of the working sign-off
``signoff-compact-dcabe9f`` and ``signoff run signoff/tsf_compact.toml --only drc --seed N -j 3``
for the seeds below, seeds 2 to 5 beside the release run ``signoff-50893b7`` and seeds 6 to 10
beside the release run ``signoff-90c4e81`` and ``make signoff-earlier``. Each drew 52 windows
inside the die, and every one passed with no judged marker. The share after each draw is the
script's last line for the folders up to that draw::

    python3 flow/drc_windows.py --def build/compact/layout/tsf_final.def \
      --lef ... build/signoff/tsf_compact/drc build/drc_compact_seed{2,3,4,5,6,7,8,9,10}/drc

==============================  ====  =======  ======  ======  =====================  ==========
Draw folder                     Seed  Windows  New     So far  Share of signal wire   Markers
==============================  ====  =======  ======  ======  =====================  ==========
``signoff/tsf_compact/drc``     1     52       52      52      25.16%                 44,093
``drc_compact_seed2/drc``       2     52       36      88      43.16%                 43,239
``drc_compact_seed3/drc``       3     52       28      116     56.29%                 41,875
``drc_compact_seed4/drc``       4     52       17      133     64.31%                 43,163
``drc_compact_seed5/drc``       5     52       11      144     69.47%                 43,539
``drc_compact_seed6/drc``       6     52       11      155     74.06%                 41,892
``drc_compact_seed7/drc``       7     52       11      166     77.94%                 40,355
``drc_compact_seed8/drc``       8     52       14      180     83.11%                 40,678
``drc_compact_seed9/drc``       9     52       7       187     86.05%                 42,233
``drc_compact_seed10/drc``      10    52       9       196     89.89%                 42,738
==============================  ====  =======  ======  ======  =====================  ==========

The ten draws cover 196 of the 260 windows, holding 481,207 of the 535,312 um of signal wire
(89.89%), all clean. The release asks for 95% of the signal wire or ten draws, and the draws
stopped at ten, so 10.11% of the wire, in 64 windows, was not drawn. Twelve of those windows
make up the keep-out at the north-east corner, which holds no wire below M6; the others are
spread over the die, eight of them in the west column (the script's map, north at the top). Each
draw took 1,313 to 1,550 s at three jobs. The release run ``signoff-90c4e81`` rebuilt the same
DEF (``d1df8e23``, its ``sha256sum -c`` line), so the draws hold for its layout.

Open points
-----------

* The share stops at 90.80% after ten draws, below the 95% sought. Draws from seed 11 on were
  not run.
* The share weighs signal wire only. The cells' own shapes, the power grid and the macro edges
  carry no weight, and a window of many cells and little wire counts for little.
* A wire that lies in an undrawn window but within the margin of a drawn one counts as unchecked,
  although the deck saw it as context.
* The nets that the ECOs route again (252 ``net`` lines on 1.2) were not measured apart. The
  share of their wire inside the draws is not known.
* The 1.1 ECO list could not be read against the 1.2 layout, because the 1.2 ECO removed some of
  its cells (the script stopped at ``eco_069614``). The 1.1 cells that remain were not checked against the 1.2
  draws.
* The script judges no marker. That is done by sign-off, and every draw here passed it.
