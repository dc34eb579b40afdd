Interlaken-TSF integration notes
================================

Interlaken-TSF is the TLB snoop filter and shootdown engine of one eight-core cluster. It is
one flat, hardened block in ASAP7, and the SoC places two instances of it, one for each
cluster. These notes tell you, the team that places them, what the block's views contain and
what the parent must provide at its edges.

The figures below come from three runs. The layout is the release layout of the whole sign-off
run ``signoff-b02e878``, made from a clean checkout of commit ``b02e878``. Its views were built
and read back by the run ``views-release``, which is listed in the table of runs and described
in the hand-off views record (section Release build). The shift-mode models and their check come
from the build ``views-shift`` of the same layout (hand-off views record, section Shift models).
Figures that rest on the abstract SRAM model are marked as estimates.

Views
-----

``make views`` writes the views of the final layout in ``build/layout`` into ``build/views``.
Set ``VIEWS_LAYOUT`` for another layout folder and ``VIEWS_DIR`` for another views folder.
``VIEWS_ODB``, ``VIEWS_DEF``, ``VIEWS_NETLIST``, ``VIEWS_GDS`` and ``VIEWS_CHAINS`` still override
a single file of the layout. ``make views-check`` reads each view back, and
``make views-check-fails`` shows that the check fails on faulty views.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - ``tsf.gds``
     - The merged layout as sign-off reads it, cells and SRAM layouts included
   * - ``tsf.lef``
     - Abstract: outline, signal pins, M9 supply pins and obstructions, with the keep-out open
       below M6
   * - ``tsf_SS.lib``, ``tsf_TT.lib``, ``tsf_FF.lib``
     - Timing models of the functional mode, one corner each, from the extracted parasitics
   * - ``tsf_shift_SS.lib``, ``tsf_shift_FF.lib``
     - Timing models of scan shift and capture at SS and FF (section Scan shift timing)
   * - ``tsf.v``, ``tsf_physical.v``
     - The final netlist without and with the fill and tap cells (the block has no decap cells)
   * - ``tsf.spef``
     - Parasitics of the final layout. The kit's extraction rules hold one corner only, so
       there is one file, and it serves SS, TT and FF alike.
   * - ``tsf_func.sdc``, ``tsf_shift.sdc``, ``tsf_mbist.sdc``
     - Constraints of each mode, stand-alone, as sign-off used them
   * - ``tsf_scan.txt``
     - The scan chains in shift order

Release 1.1 is a functional ECO of this layout that adds the register ERROR_LOG (section Error
log) and changes no port. Its layout stands in ``build/error_log/layout`` with the same file
names, and its views are built and read back with::

    make views VIEWS_LAYOUT=build/error_log/layout VIEWS_DIR=build/error_log/views
    make views-check VIEWS_LAYOUT=build/error_log/layout VIEWS_DIR=build/error_log/views
    make views-check-fails VIEWS_LAYOUT=build/error_log/layout VIEWS_DIR=build/error_log/views

Release 1.3C
------------

Release 1.3C has the ports, timing constraints, function and ID (0x75F3) of release 1.3 in a
smaller outline, for the SoC's cost-reduced floorplan. The ID names the RTL release, so software
reads the same ID on both, and you tell the two layouts apart by their views. Each port is on the
same edge and in the same order, but at another position, so the parent's routing to the block
must follow the 1.3C LEF. Its layout stands in ``build/compact/layout``, and
``make compact-own-checks`` builds its views into ``build/compact/views`` and reads them back.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Releases 1.0 to 1.3
     - Release 1.3C
   * - Die (um)
     - 201.312 x 134.460
     - 191.106 x 127.170
   * - Die area (um\ :sup:`2`)
     - 27,068
     - 24,303
   * - Keep-out (north-east corner, as laid)
     - from (161.028, 100.710) um
     - from (150.822, 93.420) um
   * - West pins (y, um)
     - 45.1 to 89.4
     - 45.1 to 82.1
   * - East pins (y, um)
     - 45.1 to 96.5
     - 45.1 to 85.8
   * - South pins (x, um)
     - 63.4 to 131.0
     - 63.4 to 127.6
   * - North pins (x, um)
     - 124.2 to 159.0
     - 124.2 to 148.8

The keep-out keeps its size of 40.284 x 33.750 um as laid. The rest of these notes gives the
figures of release 1.0. The compact layout record lists the 1.3C figures that differ: slack,
clock latency and skew, static drop and the scan chains.

Release 1.5
-----------

