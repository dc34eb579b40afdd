Hand-off views
==============

The hand-off views are built from the final layout and read back by ``make views`` and
``make views-check``. ``views-eco-15314ddd`` holds the views of the release 1.2 layout, and
with ``views-corners-7a15d0bb`` it is the first build whose check compares the TT and FF
functional models with flat timing. ``views-release`` holds the views of the release 1.0 layout
and is the build that the integration notes quote for that release. ``views-shift`` adds the
models of the shift mode to the same layout. ``views-first`` holds the first build, of an older
layout, and is kept as history.

Release 1.2 views and the TT and FF models
------------------------------------------

``make views-check`` now compares the port timing of all five models with flat timing, the
functional models at SS, TT and FF and the shift models at SS and FF (``VIEWS_COMPARED`` in
``tools/views.mk``). The TT and FF comparisons are made as the SS one. The flat side is the
netlist view with its parasitics and ``tsf_func.sdc`` at the model's corner, the model side is
the model in a wrapper with the same ports and file, and each side runs in a session of its own.
The band stays at 10 ps either way, since the spread at TT and FF came out no wider than at SS.

A session that has read the cell libraries of two corners times part of the block with the
wrong delays and still runs to the end. The model script and the port script therefore count
the cell libraries they have read and stop unless every one is of the corner that was set. Each
log now says so::

    Views: timing model tsf_TT.lib from 15 cell libraries, all at TT
    Ports: func TT flat, 850 of 887 ports timed for setup, 15 cell libraries all at TT

The macro's Liberty carries no corner and is not counted. A wrapper script in a scratch folder
read one SS cell library and then ran each script at TT, and both stopped as they must::

    Ports: cell libraries at TT alone expected, 16 read, 1 of another corner: asap7sc7p5t_INVBUF_RVT_SS_nldm_211120
    Views: cell libraries at TT alone expected, 16 read, 1 of another corner: asap7sc7p5t_INVBUF_RVT_SS_nldm_211120

This probe is not part of ``make views-check-fails``. The change leaves the models as they were.
``make views`` on the release 1.1 layout into ``build/views_dev/error_log_rebuild`` gave all 14
views equal byte for byte to those in ``build/error_log/views``.

Runs
~~~~

The run ``views-corners-7a15d0bb`` read back a copy of the release 1.1 views
(``build/error_log/views`` copied to ``build/views_dev/error_log``), whose layout in
``build/error_log/layout`` has the final DEF sha256
``7a15d0bbbc04914917cdcb7860a37ad4a6c814d9c40c591605149182150fc6c8``::

    make views-check VIEWS_LAYOUT=build/error_log/layout VIEWS_DIR=build/views_dev/error_log
    make views-check-fails VIEWS_LAYOUT=build/error_log/layout VIEWS_DIR=build/views_dev/error_log

The run ``views-eco-15314ddd`` built the views of the release 1.2 layout in
``build/log_clear/layout``, whose final DEF sha256 is
``15314dddb14fb0aed87466477cab9d5d9d9b274f512be94c274221796aff750c``, and read them back::

    make views VIEWS_LAYOUT=build/log_clear/layout VIEWS_DIR=build/views_dev/log_clear
    make views-check VIEWS_LAYOUT=build/log_clear/layout VIEWS_DIR=build/views_dev/log_clear
    make views-check-fails VIEWS_LAYOUT=build/log_clear/layout VIEWS_DIR=build/views_dev/log_clear

Its views were started once the layout's GDS was newer than its database and neither file had
changed for 5 minutes, and the DEF had the same sha256 after the last target. The runs used the
scripts of this section on top of commit ``6c99079`` (1.1) and ``9309b4b`` (1.2), whose views
files are the same, with four threads and one session at a time. Every target ended in PASS.

==========================  ===========================  ===========================
Target                      ``views-corners-7a15d0bb``   ``views-eco-15314ddd``
==========================  ===========================  ===========================
``make views``              not run (copied views)       59 s
``make views-check``        16 s                         18 s
``make views-check-fails``  6 s                          5 s
==========================  ===========================  ===========================

Spread of the models
~~~~~~~~~~~~~~~~~~~~

