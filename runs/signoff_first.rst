First whole sign-off
====================

The first GDS of the block went through the whole sign-off run, ``signoff run signoff/tsf.toml
-j 8``, in 31 minutes. It used the synthesized netlist with sha256
``287d37b7a67a0c7a14cd67f61b30858283f4339c8041d589a8598d714f2165f2`` and the layout of
``runs/routing.rst`` before its last fixes. The verdict was ``SIGNOFF FAIL``. Placement, grid,
routing, LVS, equivalence, macros, parasitics, corners, clocks, SDC, constraints and exceptions
passed. The layout's own failures were three (slack, electrical and DRC), and a second whole run
after the fixes below leaves DRC alone of them. The other failures come from the RTL, the
testbench, the netlist, the sign-off configuration and its record. Those still open stand in
``signoff/pending``.

Timing figures of the first run, in ns:

=======  ==============  ==============  ==============
Mode     SS setup, hold  TT setup, hold  FF setup, hold
=======  ==============  ==============  ==============
func     0.056, 0.018    0.167, 0.018    0.224, 0.009
shift    1.439, 0.018    1.518, 0.018    1.559, 0.009
mbist    0.056, 0.018    0.167, 0.003    0.224, -0.015
=======  ==============  ==============  ==============

The clock latency at the registers read 230 ps at SS, with 45 ps of skew, 24 ps of port skew and
a clock slew of 46 ps.

Hold in mbist mode
------------------

::

    fail hold/mbist/FF: -0.014964 ns (at least 0),
      gen_bank[1].u_bank.gen_way[0].u_collar.bist_addr[1]$_DFF_P_/QN to
      gen_bank[1].u_bank.gen_way[0].u_collar.u_sram.u_macro/addr_in[1]; 97 of 24069 endpoints miss

The flow repaired func and shift only. In mbist mode the collar multiplexers select the BIST
registers, whose paths into the SRAM pins are short and need about 50 ps of hold at every corner,
so 97 of them missed at the fast corner. The clock tree and routing stages now time all three
modes at both corners, six scenes in one session, and repair hold in each.

Slew on constant nets
---------------------

::

    fail slew/func/SS: 32 pins over; worst
      gen_bank[3].u_bank.gen_way[2].u_collar.u_bypass_gate.u_cell/ENA 0.4556 ns (at most 0.32)

The same 32 pins failed in every mode at SS. They lie on nets that ``test_mode`` and
``mbist_mode`` drive, directly (the collar bypass gates, the reset mux) or through the ring clock
select, under case analysis in every mode. The timer gives a constant net no slew, so the flow's
repair never saw them, while sign-off holds them to the limits. The repair of slew and load now
runs once with the test pins free of case analysis and with the ports under case analysis
buffered too. A second attempt, with only the port nets buffered, still left 16 pins behind the
ring clock select at 0.374 ns.

Port buffers
------------

::

    fail port_buffers: 245 ports meet logic with no buffer or pad between:
      ack_valid[0], ack_valid[3], ack_valid[4], ack_valid[5], ack_valid[6] and 240 more

The placement flow buffers no port. The clock tree stage now puts a buffer on every data port
before the tree is built (426 inputs and 421 outputs). The clock inputs and the ports under case
analysis are left out. ``scan_en`` already drives its buffer tree.

DRC on M7
---------

::

    fail rule/M7.W.2: 2073 of 'Max. horizontal width of M7 : 640nm' at (14.61, 55.89) in tsf,
      (17.41, 56.16) in tsf, (14.61, 56.43) in tsf and 2070 more; stock blocks have none

Every marker is the M7 landing of a via stack from the M2 rails to the M9 straps
(``via6_7_1600_54_1_14_114_114``). The landing is 1.514 um wide across a vertical layer whose
widest wire is 0.64 um. The same stacks also break M5.W.2, which stock blocks break too and which
is not judged. The fix belongs to the power grid stage (``flow/2_pdn.tcl``). Giving the M2 to M9
connection ``-max_columns 5``, ``-max_rows 5``, ``-split_cuts {M7 0.228}`` or
``-min_width_layers {M7}`` left all 3,520 landings at 1.514 um in trials, so none of these is in
the flow.

Scan output crossing
--------------------

::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring.stage_data[0][15] (clk_ring)
      to scan_out[12] (clk_core)

Chain 12 ends on a ring register, and in the func and mbist modes the constraints give
``scan_out`` an output delay on ``clk_core`` (with a false path), so the crossing check sees a
path from the ring domain to a core port. In shift mode the ring registers run on ``clk_core`` and
the hop is an ordinary one. This failed in both runs. The sign-off configuration now lists
the path as a crossing of kind ``other`` with its reason, which no run has judged yet.

Unread snoop bits
-----------------

::

    fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input":
      snp_data[0], snp_data[1], snp_data[2], snp_data[3], snp_data[4] and 1 more

These are ``address[5:0]`` of the snoop port, the byte offset within a line, which the filter
never reads. The interface documents the line as ``address[39:6]``. This failed in both
runs, and the sign-off configuration now allows the six bits with that reason, which no run has
judged yet.

Testbench, netlist and RTL
--------------------------

In the first run the workload test failed on the RTL (``snp_ready fell during the workload`` at
cycle 17,892), so bench, coverage, mutants, gate-level simulation, power, IR drop and the goals
failed or could not run. In the second run, with the testbench and RTL of that time, the RTL
passed and the gate-level runs failed on the older netlist (below). The RTL check failed in both
(3,634 and 5,276 registers whose next states differ). None of this comes from the layout, and
each needs the block synthesized again from the current RTL before it can be judged.

The record check fails in both runs because ``runs/signoff.csv`` has no row for the block, which
only a run with ``--record`` writes.

Results
-------

Figures of the second whole run, on the layout of ``runs/routing.rst``:

==============================  ============  ============
Figure                          First run     Second run
==============================  ============  ============
Worst setup slack (func SS)     +55.6 ps      +40.8 ps
Worst hold slack                -15.0 ps      +6.1 ps
Hold misses (mbist FF)          97            0
Pins over the slew limit (SS)   32            0
Ports without a buffer          245           0
M7.W.2 markers                  2,073         2,062
Router violations               0             0
==============================  ============  ============

In the second run the clock latency at the registers read 228 ps at SS, with 38 ps of skew, 19 ps
of port skew and a clock slew of 44 ps. The hold slack of 6.1 ps is the same in all three modes at
FF. The deck samples other windows in each run, so the M7.W.2 count moves a little with no change
in the grid.

The testbench changed between the two runs, and so did the RTL while the second one ran. The
second run's bench and goals passed on the RTL (one snoop and one fill a cycle, 7 cycles from
snoop to invalidate, 5,124 cycles of memory BIST). Its gate-level simulations failed at cycle 316,
where the netlist sends the reset flush-all as kind 2 and the RTL as kind 3, and the RTL check
found registers and macro inputs that differ. The synthesized netlist predates that RTL. Power and
IR drop were not judged in either run, because the workload failed on the final netlist before it
gave the activity. The KLayout deck ran on 56 of the die's 280 windows of 10 um.