Release 1.5 mends one fault of release 1.4 and reads ID 0x75F5 (section Release ID). When
``mbist_mode`` falls, it clears the filter only once the transfers that the ports took have been
served (section Test). It has the ports, protocols, timing
constraints, outline, keep-out and pin spans of release 1.4, so the parent's floorplan for 1.3C and
1.4 fits it. Route to the pins of its own LEF. Its layout is new, built from the release 1.5
netlist, and stands in ``build/mbist_fall/layout``. ``make mbist_fall-gds`` builds it. ``make
signoff`` is the release run of release 1.5. It builds the layout, signs it off with
``signoff/tsf_mbist_fall.toml`` and then runs ``make mbist_fall-own-checks``, which also builds the
views into ``build/mbist_fall/views`` and reads them back. The run record of release 1.5 gives the
figures of its layout.

Release 1.4
-----------

Release 1.4 mends six faults of release 1.3 and reads ID 0x75F4 (section Release ID). It has the
ports, protocols and timing constraints of release 1.3, and the outline, keep-out and pin spans of
release 1.3C in the table above, so the parent's floorplan for 1.3C fits it. Route to the pins of
its own LEF. Its layout is new, built from the release 1.4 netlist, and stands in
``build/fixes/layout``. ``make fixes-gds`` builds it. ``make fixes-signoff`` is the release run of
release 1.4. It builds the layout, signs it off with ``signoff/tsf_fixes.toml`` and then runs
``make fixes-own-checks``, which also builds the views into ``build/fixes/views`` and reads them
back. The release run of releases 1.3 and 1.3C is ``make signoff-1.3``. The run record of release
1.4 gives the figures of its layout.

Three of the mends change what the parent may do. The reset pins need no timing relation to their
clocks (section Clocks and port budgets), ``mbist_mode`` may rise with transfers in flight
(section Test), and a reset takes the outputs low at a clock edge (section Resets).

Outline and pins
----------------

The die is 201.312 x 134.460 um, with the core 1.08 um inside it on every side. The cells stand
in rows of 0.27 um on a 0.054 um site. Pins lie on the die edge, 0.069 to 0.084 um deep, on M4 and M6 on
the west and east edges and on M5 on the north and south edges. Positions are the pin centres
along the edge, measured from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 14 32

   * - Interface
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - ``snp_*``, ``cpl_*``, ``rst_core_n``
     - south
     - M5
     - 65
     - x 63.4 to 131.0
   * - ``clk_core``
     - south
     - M5
     - 1
     - x 94.4
   * - ``ring_*``, ``rst_ring_n``, ``clk_ring``
     - north
     - M5
     - 38
     - x 124.3 to 129.9
   * - ``test_mode``, ``mbist_mode``, ``scan_en``
     - north
     - M5
     - 3
     - x 124.2 to 127.2
   * - ``scan_out``, ``scan_in``
     - north
     - M5
     - 28
     - x 130.8 to 132.0 and 157.0 to 159.0
   * - Core 0: ``fill_*``, ``fill_rsp_*``, ``inv_*``, ``ack_*``, ``core_active[0]``
     - west
     - M4, M6
     - 94
     - y 78.4 to 89.4
   * - Core 1
     - west
     - M4, M6
     - 94
     - y 67.3 to 78.3
   * - Core 2
     - west
     - M4, M6
     - 94
     - y 56.2 to 67.2
   * - Core 3
     - west
     - M4, M6
     - 94
     - y 45.1 to 56.1
   * - Core 4
     - east
     - M4, M6
     - 94
     - y 85.4 to 96.5
   * - Core 5
     - east
     - M4, M6
     - 94
     - y 71.9 to 85.3
   * - Core 6
     - east
     - M4, M6
     - 94
     - y 58.5 to 71.8
   * - Core 7
     - east
     - M4, M6
     - 94
     - y 45.1 to 58.5

A core's pins are its slices of the per-core vectors described in the Interlaken-TSF interface
document (section Ports). Because cores 0 to 3 face west and 4 to 7 face east, each cluster's
cores must be wired to the edge that their slice faces. The two instances are identical. If you
mirror one of them, its keep-out and its core slices change sides with it.

Power
-----

The block is fed over its M9 straps, which are its only supply pins. They run the full height
of the die in VDD and VSS pairs. The parent's grid must land on every strap of both nets from
above, with bumps or with a top strap across them. No supply strap lies on M3 to M7, and M8
straps join the M9 straps to the cell rails inside the block.