A difference is the model's slack less the flat slack, over the ports that the check judges.
The clock ports are left out, and in the functional mode so are the ten inputs under a bound
without clock latency.

=======================  =====  ======  ===============  ===============  ===============  ===============
Model                    Mode   Ports   Setup, 1.1 (ps)  Hold, 1.1 (ps)   Setup, 1.2 (ps)  Hold, 1.2 (ps)
=======================  =====  ======  ===============  ===============  ===============  ===============
``tsf_SS.lib``           func   838     -4.6 to +1.5     -1.9 to +3.7     -4.6 to +1.5     -1.9 to +3.7
``tsf_TT.lib``           func   838     -4.5 to +1.4     -1.8 to +3.8     -4.5 to +1.4     -1.8 to +3.8
``tsf_FF.lib``           func   838     -2.9 to +1.6     -2.1 to +2.4     -2.9 to +1.6     -2.1 to +2.4
``tsf_shift_SS.lib``     shift  877     -5.6 to +1.5     -1.9 to +3.9     -5.6 to +1.5     -1.9 to +3.9
``tsf_shift_FF.lib``     shift  877     -3.8 to +1.6     -2.1 to +2.8     -3.8 to +1.6     -2.1 to +2.8
=======================  =====  ======  ===============  ===============  ===============  ===============

The 1.1 columns are from ``views-corners-7a15d0bb`` and the 1.2 columns from
``views-eco-15314ddd``. The two releases give the same spread at every model. The new lines
of the 1.2 check::

    Ports: func TT, 838 compared, setup differs by -4.5 to +1.4 ps, hold by -1.8 to +3.8 ps (limit 10)
    PASS ports: the func TT model agrees with flat timing within 10.0 ps
    Ports: func FF, 838 compared, setup differs by -2.9 to +1.6 ps, hold by -2.1 to +2.4 ps (limit 10)
    PASS ports: the func FF model agrees with flat timing within 10.0 ps

The pattern is that of the SS model. On the inputs with the least setup slack the model reads
1.4 ps (TT) or 1.6 ps (FF) more setup slack and 1.8 or 2.0 ps less hold slack. The widest
setup difference is at ``fill_line[120]`` (-4.5 ps at TT) and ``fill_line[83]`` (-2.9 ps at
FF), and it is on the safe side. The ports with the least setup slack:

=================  ======  ==========  ==========  ==========  ==========
Port               Corner  Setup flat  Model       Hold flat   Model
=================  ======  ==========  ==========  ==========  ==========
``inv_ready[1]``   TT      83.0        84.4        21.3        19.6
``inv_ready[3]``   TT      84.8        86.2        5.2         3.4
``inv_ready[2]``   FF      108.6       110.2       34.6        32.6
``inv_ready[3]``   FF      110.4       112.0       24.0        21.9
=================  ======  ==========  ==========  ==========  ==========

All figures are in ps, from ``views-eco-15314ddd``. The hold figures at TT are not those a
parent gets, because the ``-min`` budgets of ``tsf_func.sdc`` carry the arrivals at FF. A
session outside the check ran the arrival script at TT on the 1.2 layout and its views, and the
reference register's early arrival read 163.2 ps on ``clk_core`` and 73.2 ps on ``clk_ring``,
against 129.4 and 59.2 ps at FF. Input hold at TT on ``clk_core`` therefore reads about 34 ps
low. The least flat hold at TT is -14.0 ps at ``fill_line[89]`` (model -14.0 ps), and at FF it
is +17.9 ps at the same port (model +17.7 ps).

The eight ``core_active`` inputs read 149.3 to 159.5 ps more slack through the TT model and
119.6 to 129.4 ps more through the FF model, for the reason given in the first build, and are
listed and not judged. ``rst_core_n`` and ``rst_ring_n`` agree within 0.2 ps.

The macros have one abstract timing view for every corner, so the port slacks on paths through
them are estimates at TT and FF as at SS. Both sides of a comparison use that view, so the
differences do not rest on it.

Failing cases
~~~~~~~~~~~~~

