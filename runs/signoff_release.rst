Release sign-off
================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit ``b02e878`` with an empty
build folder. It synthesized the frozen RTL (45,721 cells, the netlist of sha256 ``69517ebf``),
laid the block out through the ECO stage and GDS in about seven minutes, ran
``signoff run signoff/tsf.toml -j 8 --record`` and then the project's own checks. The run is
``signoff-b02e878`` in ``runs/runs.csv``. The sign-off took 2,068 s and ended::

    SIGNOFF PASS tsf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` (``note: 17 figures were written to runs/signoff.csv, not
compared``), which is committed unchanged. The final DEF (sha256 ``e7dbc3e8``) equals that of the
trial layout ``scan-enable-gates``, so the flow repeats exactly at eight threads. The ECO stage
found the routed database within its targets and passed it through::

    ECO: setup 23.2 ps and hold 9.8 ps meet the targets, nothing to repair

Release bars
------------

On the same checkout and layout, ``signoff run signoff/tsf.toml --release -j 8`` applied the
release bars, under which nothing may be open, and compared the figures with the record just
written. It took 2,168 s and ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tsf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Slack
-----

Worst slack of each mode and corner, in ps, from the slack check (``pass setup/MODE/CORNER``,
``pass hold/MODE/CORNER``). Paths that touch the SRAMs rest on their typical-only timing views and
are estimates.

======  ==========  ==========  ==========  ==========  ==========  ==========
Mode    SS setup    SS hold     TT setup    TT hold     FF setup    FF hold
======  ==========  ==========  ==========  ==========  ==========  ==========
func    +27.9       +25.2       +159.0      +16.6       +225.1      +8.9
mbist   +27.9       +25.2       +159.0      +16.6       +225.1      +8.9
shift   +4,879.1    +25.5       +5,136.4    +16.6       +5,278.3    +8.9
======  ==========  ==========  ==========  ==========  ==========  ==========

Output paths keep at least +130.4 ps of setup and +45.3 ps of hold, and the clocks check finds
7.3 ps of skew across the 1,514 port registers of ``clk_core`` at SS against 50 ps.

The ten worst endpoints of func and mbist at their corners, from ``flow/worst_paths.py`` on the
run's timing tables. Both modes give the same lists, because mbist adds only the BIST paths,
which keep more slack. The setup paths at SS:

=========  =========================================  ===============================================
Slack      Path                                       What limits it
=========  =========================================  ===============================================
+27.9 ps   ``inv_ready[1]`` to ``store_fill[1]``      the 550 ps input budget, a port buffer and two
+32.3 ps   ``inv_ready[3]`` to ``store_fill[1]``      hold buffers for the 0 ps minimum budget, then
+39.7 ps   ``inv_ready[2]`` to ``store_fill[1]``      the full-adder count of the invalidate port's
+54.4 ps   ``inv_ready[0]`` to ``store_fill[1]``      store (six levels)
+55.4 ps   bank 2 ``read_data[2][18]`` to             the entry parity over the merged word, an XOR
           ``push_word[0]``                           tree of about 16 levels into the write queue
+55.5 ps   bank 3 ``s2_line[3]`` to                   the tag compare of stage 2 into the read merge
           ``read_data[0][17]``
+61.3 ps   bank 2 ``read_data[2][18]`` to             the same parity tree into the write mask
           ``push_mask[0]``, ``push_mask[1]``
+61.5 ps   ``inv_ready[3]`` to ``store_fill[0]``      as the first four
+62.0 ps   bank 2 ``read_data[2][18]`` to             the parity tree, as above
           ``push_mask[3]``
=========  =========================================  ===============================================

The hold paths at FF are all scan hops, from a flop's QN to the SI pin of the next flop of its
chain, which the functional mode times too because SI keeps its arc with ``scan_en`` low:

=========  ==============================================================================
Slack      Hop
=========  ==============================================================================
+8.9 ps    bank 3 way 1 collar ``bist_addr[4]`` to bank 3 ``gen_slot[5].slot_word[15]``
+9.3 ps    port 0 ``skid[12]`` to port 2 ``read_entry[7]``
+9.4 ps    port 5 ``skid[31]`` to port 6 ``skid[7]``
+9.9 ps    bank 2 ``s4_fill`` to bank 2 ``s4_line[17]``
+10.2 ps   invalidate port 5 ``gen_store[1].data[6]`` to ``gen_store[2].data[6]``
+10.4 ps   invalidate port 5 ``gen_store[1].data[28]`` to ``gen_store[2].data[27]``
+10.4 ps   bank 2 ``s3_fill`` to bank 2 ``s4_line[16]``
+10.5 ps   shootdown ``gen_entry[13].line[25]`` to ``gen_entry[15].line[25]``
+10.6 ps   invalidate port 4 ``gen_store[1].data[15]`` to ``gen_store[2].data[15]``
+10.6 ps   port 0 ``skid[10]`` to port 2 ``read_entry[5]``
=========  ==============================================================================

Each hop joins two flops a few microns apart with one wire, and the flow repairs hold to 10 ps
with the tree's skew, so these endpoints sit at the repair margin less the 1 ps by which the
flow's reading of the fast corner is kinder than sign-off's. A larger margin would buy hold at the
cost of buffers: the ECO trial that raised the fast-corner hold from +9.1 to +19.7 ps took 3,996
hold buffers (``eco-trial``).

Layout checks
-------------

=============================  ===============================================================
Check                          Result
=============================  ===============================================================
DRC                            258 rules on 59 of the die's 294 windows, no marker in a judged
                               rule; 50,146 markers in 16 rules that stock blocks break too
LVS and routing                0 opens and 0 shorts of 55,465 nets, 0 router violations, no
                               signal above M7
Static IR drop (estimate)      VDD 0.646% (4.52 mV), VSS 0.532% (3.72 mV), fed over the 60 pin
                               shapes of each net on M9
Power (estimate)               85.52 mW on the workload run at TT
Equivalence                    13,601 registers, 408 outputs and 720 macro inputs of the final
                               netlist proved equal to the synthesized netlist
Gate-level simulation          all 11 bench runs pass on the synthesized and the final netlist
                               from four start states each
Coverage and mutants           100% of 943 lines and 303 branches; 30 of 30 and 20 of 20
                               mutants caught
Goals                          1.0 snoop and 1.0 fill a cycle, 7 cycles to invalidate, 5,124
                               cycles of BIST, die 27,068 um2 (at most 27,070)
=============================  ===============================================================

The DRC check reads the SRAMs as black boxes with their LEF pins, and its deck samples 59
windows, so a marker in a window that it did not draw is not excluded. Four more draws on the
same layout (``signoff run signoff/tsf.toml --only drc --seed N`` for N from 2 to 5) passed too,
each on 59 windows, with 48,057 to 50,376 markers in the rules that stock blocks break too.
Together the five draws cover 155 of the 294 windows (section DRC window coverage). Power and
drop rest on the SRAMs' abstract power (1.5 mW a macro) and are estimates.

DRC window coverage
-------------------

The sign-off DRC cuts the die into 21 columns and 14 lines of equal windows, 9.586 x 9.604 um
each, and a draw runs the deck on 59 of the 294. ``flow/drc_windows.py`` counts the windows that
several draws cover together, from their report folders::

    python3 flow/drc_windows.py /var/cache/tsf-release/signoff/tsf/drc \
      /var/cache/tsf-release/signoff_releasebars/drc \
      /var/cache/tsf-release/signoff_drc_seed{2,3,4,5}/drc

A window's log, command line and report do not give its box. The log holds ``DECK FINISHED``
alone, and the command line names only the window's GDS. The box is therefore read from that
GDS, in which sign-off writes every shape within 0.6 um of the window. Each via of V2 to V8 in
it touches that margin, so the box of the vias fits the margin of exactly one window of the
grid. V1 is left out because the flops carry V1 of their own. The script fails on a missing
folder, a window without its GDS, log, report or vias, a log without ``DECK FINISHED``, and vias
that fit no window or more than one. It then holds the windows to each folder's
``violations.txt``: every marker there must touch one of the windows found for that folder, as
sign-off counts a marker only inside its windows.

=====================================  ====  =======  ===========  ==============  =========
Run                                    Seed  Windows  New windows  Covered so far  Markers
=====================================  ====  =======  ===========  ==============  =========
``signoff-b02e878``                    1     59       59           59              50,146
``signoff-b02e878-release``            1     59       0            59              50,146
``drc-seeds-b02e878``, seed 2          2     59       39           98              48,057
``drc-seeds-b02e878``, seed 3          3     59       30           128             50,376
``drc-seeds-b02e878``, seed 4          4     59       13           141             49,903
``drc-seeds-b02e878``, seed 5          5     59       14           155             48,249
=====================================  ====  =======  ===========  ==============  =========

The release-bar run drew the same windows as the release run, because it used the same seed.
The five draws together cover 155 of the 294 windows (52.7%), and 139 windows were never
checked. Every marker of each folder lay in one of its windows, and the marker counts equal the
runs' ``drc_stock_markers``. A draw favours the windows that hold more signal wires, so the later
seeds add fewer new windows, and the windows left out are mostly the sparse ones along the die's
edges and in the keep-out. The script's map, north at the top and ``#`` for a covered window::

    ..##.#.#.....#.......
    ....#...#....##......
    ....#..##.##.#.#.....
    .....#.#..#..####.#..
    .#####.######.#####.#
    ####...###.#.#.###..#
    ##################.##
    ..#.#########.####.##
    ########.###########.
    ###.##...####.#####..
    .#..##..######.##.#..
    ....##.####.##.##....
    ....##..##.#.#......#
    .........#.##........

The script failed as it must on the case folder ``tests/cases/drc_window_without_gds``, which
holds a window's log, command line, report and an empty ``violations.txt`` but no GDS, and on
a folder that does not exist::

    FAIL drc_windows: tests/cases/drc_window_without_gds/window0.gds is missing, so the box of window0 cannot be read
    FAIL drc_windows: there is no folder /var/cache/tsf-release/signoff_drc_seed6/drc

In a scratch folder it also failed on a window GDS of random bytes, on one that held no via,
and on a copy of one window of seed 2 whose ``violations.txt`` held a marker at the die's
south-west corner, outside that window. The count is one of coverage only. It judges no marker, which sign-off does.

The script now also gives the share of the block's signal wire length that the covered windows
hold, from the routed DEF (``--def``), and the windows holding an ECO's added cells that no draw
reached (``--eco``). The five draws above hold 77.15% of the 1.0 layout's 490,761 um of signal
wire. The method and the figures of all three releases are in ``runs/drc_coverage.rst``.

Own checks
----------

The project's own checks ran after the sign-off on the same layout, and each passed:

=================  =================================================================
Check              Result
=================  =================================================================
scan-sim           14 chains of 971 to 972 flops; a walking one (2,144 cycles) and a
                   pseudo-random pattern (1,172 cycles) shift through with 0 mismatches
scan-capture       13 patterns loaded, captured and unloaded, 0 mismatches in 13,601
                   bits each
xcheck             every control output known 654 cycles after reset, from X
check-targets      floorplan, keep-out, macro and scan rules pass; SLVT 4.1% of 54,194
                   cells; 0 of 1,367,606 routed shapes below M6 in the keep-out
views              GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, one SDC a mode
                   and the chain file written into ``build/views``
views-check        abstract, models, constraints and chains read back; the SS model's
                   port setup within -4.5 to +1.5 ps and hold within -1.9 to +3.7 ps of
                   flat timing over 838 ports
=================  =================================================================

Pictures
--------

``doc/images/tsf_placed.png`` and ``doc/images/tsf_routed.png`` were drawn again from this run's
``tsf_placed.def`` and ``tsf_final.def`` with ``flow/picture.tcl`` and
``flow/routed_picture.tcl``.

Not run here
------------

The protocol models (``make model``) are outside the sign-off and ran last on commit ``3e59aac``
(``runs/model_checks.rst``). The checks' own failing cases (``make check-floorplan-bad``,
``scan-sim-fails``, ``scan-capture-fails``, ``views-check-fails`` and the rest) are not part of
``make signoff``, and their last runs are in the records of each check.

Release 1.1 run
---------------

``signoff-c90651f``, the ``make signoff SIGNOFF_FLAGS=--record`` of release 1.1 on a clean clone of
``c90651f``, rebuilt this layout to the same final DEF (``e7dbc3e8``) and signed it off again
before the ECO (``SIGNOFF PASS tsf: 28 passed``), with the same figures in ``runs/signoff.csv``
and the own checks passing. The ECO's run is recorded in ``runs/eco_error_log.rst``.

Release 1.2
-----------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``dbeac23``
(``signoff-dbeac23``, 7,137 s) built and signed off releases 1.0, 1.1 and 1.2 in turn, and every
step passed::

    SIGNOFF PASS tsf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsf_error_log: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: the final DEFs of releases 1.0 and 1.1 are the signed-off ones
    SIGNOFF PASS tsf_log_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed after each. The record check wrote the same figures for 1.0 and 1.1 as
before and 17 new rows for 1.2 to ``runs/signoff.csv``. The ECO and its figures are recorded in
``runs/eco_log_clear.rst``, and the DRC coverage of all three releases in
``runs/drc_coverage.rst``.


Figures of releases 1.1 and 1.2
-------------------------------

The README gives the figures of release 1.0. These are the figures of releases 1.1 and
1.2 as their runs measured them: 1.1 in ``signoff-c90651f`` and 1.2 in ``signoff-dbeac23``, each
a clean-checkout ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Target
     - Specification
     - Release 1.1 (``signoff-c90651f``)
     - Release 1.2 (``signoff-dbeac23``)
   * - Core clock, SS 0.63 V 100 C
     - 1.0 GHz, setup slack at least 0
     - +27.6 ps (func and mbist), +4.881 ns (shift)
     - +27.6 ps (func and mbist), +4.884 ns (shift)
   * - Hold, every mode and corner
     - at least 0
     - +7.0 ps (FF, shift)
     - +6.7 ps (FF, shift)
   * - Snoop throughput
     - 1.0 a cycle
     - 1.000000
     - 1.000000
   * - Fill throughput
     - 1.0 a cycle
     - 1.000000
     - 1.000000
   * - Snoop to invalidate
     - at most 8 cycles
     - 7
     - 7
   * - Memory BIST of 16 macros
     - at most 12,000 cycles
     - 5,124; a planted stuck-at cell fails its macro only
     - 5,124; a planted stuck-at cell fails its macro only
   * - First-error log
     - as the interface specifies
     - every case of the error_log run as the reference model
     - every case of the error_log run, with the read flag, as the reference model; polls in busy traffic
   * - ID
     - a value per release
     - 0x75F1
     - 0x75F2
   * - Size
     - about 50,000 cells (limit 100,000)
     - 46,020 synthesized; 391 cells added and 113 removed by the ECO
     - 46,341 synthesized; 96 cells added and 79 removed by the ECO
   * - ECO bounds
     - cells moved 0; cells added and nets rerouted within the bounds derived from the patch
     - 0 moved; 391 added (bound 692); 975 nets rerouted (bound 1,300)
     - 0 moved; 96 added (bound 162); 367 nets rerouted (bound 420)
   * - Die area
     - at most 27,070 um2 (frozen outline)
     - 27,068 um2; pins, pin order and outline unchanged
     - 27,068 um2; pins, pin order and outline unchanged
   * - Utilization
     - 54% at the start
     - 53.9% at the 1.0 floorplan, which the ECO keeps
     - 53.9% at the 1.0 floorplan, which the ECO keeps
   * - Keep-out
     - no cells, no routing below M6
     - 0 cells, 0 shapes below M6
     - 0 cells, 0 shapes below M6
   * - SLVT share
     - at most 28% of cells
     - 4.1% of 54,472 cells
     - 4.2% of 54,489 cells
   * - Static IR drop
     - at most 3% per rail
     - 0.65% VDD, 0.54% VSS (estimate)
     - 0.65% VDD, 0.55% VSS (estimate)
   * - Power
     - (no limit)
     - 85.6 mW (estimate)
     - 85.6 mW (estimate)
   * - Scan
     - chains of at most 1,000, within 5%
     - 14 chains of 971 to 999 flops (2.8% apart); all shift, 13 patterns as predicted
     - 14 chains of 971 to 999 flops; all shift, 13 patterns as predicted
   * - Layers
     - signals M1 to M7, power M8 and M9
     - signals up to M7, grid on M8 and M9
     - signals up to M7, grid on M8 and M9
   * - Coverage
     - 90% of lines and branches
     - 100% and 100%
     - 100% and 100%
   * - Mutants
     - 85% and 70% caught
     - 30 of 30 and 20 of 20
     - 30 of 30 and 20 of 20
   * - Equivalence
     - final netlist equal to the RTL
     - proved, against the synthesized 1.1 netlist and the patched RTL
     - proved, against the synthesized 1.2 netlist and the patched RTL
   * - DRC
     - no marker beyond a stock block's
     - none (59 sampled windows; 129 of 294, 65.7% of the wire, over three draws)
     - none (59 sampled windows; 199 of 294, 90.8% of the wire, over ten draws)
   * - LVS, routing
     - clean
     - clean, 0 router violations
     - clean, 0 router violations
   * - Hand-off views
     - GDS, LEF, Liberty, netlist, SPEF, SDC
     - built from the ECO layout and read back, with shift models at SS and FF
     - built from the 1.2 ECO layout and read back; all five models within 10 ps of flat timing

Releases 1.0 to 1.3 in one run
------------------------------

The clean-checkout run ``signoff-ad3dba2`` (``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
on commit ``ad3dba2``, 18,702 s, beside DRC and mutant draws and a CI run) rebuilt all four
releases and ended::

    SIGNOFF PASS tsf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsf_error_log: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsf_log_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsf_cpl_order: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: the final DEFs of releases 1.0, 1.1 and 1.2 are the signed-off ones

The scan shift and capture simulations, the four-state simulation, the target checks and the
views with their check passed on each release. Its slack figures for 1.0 to 1.2 equal those of
their own runs to within 0.1 ps, except the shift mode's worst setup, which now reads +1,410 ps
on the path from ``rst_core_n`` to ``fill_rsp_valid[3]`` (``runs/eco_cpl_order.rst``, section
Timing). The release 1.3 figures are in the README and in the run record of its ECO.


Releases 1.0 to 1.2 in make signoff-earlier
-------------------------------------------

The release run leaves the whole sign-off of 1.0 to 1.2 out, so ``make signoff-earlier`` runs it
once a release. For release 1.3C it ran as ``signoff-earlier-90c4e81``
(``make signoff-earlier SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` on a clean checkout of
``90c4e81``, with an empty home and the layouts of 1.0 to 1.2 copied in from the working build),
beside the release run ``signoff-90c4e81``, DRC draws and a CI run. It ended with exit 0 after
18,770 s::

    SIGNOFF PASS tsf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsf_error_log: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsf_log_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The scan shift and capture simulations, the four-state simulation, the target checks and the