The figures below are those of ``flow/2_pdn.tcl`` and the layout of the release sign-off run
``signoff-b02e878``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Grid figure (``signoff-b02e878``)
     - Value
   * - M9 strap width, VDD to VSS gap in a pair
     - 0.48 um, 1.2 um
   * - Greatest pitch between pairs
     - 10.8 um, with extra pairs over every macro, channel and boxed row segment
   * - Pairs, VDD strap centres
     - 20 pairs, VDD at x = 4.705, 15.171, 25.635, 35.105, 45.573, 56.035, 65.505, 75.975,
       86.435, 95.905, 106.377, 116.835, 125.756, 134.676, 143.597, 154.059, 164.527, 173.997,
       184.461, 194.927 um, each VSS strap 1.68 um east of its VDD strap
   * - M8 straps over the rails
     - 0.32 um, 2.16 um apart for each net
   * - Static IR drop of the block, fed at its M9 pins (estimate)
     - VDD 0.65% (4.52 mV), VSS 0.53% (3.72 mV), at 85.5 mW

The specification allows 3% of static drop on each rail from the bumps to the cells. The drop
above counts from the block's M9 pins, so the parent's grid may take the remaining 2.35% on
VDD and 2.47% on VSS. Power and drop rest on the SRAMs' abstract power model (69.4 mW of the
85.5 mW), so both are estimates.

Keep-out
--------

The north-east corner from (161.028, 100.710) um to the die's corner, 40.284 x 33.750 um, is
kept out for the cluster's process and thermal monitor. It holds no cell, no row and no wire of
the block below M6. The block's own M6 and M7 signals cross it, and its M8 and M9 grid runs
over it. The abstract shows that: its obstructions on M1 to M5 stop at the keep-out's edge,
while those on M6 to M8 and the M9 straps continue over it.

You may place the monitor in the keep-out and route to it on M1 to M5, from the north and east
die edges. Route nothing of the parent's over the keep-out on M6 and above. The technology LEF
has no overlap layer, so the abstract cannot describe the notch as outside the block: the
monitor must be placed as an overlap that the parent's placer is told to allow.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Clock
     - Period and uncertainty
     - Clocks
   * - ``clk_core``
     - 1.0 ns, setup 30 ps, hold 8 ps (10 ns and 300 ps in scan shift)
     - Everything except the ring node, the macros included
   * - ``clk_ring``
     - 10 ns, setup 300 ps, hold 8 ps, asynchronous to ``clk_core``
     - The ring node and its half of the register crossing

The block contains its own clock trees. At SS the mean arrival at its registers is 247 ps
after the clock pin, with 22 ps of skew (``signoff-b02e878``).

A port's budget is the time that the parent may take outside the block. It counts from the mean
clock arrival at the block's registers, not from the clock pin. In the sign-off constraints this is a reference
register near the mean. The stand-alone constraints turn every budget into a delay from the
clock edge at the clock pin, as below, so that the same file serves the timing models, whose
registers are hidden.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Budget
     - Input, from the clock pin
     - Output, from the clock pin
   * - ``snp_*``, ``cpl_*``
     - 450 ps
     - 713.9 ps (SS), 128.3 ps (FF, min)
     - 224.8 ps (SS), -150.1 ps (FF, min)
   * - ``fill_*``, ``fill_rsp_*``, ``inv_*``, ``ack_*``
     - 550 ps
     - 813.9 ps (SS), 128.3 ps (FF, min)
     - 324.8 ps (SS), -150.1 ps (FF, min)
   * - ``ring_*``
     - 4.0 ns
     - 4116.7 ps (SS), 58.3 ps (FF, min)
     - 3902.4 ps (SS), -68.5 ps (FF, min)

The maximum delays add the reference register's late arrival at SS on inputs and take off its
early arrival on outputs. The minimum delays do the same with its arrivals at FF
(``views-release``). Time setup at SS and hold at FF with these files. At the other corners the
fixed numbers are off by the difference in tree delay, about 97 ps, which at SS makes input hold
read up to 73 ps negative where sign-off passed. With fixed numbers the output paths lose the
credit for the tree they share with the reference register. On the views, ``snp_ready`` reads
8.2 ps less setup slack than with the sign-off constraints, and 404 of the 408 timed outputs
read 4 to 22 ps less. The other four, ``fill_rsp_valid[4]`` to ``[7]``, read 16 to 30 ps more,
with at least 187 ps of slack either way. These figures come from a session outside the check
(``views-release``), described in the hand-off views record.

``core_active``, ``rst_core_n`` and ``rst_ring_n`` are asynchronous and synchronized inside the
block, which bounds its paths from them to one period of their clock (1 ns, or 10 ns for
``rst_ring_n``) with no hold check. They need no timing relation to either clock at the parent.
On releases 1.0 to 1.3 the reset pins also gate the ready and valid outputs directly, so assert
them with a timing relation to their domain's clock there (section Release ID).
In shift mode every input but the clocks, ``test_mode`` and ``mbist_mode`` has a tester budget
of 4 ns, and so has every output.