``make views-check-fails`` has a fourth case. It times the TT functional model in place of the
FF one against flat timing at FF, and the comparison failed on 832 of the 838 ports, in both
runs::

    Ports: func FF, 838 compared, setup differs by -94.5 to +10.5 ps, hold by -31.1 to +76.8 ps (limit 10)
    FAIL ports: 832 faults: cpl_ready differs by -21.1 ps in setup and -14.6 ps in hold; ...
    views-check-fails: PASS (the port comparison failed on the TT model at FF)

These are the lines of ``views-eco-15314ddd``. The swapped chain, the unknown port and the shift
FF model at SS failed as before, the last on all 877 ports.

What the 1.2 views hold
~~~~~~~~~~~~~~~~~~~~~~~

The views of ``views-eco-15314ddd`` passed every read-back line. The chains hold 13,662 flops in
14 chains, one more than release 1.1 (13,661). The physical netlist has 319,309 fill and tap
cells, the views script cut 60 obstructions below M6 back to the keep-out's edge, and the mean
clock-to-output of the functional models is 359.5, 254.7 and 195.3 ps at SS, TT and FF, as in
release 1.1. Flat timing with ``tsf_func.sdc`` at SS reads +24.9 ps of setup slack.

Open points
~~~~~~~~~~~

Both sides of each comparison are timed by the same timer with the same parasitics and
constraints, so an error that they share is not seen. The one SPEF serves all three corners.
Not checked: a model of the mbist mode or of shift at TT, the models in another timer than the
router's, the hold of the TT model at budgets drawn from TT arrivals, and two instances chained
through the TT or FF models.

Shift models
------------

The functional models left the SoC without a model for timing scan shift. The views now include
``tsf_shift_SS.lib`` and ``tsf_shift_FF.lib``, written by the same model script with the mode as
a setting, each corner in a session of its own and from ``tsf_shift.sdc`` without its
``set_driving_cell`` line. ``make views-check`` compares each of them with flat timing at its
corner, as it does the SS functional model. The layout folder is now a setting as well
(``VIEWS_LAYOUT``, default ``build/layout``), so that the views of release 1.1 are built from
``build/error_log/layout``.

The run ``views-shift`` built the views of the release layout in ``build/layout`` (that of
``signoff-b02e878``) with these scripts, on top of commit ``3b73bca``, and read them back::

    make views views-check views-check-fails VIEWS_DIR=build/views_dev

The three targets took 81 s together, on four threads. Every view that release 1.0 had equals
the one of ``views-release`` byte for byte, the GDS included, which is a copy of the layout's
own. The check of the functional views printed the lines of ``views-release``, and the
functional SS comparison keeps its file names.

A second build took the layout from a folder of links to the same five files through
``VIEWS_LAYOUT``, into a scratch folder, and gave the same views byte for byte, shift models
included. With ``VIEWS_LAYOUT=build/error_log/layout``, where no layout stands yet, ``make
views`` stopped before writing anything::

    views: FAIL, there is no build/error_log/layout/tsf_final.odb

The new lines of the check::

    PASS liberty_shift_SS: cell tsf, 887 pins, 844 clock-to-output arcs, mean 364.6 ps
    PASS liberty_shift_FF: cell tsf, 887 pins, 844 clock-to-output arcs, mean 198.5 ps
    PASS liberty_shift_corners: mean clock to output in shift 364.6 and 198.5 ps at SS and FF
    Ports: shift SS, 877 compared, setup differs by -5.6 to +1.5 ps, hold by -1.9 to +3.9 ps (limit 10)
    PASS ports: the shift SS model agrees with flat timing within 10.0 ps
    Ports: shift FF, 877 compared, setup differs by -3.8 to +1.6 ps, hold by -2.1 to +2.8 ps (limit 10)
    PASS ports: the shift FF model agrees with flat timing within 10.0 ps

=======================  ======  ===============  ===============  ================
Model                    Ports   Setup diff (ps)  Hold diff (ps)   Compared at
=======================  ======  ===============  ===============  ================
``tsf_SS.lib``           838     -4.5 to +1.5     -1.9 to +3.7     SS, func
``tsf_shift_SS.lib``     877     -5.6 to +1.5     -1.9 to +3.9     SS, shift
``tsf_shift_FF.lib``     877     -3.8 to +1.6     -2.1 to +2.8     FF, shift
``tsf_TT.lib``           -       not compared     not compared     -
``tsf_FF.lib``           -       not compared     not compared     -
=======================  ======  ===============  ===============  ================

