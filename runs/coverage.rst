Coverage of the RTL by the testbench
====================================

The sign-off coverage check builds the RTL with line and branch coverage, runs the eleven runs
of the testbench and merges them. Every module counts once, whatever its number of instances,
and both figures must reach 90%. You can repeat it with::

    signoff run signoff/tsf.toml --only coverage -j 4 --out build/coverage_check

It takes about 80 s with four jobs. The uncovered lines and branches are listed in
``coverage/uncovered.txt`` of the output folder.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - Lines
     - Branches
     - Uncovered entries
   * - Before the additions below
     - 98.83% (932 of 943)
     - 99.01% (300 of 303)
     - 4
   * - With the additions
     - 100% (943 of 943)
     - 100% (303 of 303)
     - 0

The first run already passed. It left these four entries::

    rtl/tsf_bank.sv:398          tsf_bank          elsif      end else if (|error) begin
    rtl/tsf_mbist_collar.sv:111  tsf_mbist_collar  block      always_ff @(posedge bypass_clk) begin
    rtl/tsf_mbist_collar.sv:116  tsf_mbist_collar  cond_then  assign func_rdata = test_mode ? bypass : macro_rdata;
    rtl/tsf_mbist_ctrl.sv:87     tsf_mbist_ctrl    elsif      end else if (busy && !mbist_active) begin

Each of them can be reached through the ports under the Interlaken-TSF interface document, so
each got stimulus in an existing run, with a check at the ports. No ``[[coverage.exclude]]``
entry was needed, and the configuration has none. The check also reports one point in a constant
function or in code that the parameters switch off, which it does not count.

Additions to the testbench
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Entry
     - Run
     - Stimulus and check
   * - ``tsf_bank.sv:398``
     - ``+test=directed``
     - Phase R13 now also injects wrong parity into a line of bank 2 and then sends a CACHE of
       another line of the same set from a second core. The CACHE must be retried, and the
       flush-all must be busy when its response arrives. The reference model checks the retry,
       the flush-all of kind 2 and the PARITY_ERRORS count.
   * - ``tsf_mbist_ctrl.sv:87``
     - ``+test=mbist``
     - Before the BIST run that is checked, a run is started and ``mbist_mode`` is lowered while
       STATUS still reads it as running. The ports must open after the sweep and the kind 3
       flush-all, and STATUS must then read ready with bits 3 to 5 low. The following complete
       run must pass with MBIST_FAIL at 0, which also shows that the start clears the collar
       fail bits that the ended run may have left.
   * - ``tsf_mbist_collar.sv:111``, ``:116``
     - ``+test=ring_reset``
     - With both resets held, ``test_mode`` is raised in a cycle where both clocks are low. The
       ring node then runs on ``clk_core`` and its reset pin bypasses the synchronizer. Three
       passing packets (hop count 5 with ``done`` low, ``done`` high, and hop count 63 with
       ``done`` low) must leave exactly eight ``clk_core`` cycles after they entered, with the
       hop count decremented where ``done`` is low. The block then leaves ``test_mode`` in reset,
       powers up, answers an ID read and carries 300 cycles of random traffic.

While ``test_mode`` is high the ring engine of the testbench stands still, and the phase drives
the ring pins from the ``clk_core`` engine. Each new check was seen to fail once on a changed
testbench: with the ring delay expected one cycle early, with the parity injection left out, and
with the ended BIST run expected to be still running.

The bench still has eleven runs and checks only the ports. ``make bench`` passes every run:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
   * - ``+test=directed``
     - 9,893
     - 10,073
   * - ``+test=mbist``
     - 10,603
     - 11,183
   * - ``+test=ring_reset``
     - 4,593
     - 5,443

The other runs are unchanged. All eleven runs together took 9.3 s before and 8.8 s after on a
loaded machine, with the workload at about 5.6 s. The difference is within the load's noise.

What stays open
---------------

Nothing in the RTL is left uncovered. The ``test_mode`` phase holds ``scan_en`` low, so it
exercises the clock multiplexer, the reset bypass and the collar bypass in capture, not the
scan chains.

The additions have not been run on a netlist of the current RTL. The synthesized netlist that
was at hand predates the reset flush-all of kind 3 and fails every run on that account. On it,
from two random starts, the ``test_mode`` phase passed its own checks. The ended BIST run showed
the ports open four cycles after the fall of ``mbist_mode``, before the flush-all was
acknowledged, which the same netlist also does after the second fall in the unchanged part of
the run. Gate-level simulation must be repeated once the netlists are rebuilt.

After an ended BIST run, MBIST_CYCLES shows the cycles of that run while
MBIST_FAIL reads 0. The interface does not say what either register reads after such a run, so
the testbench does not check them.