The functional models ``tsf_SS.lib``, ``tsf_TT.lib`` and ``tsf_FF.lib`` hold the functional
mode, with the test pins at 0. Their arcs carry no on-chip variation, so time them with the
block's 5% derates, late and early. The SRAM paths inside the block get 10% in sign-off, which
the models do not show. With those derates the SS model came within -4.5 to +1.5 ps of flat
timing in setup, and within 4 ps in hold, at all 838 ports that were compared
(``views-release``). The bound on ``core_active`` ignores the clock latency, which no model arc
can show, so for those eight inputs the model reads 202 to 213 ps more slack than flat timing.
Hold them to the bound from the crossing constraints instead.

``make views-check`` compares all five models with flat timing. Each is timed at its own corner,
in a session that has read the cell libraries of that corner alone. For release 1.2
(``views-eco-15314ddd``), the model's slack less the flat slack over the 838 functional ports was
-4.6 to +1.5 ps in setup and -1.9 to +3.7 ps in hold for ``tsf_SS.lib``, -4.5 to +1.4 ps and
-1.8 to +3.8 ps for ``tsf_TT.lib``, and -2.9 to +1.6 ps and -2.1 to +2.4 ps for ``tsf_FF.lib``,
all within the check's band of 10 ps. Release 1.1 gave the same spreads
(``views-corners-7a15d0bb``). Time hold with ``tsf_FF.lib``. The ``-min`` budgets of
``tsf_func.sdc`` carry the FF arrivals, which lie about 34 ps below the tree's early arrival at TT
on ``clk_core``, so hold at TT reads low (-14.0 ps at ``fill_line[89]``, where FF gives
+17.9 ps).

The views' parasitics come from the router's extraction, which gives about 9% more wire
capacitance than sign-off's (86.9 against 79.4 pF). Flat timing on the views reads +26.0 ps of
setup slack at SS, against sign-off's +27.9 ps, so the models err slightly on the slow side
(``views-release`` and ``signoff-b02e878``).

Resets
------

Each domain has its own active-low reset, synchronized inside the block by two flops on the
domain's clock. You may assert either pin at any time and reset either domain alone, but each
pin must stay low for a minimum width:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pin
     - Minimum width
   * - ``rst_core_n``
     - Low at three or more rising ``clk_core`` edges, with ``clk_core`` running
   * - ``rst_ring_n``
     - Low at three or more rising ``clk_ring`` edges, with ``clk_ring`` running (edges of
       ``clk_core`` while ``test_mode`` is high)

A shorter pulse is not allowed, because the synchronizer may miss it. On releases 1.0 to 1.3 a
shorter pulse can also leave the ports out of step with the logic behind them, so that a held
snoop is taken twice or an invalidate is lost, and the block is then undefined until a reset of
full width. On releases 1.0 to 1.2, hold each pin low at four or more rising edges (section
Release ID).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - What the ports show
   * - ``rst_core_n`` low
     - ``snp_ready``, ``fill_ready`` and every valid output of the core domain go low just after
       the second rising ``clk_core`` edge at which the pin is low, and the synchronized reset
       acts on the third (one edge later if the first edge comes too soon after the fall of the
       pin). Transfers on those two edges are handshakes like any other, but a transfer that the
       block has not answered by the second edge gets no response and no completion. The ring
       node keeps passing flits, but an access to this node's registers leaves with ``done``
       low. On releases 1.0 to 1.3 the outputs go low at the fall of the pin.
   * - ``rst_core_n`` rises
     - The block clears the filter (256 cycles) and sends the flush-all of kind 3 to every
       active core. ``snp_ready`` and ``fill_ready`` rise when every active core has
       acknowledged it. The interconnect must treat every snoop accepted before the reset as
       complete from then on.
   * - ``rst_ring_n`` low
     - ``ring_out_valid`` goes low just after the second rising ``clk_ring`` edge at which the
       pin is low, and the synchronized reset acts on the third. From then on nothing leaves the
       ring node and the packet in it is dropped. The filter and every core-domain port keep
       running. On releases 1.0 to 1.3 ``ring_out_valid`` goes low at the fall of the pin.
   * - ``rst_ring_n`` rises
     - The node takes the next first flit that arrives on the third rising ``clk_ring`` edge
       after the pin rises, or later.

Test
----

``test_mode``, ``mbist_mode`` and ``scan_en`` are low in normal operation. ``test_mode`` and
``mbist_mode`` must not change during a session.

A scan session runs entirely on ``clk_core``, at 100 MHz at most:

#. Set ``test_mode`` to 1 and ``mbist_mode`` to 0. The ring node moves onto ``clk_core``, the
   reset synchronizers pass their pins straight through and the SRAMs are bypassed.
#. Set ``scan_en`` to 1 and shift as many cycles as the longest of the 14 chains holds flops
   (972 in release 1.0, 999 in release 1.1).