A difference is the model's slack less the flat slack, and the band is 10 ps either way. In
shift, 878 of the 887 ports are timed on both sides. ``clk_ring`` clocks no register in test
mode, ``test_mode`` and ``mbist_mode`` are held by case analysis, and ``snp_data[5:0]`` are
connected to nothing. Of the 878, ``clk_core`` is left out as in the functional comparison, and
no shift port has a bound without clock latency, so all 877 others are judged. The worst setup
difference is at ``scan_in[4]`` at SS (-5.6 ps, with 5,396.0 ps of flat slack), and it is on the
safe side. The worst hold at FF is that of ``scan_in[10]``, 11.9 ps flat and 9.8 ps through the
model. The scan ports at the two corners:

==========  ==========================  ==========================
Ports       Setup at SS, flat / model   Hold at FF, flat / model
==========  ==========================  ==========================
scan_in     5,383.1 / 5,382.3           11.9 / 9.8
scan_en     4,977.7 / 4,975.0           44.3 / 46.0
scan_out    5,241.3 / 5,238.8           61.4 / 62.9
==========  ==========================  ==========================

All figures are in ps, the worst of each group. As with the functional model, the model reads
about 1.4 ps more setup slack on most inputs and 2.1 to 2.6 ps less on outputs.

``make views-check-fails`` has a third case. It times the shift FF model in place of the shift
SS model against flat timing at SS, the mistake that the one-corner-a-session rule guards
against, and the comparison failed on every port::

    Ports: shift SS, 877 compared, setup differs by -27.0 to +323.2 ps, hold by -270.1 to +86.9 ps (limit 10)
    FAIL ports: 877 faults: cpl_ready differs by +70.2 ps in setup and +35.3 ps in hold; ...
    views-check-fails: PASS (the port comparison failed on the model of the wrong corner)

The two earlier cases failed as before. ``make views-check`` on a folder of links to the views
without the two shift models failed in ``liberty_shift_SS``, ``liberty_shift_FF`` and
``liberty_shift_corners``, and in the model side of both shift comparisons, which could not read
their model.

Not checked: the TT and FF functional models against flat timing, a model of the mbist mode or
of shift at TT, and two instances chained ``scan_out`` to ``scan_in`` through their models.

Release build
-------------

The run ``views-release`` built the views of the layout of ``signoff-b02e878`` (``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``b02e878``) with the scripts of that
commit, and read them back::

    make views views-check VIEWS_DIR=build/views_release \
      VIEWS_ODB=build/layout2/tsf_final.odb VIEWS_DEF=build/layout2/tsf_final.def \
      VIEWS_NETLIST=build/layout2/tsf_final.v VIEWS_GDS=build/layout2/tsf_final.gds \
      VIEWS_CHAINS=build/layout2/scan_chains.txt
    make views-check-fails VIEWS_DIR=build/views_release

The layout in ``build/layout2`` is a copy of the release layout. Its DEF, final netlist and chain
file equal those of the release build byte for byte, and its GDS differs only in the time stamps
of the library and structure records. ``make views`` and ``make views-check`` took 64 s
together on four threads.

The release sign-off also ran ``make views views-check`` itself, on its own layout, once
sign-off had ended ``SIGNOFF PASS`` with 28 checks. Every view it wrote equals the one above
byte for byte except the GDS copy, and its check printed the same lines. The whole release run
ended ``rc=0 after 2811 s``.

What was built
~~~~~~~~~~~~~~

=======================  ===========  ==============================================================
View                     Size (MB)    Notes
=======================  ===========  ==============================================================
``tsf.gds``              109.1        copy of the merged GDS
``tsf.lef``              1.8          887 signal pins, 20 M9 straps a net, obstructions on M1 to M9
``tsf_SS/TT/FF.lib``     2.5/2.4/2.5  functional mode, one session a corner
``tsf.v``                7.7          equal to the layout's netlist, byte for byte
``tsf_physical.v``       20.5         with 320,760 fill and tap cells
``tsf.spef``             79.9         the kit's one extraction corner
``tsf_*.sdc``            0.006        func and mbist 55 commands, shift 20
``tsf_scan.txt``         0.7          14 chains, 13,601 flops
=======================  ===========  ==============================================================

