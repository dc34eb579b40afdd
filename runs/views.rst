Hand-off views
==============

The run ``views-first`` built the views of the layout of ``signoff-02129d0-record`` (the frozen
RTL's clean-checkout layout) with the scripts of commit ``14caae4``, and read them back::

    make views views-check views-check-fails VIEWS_DIR=build/views_dev \
      VIEWS_ODB=.../tsf_final.odb VIEWS_DEF=.../tsf_final.def VIEWS_NETLIST=.../tsf_final.v \
      VIEWS_GDS=.../tsf_final.gds VIEWS_CHAINS=.../scan_chains.txt

The three targets took 75 s together, on four threads.

What was built
--------------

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
---------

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
-----------------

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
-------------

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
-----------

The views' parasitics come from the router's extraction, with the same rules and via
resistances as the route stage. It reads 90.6 pF of wire capacitance where sign-off's
extraction reads 82.5 pF, so flat timing on the views gives +13.5 ps of setup slack at SS
against sign-off's +21.5 ps. The models are therefore somewhat slow. The kit's extraction rules
hold a single corner, so there is one SPEF.

Not checked: the models of TT and FF against flat timing, models of the shift and mbist modes
(none are written), the abstract in another tool than the router, and the GDS beyond its copy.
The ring figures of the integration notes come from two abstracted instances in a wrapper at
SS and FF, a session that is not part of the check.