#. Set ``scan_en`` to 0 for the capture cycles, then shift out while shifting in the next
   pattern.
#. Set ``test_mode`` to 0 and reset both domains before normal operation.

``tsf_scan.txt`` lists the chains. After three comment lines its header gives the scan enable,
the test mode pin and the clock edge. Each chain starts with a line ``chain N SCAN_IN SCAN_OUT
LENGTH INVERTED`` and continues with one line for each flop, ``POSITION INSTANCE INVERTED``,
from ``scan_in`` to ``scan_out``. ``INVERTED`` is 1 where the bit is the complement of the bit
that entered at ``scan_in``, because the scan flops have an inverting output. In release 1.0 the
chains hold 971 or 972 flops, seven of each (``views-release``). Release 1.1 adds its 60 new flops
to chains 9 to 13, which then hold 979, 980, 977, 983 and 999 flops (``views-eco-7a15d0bb``).

A memory BIST session is run over the ring:

#. Set ``mbist_mode`` to 1. The ports can take transfers on the next three rising ``clk_core``
   edges (four if the first comes too soon after the rise), and then ``snp_ready`` and
   ``fill_ready`` go low. The block serves every transfer that it took, with its lookups,
   writes, invalidates, responses and completion, and passes the macros to BIST once those
   lookups and writes have finished (Interlaken-TSF interface document, section Resets and
   modes). On releases 1.0 to 1.3, raise ``mbist_mode`` only with no transfer in flight (section
   Release ID).
#. Write 1 to bit 1 (MBIST_START) of CONTROL (address 0x01). A start that arrives before the
   macros have passed to BIST waits for them, so you need not wait yourself.
#. Read STATUS (0x02) until bit 4 (done) is 1. Bit 5 tells whether every macro passed.
#. Read MBIST_FAIL (0x03) and, if you need the duration, MBIST_CYCLES (0x04). The testbench's
   run took 5,124 core cycles on the final netlist (``signoff-b02e878``). From release 1.4 on the
   count also holds the cycles that a start waited for the macros.
#. Set ``mbist_mode`` to 0. The ports stay closed until every transfer that they took has been
   served, then the block clears the filter and sends the flush-all of kind 3, as after a reset.
   The results stay readable until the next start. Release 1.4 has an erratum here (section
   Release ID).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - MBIST_FAIL bit
     - Macro
   * - ``m`` (0 to 15)
     - Way ``m % 4`` of bank ``m / 4``: bits 0 to 3 are bank 0, bits 12 to 15 bank 3

The testbench prints every MBIST_FAIL value that it checks. In the gate-level run ``mbist`` of
the final netlist (``signoff-b02e878``, seed 1) every macro passed::

    cycle 6343: BIST done, STATUS 0031
    cycle 6443: MBIST_FAIL 0000000000000000
    FIGURE mbist_cycles 5124

In the run ``mbist_stuck``, a stuck-at 1 planted in macro 6 (bank 1, way 2) sets bit 6 alone::

    cycle 5763: BIST done, STATUS 0011
    cycle 5863: MBIST_FAIL 0000000001000000
    FIGURE mbist_cycles 5124

Scan shift timing
-----------------

``tsf_shift_SS.lib`` and ``tsf_shift_FF.lib`` model the block in scan shift and capture, so that
you can time the parent's scan paths against the block. Each was written in a session of its own
corner, from ``tsf_shift.sdc`` without its port drivers. ``test_mode`` is held at 1 and
``mbist_mode`` at 0, and ``scan_en`` is left free, so one model covers the shift cycles and the
capture cycles alike, on ``clk_core`` at 10 ns with 300 ps of setup uncertainty. The models hold
no arc on ``test_mode``, ``mbist_mode`` or ``clk_ring``, which clocks no register in test mode.
Hold ``test_mode`` at 1 and ``mbist_mode`` at 0 with case analysis in the parent's shift
constraints, and use the shift models in place of the functional ones in that mode only, since
both name the cell ``tsf``. Time setup with ``tsf_shift_SS.lib`` and hold with
``tsf_shift_FF.lib``, with the block's 5% derates, as for the functional models.

In ``tsf_shift.sdc`` the tester budget of 4 ns on every port but the clocks, ``test_mode`` and
``mbist_mode`` is turned into delays from the clock pin, as in the functional files:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input, from the clock pin
     - Output, from the clock pin
   * - Every input but the clocks, ``test_mode`` and ``mbist_mode``
     - 4263.8 ps (SS), 128.6 ps (FF, min)
     -
   * - Every output
     -
     - 3774.5 ps (SS), -150.0 ps (FF, min)