The views script cut 70 obstructions below M6 back to the keep-out's edge, against 61 in the
first build. The abstract carries more obstructions on M3 to M7 than the first build's (M5 4,008
against 2,442), and the keep-out's cover on M6 and M7 grew to 38 and 29 boxes.

The arrivals behind the stand-alone constraints, from ``make views``:

======  ======  ========  ==========  =========
Mode    Corner  Clock     Early (ps)  Late (ps)
======  ======  ========  ==========  =========
func    SS      clk_core  225.201     263.920
func    SS      clk_ring  97.590      116.729
func    FF      clk_core  128.301     150.071
func    FF      clk_ring  58.263      68.527
shift   SS      clk_core  225.519     263.755
shift   FF      clk_core  128.580     149.956
======  ======  ========  ==========  =========

The mbist mode read the same registers and arrivals as func. In shift, ``clk_ring`` reaches no
register.

The check
~~~~~~~~~

::

    PASS lef_read: tsf.lef gives the block tsf
    PASS lef_size: 201.312 x 134.460 um against a die of 201.312 x 134.460 um
    PASS lef_signal_pins: 887 pins against 887 ports, layers M4 440, M6 312, M5 135
    PASS lef_supply_VDD: 20 M9 straps from the south to the north edge, 0 boxes on other layers
    PASS lef_supply_VSS: 20 M9 straps from the south to the north edge, 0 boxes on other layers
    PASS lef_keepout: (161.028, 100.710) to the corner, 0 obstructions below M6 inside, above it M6 38, M7 29, M8 12, M9 4
    PASS lef_obstructions: M1 12, M2 80, M3 2693, M4 1445, M5 4008, M6 1793, M7 2476, M8 77, M9 20, none on
    PASS liberty_corners: mean clock to output 359.3, 254.5 and 195.2 ps at SS, TT and FF
    Ports: 838 compared, setup differs by -4.5 to +1.5 ps, hold by -1.9 to +3.7 ps (limit 10)
    PASS ports: the SS model agrees with flat timing within 10.0 ps
    PASS sdc_read: tsf_func.sdc reads without a warning
    worst slack max 26.0
    worst slack min -73.3
    PASS sdc_read: tsf_shift.sdc reads without a warning
    worst slack max 1371.8
    worst slack min -73.0
    PASS sdc_read: tsf_mbist.sdc reads without a warning
    PASS chains: 14 chains of 13601 flops, every hop and inversion as the file says, all 13601 scan flops
    views-check: PASS

Each constraint file also passed ``sdc_alone`` (it sources nothing and sets no variable), and
each corner's model passed ``liberty_SS``, ``liberty_TT`` or ``liberty_FF`` with 887 pins and 842
clock-to-output arcs. The chains hold 971 or 972 flops, seven of each.

Port timing at SS
~~~~~~~~~~~~~~~~~

The comparison is made as in the first build. The worst ports in setup, and the worst output:

=====================  ==========  ==========  ========  ==========  ==========  ========
Port                   Setup flat  Model       Diff      Hold flat   Model       Diff
=====================  ==========  ==========  ========  ==========  ==========  ========
``inv_ready[1]``       26.0        27.4        +1.4      -1.0        -2.9        -1.8
``inv_ready[3]``       32.0        33.4        +1.4      -30.4       -32.2       -1.8
``inv_ready[2]``       39.5        41.0        +1.4      -35.0       -36.8       -1.8
``inv_ready[0]``       54.0        55.4        +1.4      -24.1       -26.0       -1.8
``fill_valid[4]``      66.0        67.4        +1.4      -24.1       -25.9       -1.8
``fill_op[6]``         74.3        75.7        +1.4      -35.5       -37.3       -1.8
``fill_valid[6]``      76.1        77.5        +1.4      -33.5       -35.4       -1.8
``fill_op[0]``         80.0        81.3        +1.3      -21.9       -23.8       -1.8
``fill_rsp_valid[1]``  91.1        89.0        -2.1      297.7       299.1       +1.4
=====================  ==========  ==========  ========  ==========  ==========  ========