views with their check passed after each. After the run the three final DEFs had their
signed-off sha256, and ``--record`` rewrote ``runs/signoff.csv`` unchanged. Figures read from
each ``report.json``:

================  ==============  ============  ==========  ==========  ==========
Configuration     Setup SS func   Setup shift   Hold        IR drop     Clock skew
================  ==============  ============  ==========  ==========  ==========
``tsf``           +27.9 ps        +1.410 ns     +8.9 ps     0.65%       22.1 ps
``tsf_error_log`` +27.6 ps        +1.410 ns     +7.0 ps     0.65%       22.1 ps
``tsf_log_clear`` +27.6 ps        +1.410 ns     +6.7 ps     0.65%       22.1 ps
================  ==============  ============  ==========  ==========  ==========

IR drop rests on the abstract SRAM views and is an estimate. The run took 18,770 s at four jobs;
with the release run's 11,848 s at eight, beside each other, the two give no idle time of a whole
five-configuration run.

Release 1.0 against the targets
-------------------------------

The figures of release 1.0 from its sign-off run ``signoff-b02e878``, as the README gave them
until release 1.3C took the column. The shift-mode setup of 1.0 reads +1.410 ns in
``signoff-ad3dba2`` on the same layout, on an input-to-output path (release 1.3 record, section
Shift-mode setup). Figures that rest on the abstract SRAM views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 24 34 24

   * - Target
     - Specification
     - Release 1.0 (``signoff-b02e878``)
     - Where
   * - Core clock, SS 0.63 V 100 C
     - 1.0 GHz, setup slack at least 0
     - +27.9 ps (func and mbist), +4.879 ns (shift at 100 MHz)
     - slack
   * - Hold, every mode and corner
     - at least 0
     - +8.9 ps (FF)
     - slack
   * - Snoop throughput
     - 1.0 a cycle
     - 1.000000
     - bench, workload run
   * - Fill throughput
     - 1.0 a cycle
     - 1.000000
     - bench, workload run
   * - Snoop to invalidate
     - at most 8 cycles
     - 7
     - bench, latency run
   * - Memory BIST of 16 macros
     - at most 12,000 cycles
     - 5,124; a planted stuck-at cell fails its macro only (MBIST_FAIL bit 6)
     - bench, gatesim
   * - ID
     - a value per release
     - 0x75F1
     - bench
   * - Size
     - about 50,000 cells (limit 100,000)
     - 45,721 synthesized, 54,194 routed without fill and taps
     - size, frozen
   * - Die area
     - at most 27,070 um2 (frozen outline)
     - 27,068 um2
     - goals, frozen
   * - Utilization
     - 54% at the start
     - 53.9% at the floorplan
     - ``make check-targets``
   * - Keep-out
     - no cells, no routing below M6
     - 0 cells, 0 shapes below M6
     - ``make check-targets``
   * - SLVT share
     - at most 28% of cells
     - 4.1%
     - ``make check-targets``
   * - Static IR drop
     - at most 3% per rail
     - 0.65% VDD, 0.53% VSS (estimate)
     - ir
   * - Power
     - (no limit)
     - 85.5 mW at TT on the workload (estimate)
     - power
   * - Scan
     - chains of at most 1,000, within 5%
     - 14 chains of 971 to 972 flops; all shift, and 13 capture patterns unload as predicted
     - ``make check-targets``, ``make scan-sim``, ``make scan-capture``
   * - Layers
     - signals M1 to M7, power M8 and M9
     - signals up to M7, grid on M8 and M9
     - routing, ``make check-targets``
   * - Coverage
     - 90% of lines and branches
     - 100% and 100%
     - coverage
   * - Mutants
     - 85% and 70% caught
     - 30 of 30 and 20 of 20
     - mutants
   * - Equivalence
     - final netlist equal to the RTL
     - proved
     - equiv, rtl
   * - DRC
     - no marker beyond a stock block's
     - none (59 sampled windows; 155 of 294, 77.2% of the signal wire, over five draws)
     - drc
   * - LVS, routing
     - clean
     - clean, 0 router violations
     - lvs, routing
   * - Hand-off views
     - GDS, LEF, Liberty, netlist, SPEF, SDC
     - built from the final layout and read back
     - ``make views``, ``make views-check``