With these budgets the scan ports keep the slack below, flat and through the model
(``views-shift``). Setup is timed at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - Worst setup slack at SS, flat and model
     - Worst hold slack at FF, flat and model
   * - ``scan_in``
     - 5,383.1 and 5,382.3 ps (``scan_in[2]``)
     - 11.9 and 9.8 ps (``scan_in[10]``)
   * - ``scan_en``
     - 4,977.7 and 4,975.0 ps
     - 44.3 and 46.0 ps
   * - ``scan_out``
     - 5,241.3 and 5,238.8 ps (``scan_out[2]``)
     - 61.4 and 62.9 ps (``scan_out[11]``)

Setup has about 5 ns to spare at 100 MHz, so hold is what the parent must watch.
``scan_in[10]`` keeps 11.9 ps of hold with its data changing 128.6 ps after the clock edge at
the pin, so at FF the parent's data at ``scan_in`` must not change earlier than about 117 ps
after the ``clk_core`` edge at the block's pin. That figure includes the block's hold
uncertainty of 8 ps.

``make views-check`` holds each shift model to flat timing as it holds the SS functional model.
It times every port of the netlist view with its parasitics and ``tsf_shift.sdc`` at the model's
corner, then the model in a wrapper with the same ports and the same file, and compares the
setup and the hold slack of each port. A port fails if the two differ by more than 10 ps. The
clock ports are left out, and nine ports are timed on neither side: ``clk_ring``, ``test_mode``,
``mbist_mode`` and ``snp_data[5:0]``, which are connected to nothing. No shift port is bound
without clock latency, so every other port is judged.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Figure
     - Release 1.0 (``views-shift``)
     - Release 1.1 (``views-eco-7a15d0bb``)
   * - ``tsf_SS.lib`` against flat at SS
     - 838 ports, setup -4.5 to +1.5 ps, hold -1.9 to +3.7 ps
     - 838 ports, setup -4.6 to +1.5 ps, hold -1.9 to +3.7 ps
   * - ``tsf_shift_SS.lib`` against flat at SS
     - 877 ports, setup -5.6 to +1.5 ps, hold -1.9 to +3.9 ps
     - 877 ports, setup -5.6 to +1.5 ps, hold -1.9 to +3.9 ps
   * - ``tsf_shift_FF.lib`` against flat at FF
     - 877 ports, setup -3.8 to +1.6 ps, hold -2.1 to +2.8 ps
     - 877 ports, setup -3.8 to +1.6 ps, hold -2.1 to +2.8 ps
   * - Worst ``scan_in`` hold at FF, flat and model
     - 11.9 and 9.8 ps (``scan_in[10]``)
     - 13.8 and 11.7 ps (``scan_in[10]``)
   * - Mean clock to output of the shift models
     - 364.6 ps at SS, 198.5 ps at FF
     - 364.8 ps at SS, 198.6 ps at FF

Differences are the model's slack less the flat slack, all within the check's band of 10 ps.
The release 1.1 figures come from the views of the ECO layout (final DEF sha256 ``7a15d0bb``),
read back by ``make views-check`` with the settings above.
No model of the mbist mode or of shift at TT is written.

Configuration ring
------------------

The two instances sit in the SoC's configuration ring, one after the other. Wire the first
instance's ``ring_out_*`` to the second's ``ring_in_*``, and clock both ring nodes from one
``clk_ring``. Each node takes a header with hop count 0 and ``done`` low, and decrements the hop
count of any other header with ``done`` low that it passes. From the ring controller, send a packet with hop
count 0 for the first instance and 1 for the second. Each node adds exactly eight ring cycles,
so the two add sixteen. Send at most one packet to a node every eight ring cycles. An access that a node could not finish leaves with ``done`` low and hop
count 63, so that no later node takes it, and it must be sent again.

With the two models abutted and one ideal ``clk_ring``, the path from the first node to the
second had 9,341 ps of setup slack at SS and 98.1 ps of hold slack at FF (``views-release``).
These come from a session on the release models outside the check, repeated as it was run on
the first views and described in the hand-off views record. The parent may therefore let the
second instance's ``clk_ring`` arrive up to about 95 ps after the first's. The delay of the
ring wires between them adds to that margin.

Completions after a flush-all
-----------------------------

A flush-all after a parity error holds every snoop that is looked up while it is busy, and they all
become free when its last acknowledge arrives. If that acknowledge is taken on edge ``t``, the first
of their completions is offered within 9 cycles after ``t``, or 36 cycles after its snoop was
accepted if that comes later, unless an earlier completion holds it. The rest follow one a cycle
while ``cpl_ready`` is high. Releases 1.0 to 1.2 can offer them, and any completion that waits for
acknowledges, later, and so can releases 1.3 and 1.3C once all 48 completion slots have been taken
(section Release ID).