All figures are in ps. As before, the model reads about 1.4 ps more setup slack on inputs, and
2.1 to 2.5 ps less on outputs, which is on the safe side. For ``rst_core_n`` and ``rst_ring_n``
the model agrees (-0.3 and -0.1 ps). For the eight ``core_active`` inputs it reads 201.6 to
212.7 ps more slack, for the reason given in the first build, and they are listed and not
judged.

The negative hold slacks are those of the stand-alone file at SS, whose minimum delays carry the
FF arrivals (96.9 ps less at the reference register). Sign-off's hold at SS was +25.2 ps.

Reference register against fixed numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A session outside the check timed the release layout with the views' parasitics at SS twice,
once with the sign-off constraints, whose budgets count from the reference register, and once
with ``tsf_func.sdc``. At ``snp_ready`` the reference register's side credits 8.23 ps of clock
path shared with the launching register, which the fixed numbers lose:

=========================  ====================  =============  ==========
Constraints at snp_ready   Pessimism credit      Required time  Slack
=========================  ====================  =============  ==========
sign-off, reference        8.23                  753.43         288.96
``tsf_func.sdc``           0.00                  745.20         280.73
=========================  ====================  =============  ==========

All figures are in ps. Of the 408 timed outputs, 404 read 4.4 to 21.7 ps less slack with the
fixed numbers (8.2 ps on 205 of them, 12.1 ps on the 18 ring outputs), and
``fill_rsp_valid[4]`` to ``[7]`` read 16.2 to 30.4 ps more, with at least 187 ps of slack on
either side. Those four were not traced further. The same session on the first build's layout
and views gave 277.46 against 268.18 ps at ``snp_ready``, its record's figures, and a spread of
-19.7 to +38.8 ps over the outputs.

Two instances on the ring
~~~~~~~~~~~~~~~~~~~~~~~~~

The ring figures of the integration notes come from a session outside the check, repeated on
the release views as it was run on the first ones. Two instances of the abstract and the model
of one corner were joined ring output to ring input in a wrapper, with one ideal ``clk_ring``
of 10 ns, the ring's uncertainty (300 ps setup, 8 ps hold) and the block's 5% derates. The
path from the first node to the second read:

======  ================  =====================  ===============  =====================
Corner  Setup slack (ps)  Worst setup pin        Hold slack (ps)  Worst hold pin
======  ================  =====================  ===============  =====================
SS      9,340.9           ``ring_in_data[5]``    228.9            ``ring_in_first``
FF      9,529.9           ``ring_in_data[5]``    98.1             ``ring_in_data[4]``
======  ================  =====================  ===============  =====================

The first build read 9,366.2 ps at SS and 83.6 ps of hold at FF.

Failing cases
~~~~~~~~~~~~~

``make views-check-fails`` ran once again on the release views. Both cases failed as they
must::

    swap_chain_flops: swapped u_shootdown.victim_pend[81]$_SDFF_PP0_ and u_shootdown.victim_pend[83]$_SDFF_PP0_ at 100 and 101 of chain 5
    FAIL chains: 3 faults in tsf_scan_swapped.txt: u_shootdown.victim_pend[83]$_SDFF_PP0_ at 5/100 is not fed from the flop before it; ...
    views-check-fails: PASS (the chain check failed on the swapped flops)
    FAIL sdc_read: Constraints: 1 faults in views_unknown_port.sdc: [WARNING STA-0366] port 'snp_vaild' not found. Near it: snp_valid.
    views-check-fails: PASS (the constraint check failed on the unknown port)
    views-check-fails: PASS

Open points
~~~~~~~~~~~

The views' parasitics come from the router's extraction. Summed over the SPEF's nets they give
86.9 pF of wire capacitance, where sign-off's extraction reads 79.4 pF, and flat timing on
the views gives +26.0 ps of setup slack at SS against sign-off's +27.9 ps. The models are
therefore slightly slow.

Not checked, as in the first build: the models of TT and FF against flat timing, models of the
shift and mbist modes, the abstract in another tool than the router, and the GDS beyond its
copy.

First build
-----------