Error log
---------

Releases 1.1 to 1.5 have the register ERROR_LOG at ring address 0x05. It keeps the first parity
error that a lookup found since it was last cleared, with its bank, set and ways, so that software
can tell where entries were lost. It has 16 bits in the ``clk_core`` domain, and it is read and
cleared over the ring like the counters. Release 1.2 changed only its clear, and the later releases
keep it as it is. Its full rules are given in the Interlaken-TSF interface document (section
First-error log).

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Meaning
   * - 15
     - VALID
     - A lookup found a parity error since the last clear
   * - 14
     - OVERFLOW
     - A further error was found while VALID was 1, or two banks found one in the same cycle
   * - 13:12
     - BANK
     - Bank of the logged lookup
   * - 11:4
     - SET
     - Set index of the logged lookup
   * - 3:0
     - WAYS
     - Ways of that set whose entry failed its parity check

A bank's lookup, for a snoop or a CACHE, reports its parity result in its stage 4. While VALID
is 0, the first error sets VALID and writes BANK, SET and WAYS. If several banks find an error in
one cycle, the lowest-numbered bank is logged and OVERFLOW is set. While VALID is 1, any error
sets OVERFLOW and changes no other field. The log adds no cycle to the lookup, the flush-all or
the completion, and it changes no port.

You clear the log by writing back the value that you read. From release 1.2 on the block also
keeps a read flag, which you can't read. A read of ERROR_LOG sets it, and any lookup that finds a
parity error clears it, also in the cycle of a read, whose answer then holds the log from before
the error. From release 1.2 on a write clears the log only if its data equal the log's value and
the flag is set, and the clear also clears the flag. Any other write is ignored. So a write-back clears the
log only if no error was found since the read whose value it carries, and a resent write-back
can't erase a new error. Release 1.1 has no flag and clears on any write of the log's value. An
error in the same cycle as a clear that takes effect is logged as the first error after it. This
differs from the counters, where any write clears the counter and wins over an event in the same
cycle.

``rst_core_n`` clears the log and its flag. A reset of ``clk_ring`` alone keeps both. A read that
the block served before a ring reset has set the flag even when the reset lost its answer, so
after a ring reset start the poll below again from its first read.

Poll the log at the rate that suits your driver, for example with the counters, and clear it once
in each poll:

#. Read ERROR_LOG (0x05). If VALID is 0, no error was found since the last clear, and the poll
   ends.
#. Record BANK, SET, WAYS and OVERFLOW, and read PARITY_ERRORS (0x15) for the number of errors.
#. Write the value that you read back to ERROR_LOG. If the write leaves the ring with ``done``
   low, send it again, as for any access. A resent write is ignored once the first one took
   effect.
#. Read ERROR_LOG again, and end the poll whatever it reads. If it reads 0, the log is clear.
   Any other value shows that an error was found after your first read. If it is the value of
   step 1, either your write was ignored or a new error of the same content followed the clear.
   In every case leave the log as it is until your next poll, which starts again at step 1.

Apart from resending a write that was not reported done, do not write back a second time in the
same poll, and never loop until the log reads 0. A failing way in a busy set can find an error in
every window between your read and your write-back, and then every write-back is ignored. The log
keeps the first error through those polls, no error is lost, and PARITY_ERRORS counts every one of
them. The first poll with no error between its read and its write-back clears the log.

After a parity error the block clears the bad way and runs the flush-all, and later fills
rebuild the entry. A soft error therefore does not return, while a stuck or weak cell fails
again in the same place once the way is written again. Keep the BANK, SET and WAYS of the errors
that you log. An error logged again in the same bank and set, with a way in common with an
earlier one, points at a faulty macro. Run memory BIST (section Test) at a time when the block
may stop, because ``mbist_mode`` takes ``snp_ready`` low. The log keeps its value through BIST, and
the failing macro shows in MBIST_FAIL at bit 4 x BANK + way. Errors that are logged once each in
different sets or banks are scattered soft errors, and the block's own recovery is all that they
need.

To test the log, write 1 to bit 0 (INJECT_PARITY) of CONTROL. The next write into the filter is
stored with wrong parity, and the first later lookup that reads the entry logs the error like
any other.

Release ID
----------