The run ``views-first`` built the views of the layout of ``signoff-02129d0-record`` (the frozen
RTL's clean-checkout layout) with the scripts of commit ``14caae4``, and read them back::

    make views views-check views-check-fails VIEWS_DIR=build/views_dev \
      VIEWS_ODB=.../tsf_final.odb VIEWS_DEF=.../tsf_final.def VIEWS_NETLIST=.../tsf_final.v \
      VIEWS_GDS=.../tsf_final.gds VIEWS_CHAINS=.../scan_chains.txt

The three targets took 75 s together, on four threads.

What was built
~~~~~~~~~~~~~~

=======================  ===========  ==============================================================
View                     Size (MB)    Notes
=======================  ===========  ==============================================================
``tsf.gds``              114.6        copy of the merged GDS
``tsf.lef``              1.5          887 signal pins, 20 M9 straps a net, obstructions on M1 to M9
``tsf_SS/TT/FF.lib``     2.5 each     functional mode, one session a corner
``tsf.v``                7.5          equal to the layout's netlist, byte for byte
``tsf_physical.v``       20.4         with 323,584 fill and tap cells
``tsf.spef``             83.5         the kit's one extraction corner
``tsf_*.sdc``            0.006        func and mbist 55 commands, shift 20
``tsf_scan.txt``         0.7          14 chains, 13,601 flops
=======================  ===========  ==============================================================

The abstract writer's own output showed the keep-out as blocked. It merges the floorplan's M1
to M5 obstructions over the keep-out into the obstructions of the block's wires, for example
``M1 RECT 1.08 100.71 201.312 133.344``, which runs through the keep-out to the east edge. Its
``-bloat_occupied_layers`` form blocks every layer over the whole die. The views script
therefore cuts each obstruction below M6 back to the keep-out's edge (61 of them) and keeps the
rest, so the keep-out reads free below M6 and still covered on M6 to M9. The writer also gave
each M9 strap three boxes, the strap and its two end stubs, and the stubs were dropped.

The timing models are written from the func constraints without ``set_driving_cell``. Their
arcs carry no derate: the SS clock-to-output arc of ``cpl_valid`` is 409.5 ps, against 430.2 ps
in flat timing, which is the model's figure times 1.05.

The sign-off constraints count port budgets from a reference register near the mean clock
arrival, which a procedure of the sign-off command, sourced by them, picks on the timed tree.
The stand-alone files replace it with numbers from the clock pin, from the register's arrivals
measured in a session for each mode and corner. A ``-max`` input delay uses the late arrival at SS and a ``-max``
output delay the early one, as the timer does with a reference pin. The input budget of 450 ps
at ``snp_valid`` read as an arrival of 701.9 ps, and the output budget of 450 ps at
``snp_ready`` as a required time of 742.58 ps, of which 9.28 ps was the credit for the clock
path that the launching register shares with the reference register. The ``-min`` delays use
the arrivals at FF. The fixed numbers lose that credit, so ``snp_ready`` read 268.2 ps of
setup slack against 277.5 ps with the reference register.

The check
~~~~~~~~~

::

    PASS lef_signal_pins: 887 pins against 887 ports, layers M4 440, M6 312, M5 135
    PASS lef_supply_VDD: 20 M9 straps from the south to the north edge, 0 boxes on other layers
    PASS lef_keepout: (161.028, 100.710) to the corner, 0 obstructions below M6 inside, above it M6 27, M7 22, M8 12, M9 4
    PASS lef_obstructions: M1 12, M2 80, M3 2009, M4 1430, M5 2442, M6 1390, M7 1705, M8 77, M9 20, none on
    PASS liberty_corners: mean clock to output 355.0, 251.6 and 193.6 ps at SS, TT and FF
    Ports: 838 compared, setup differs by -6.3 to +1.4 ps, hold by -1.9 to +4.7 ps (limit 10)
    PASS ports: the SS model agrees with flat timing within 10.0 ps
    PASS sdc_read: tsf_func.sdc reads without a warning
    worst slack max 13.5
    worst slack min -58.3
    PASS sdc_read: tsf_shift.sdc reads without a warning
    PASS sdc_read: tsf_mbist.sdc reads without a warning
    PASS chains: 14 chains of 13601 flops, every hop and inversion as the file says, all 13601 scan flops
    views-check: PASS

The pins and their boxes equal the layout DEF's ports. The corners' mean clock-to-output
falling from SS to FF shows that each model was written with its own corner alone.

Port timing at SS
~~~~~~~~~~~~~~~~~

The flat side is the netlist view with its parasitics and ``tsf_func.sdc``. The model side is
``tsf_SS.lib`` in a wrapper with the same ports and the same file, less the SRAM derate, whose
cells the model hides. The worst ports in setup:

==================  ==========  ==========  ========  ==========  ==========  ========
Port                Setup flat  Model       Diff      Hold flat   Model       Diff
==================  ==========  ==========  ========  ==========  ==========  ========
``inv_ready[6]``    19.9        21.3        +1.4      -3.7        -5.4        -1.8
``inv_ready[5]``    23.9        25.3        +1.4      -22.3       -24.1       -1.8
``inv_ready[4]``    30.7        32.1        +1.4      -12.8       -14.6       -1.8
``inv_ready[7]``    48.8        50.3        +1.4      -22.1       -24.0       -1.8
``inv_ready[1]``    52.4        53.8        +1.4      -29.7       -31.5       -1.8
``inv_ready[3]``    57.6        59.0        +1.4      -52.8       -54.6       -1.9
``fill_line[114]``  64.2        65.7        +1.4      62.4        60.5        -1.8
``fill_ready[2]``   65.6        63.2        -2.5      319.4       320.5       +1.1
==================  ==========  ==========  ========  ==========  ==========  ========

All figures are in ps. On inputs the model reads about 1.4 ps more setup slack. The port driver
reaches the model's 10.3 fF clock pin 3 ps later (20.0 ps) than the block's own clock net
(16.9 ps), and the setup arcs give back part of that. On outputs the model reads 2 to 6 ps
less, which is on the safe side and was not traced further. The model has no derate of its
own, so the block's 5% derates were applied to its arcs. Without them ``cpl_valid`` read
19.2 ps more setup slack than flat timing.

Ten inputs are under a ``set_max_delay -ignore_clock_latency`` bound. For ``rst_core_n`` and
``rst_ring_n`` the worst path runs to an output and agrees (-0.3 and -0.1 ps). For the eight
``core_active`` inputs the model reads 186 to 199 ps more slack, because a model arc counts from
the clock pin and so takes in the tree's latency, which the bound leaves out. They are listed
and not judged.

The negative hold slacks are those of the stand-alone file at SS, whose minimum delays carry
the FF arrivals (about 90 ps less). Sign-off's hold at SS was +27.1 ps.

Failing cases
~~~~~~~~~~~~~

``make views-check-fails`` swapped flops 100 and 101 of chain 5 in a copy of the chain file
(``tests/cases/swap_chain_flops.py``) and read ``tests/cases/views_unknown_port.sdc``, which
names ``snp_vaild``. Both failed as they must::

    FAIL chains: 3 faults in tsf_scan_swapped.txt: u_shootdown.victim_pend[110]$_SDFF_PP0_ at 5/100 is not fed from the flop before it; ...
    views-check-fails: PASS (the chain check failed on the swapped flops)
    FAIL sdc_read: Constraints: 1 faults in views_unknown_port.sdc: [WARNING STA-0366] port 'snp_vaild' not found. Near it: snp_valid.
    views-check-fails: PASS (the constraint check failed on the unknown port)

``make views-check`` on an empty folder failed, with each of its checks failing for the
missing views.

Open points
~~~~~~~~~~~

The views' parasitics come from the router's extraction, with the same rules and via
resistances as the route stage. It reads 90.6 pF of wire capacitance where sign-off's
extraction reads 82.5 pF, so flat timing on the views gives +13.5 ps of setup slack at SS
against sign-off's +21.5 ps. The models are therefore somewhat slow. The kit's extraction rules
hold a single corner, so there is one SPEF.

Not checked: the models of TT and FF against flat timing, models of the shift and mbist modes
(none are written), the abstract in another tool than the router, and the GDS beyond its copy.
The ring figures of the integration notes come from two abstracted instances in a wrapper at
SS and FF, a session that is not part of the check.