Read ID (0x00) to find the release. Release 1.5 reads 0x75F5, release 1.4 reads 0x75F4,
releases 1.3 and 1.3C read 0x75F3 and release 1.2 reads 0x75F2. Releases 1.0 and 1.1 both read
0x75F1, and release 1.0 reads 0 at address 0x05 and ignores writes to it, as at every unused
address. The ID names the RTL release,
so you tell 1.3 from 1.3C by their views (section Release 1.3C).

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 18 14 12 12

   * - Item
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Releases 1.3, 1.3C
     - Release 1.4
     - Release 1.5
   * - ID (0x00)
     - 0x75F1
     - 0x75F1
     - 0x75F2
     - 0x75F3
     - 0x75F4
     - 0x75F5
   * - ERROR_LOG (0x05)
     - Reads 0
     - First error, write-back clears
     - First error, write-back after a read of its own clears
     - As in release 1.2
     - As in release 1.2
     - As in release 1.4
   * - Errors that a clear can erase
     - None, there is no log
     - A new first error of the same content, erased by a resent write-back, and the errors
       after the read when the value read had OVERFLOW set
     - None
     - None
     - None
     - As in release 1.4

On a block that reads 0x75F1 the log of release 1.1 reads 0 until its first error, so no register
tells 1.0 from 1.1 before then. You don't need to tell them apart before then either, because
neither has an error to report. After an error, a read of ERROR_LOG with VALID set shows release
1.1. If you read PARITY_ERRORS first and then ERROR_LOG, a count that is not 0 with a log that
reads 0 shows release 1.0, as long as nothing has written ERROR_LOG since the last ``rst_core_n``.
Keep that order. If you read the log first, an error found between the two reads would show in the
count but not in the log value that you have.

Your driver can use the poll above on every release. On release 1.0 the first read finds
VALID at 0 and the poll ends without a write. On release 1.1 it ends too, but the clear can erase
the errors that the table shows. PARITY_ERRORS counts in every release, so a count that rose by
more than your log entries account for shows that errors were found that the log no longer holds.

Releases 1.0 to 1.4 have the errata below, each in the releases named, and release 1.3C has
those of release 1.3. Release 1.5 has none of them. The Interlaken-TSF interface document gives
each with what you see (section Releases):

* On releases 1.0 to 1.2, when held snoops become free in one cycle, after a flush-all, a
  back-invalidate or hits whose last acknowledges arrive on one edge, the oldest completion can
  be offered after its cycle 36 or later than 9 cycles after the last acknowledge. Allow for the
  delay in any timeout on a completion that waits for acknowledges.
* On release 1.3, once all 48 completion slots have been taken, held snoops can be resolved by entry
  number for a while, and a completion that waits for acknowledges can then be offered later
  than 9 cycles after the last of them. Allow for the delay as above.
* On releases 1.0 to 1.2 the ready and valid outputs are gated by the reset pin alone. A pulse that
  the synchronized reset catches only after the pin has risen leaves them showing their values
  from before the reset, and a transfer accepted then is dropped. Hold each reset pin low at four
  or more rising edges of its clock.
* On releases 1.0 to 1.3 the reset pin gates the ready and valid outputs of its domain directly, so
  they fall between clock edges, also at the ring input of the next instance. Assert each reset
  pin with a timing relation to its domain's clock, so that its fall reaches the receivers as a
  timed path.
* On releases 1.0 to 1.3 the macros pass to BIST at the rise of ``mbist_mode`` itself, while the
  ports see it two edges later, so a snoop taken just before the rise can complete without its
  invalidate and queued writes are lost. Raise ``mbist_mode`` only with no transfer in flight.
  Stop offering snoops and CACHEs, take every completion and CACHE response, and wait 20 more
  cycles for the write queues to drain.
* On release 1.4 the filter is cleared at the synchronized fall of ``mbist_mode`` whether or not
  the transfers that the ports took around the rise have been looked up. When the pin falls within
  a few edges of its rise, such a snoop can get a completion with the ``txn`` and count of an
  earlier snoop and none of its own, and a set can keep its old records. Set ``mbist_mode`` to 0
  only after STATUS bit 4 (BIST done) reads 1.
* On releases 1.0 to 1.3 a snoop that waits in the port for room in its bank's write queue is
  compared with the walks only when it leaves the port, so a walker can use a stale result until
  the line shootdown arrives. The completion is still correct.
* On releases 1.0 to 1.3 a CACHE waits for as long as snoops of its bank arrive in every cycle,
  without a bound. Allow for the wait in any timeout on a CACHE response.
* On releases 1.0 to 1.3 a waiting snoop that needs no invalidate can keep its shootdown credit
  until the waiting snoops ahead of it have moved on, so ``snp_ready`` can rise later. Only the
  rate of snoops is affected.

Estimates
---------

The SRAM macros have only an abstract, typical timing and power view, used at every corner
with 10% of derate. The following rest on it and are estimates: timing of every path into and
out of the macros, including the arcs of the timing models that pass through them, the block's
power (85.5 mW in the workload, 69.4 mW of it in the macros, ``signoff-b02e878``) and the
static IR drop.
