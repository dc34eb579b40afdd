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

Surviving mutants
-----------------

The mutants check of the last sign-off of the frozen RTL's layout, whose output lies in
``/var/cache/tsf-signoff/signoff/tsf``, caught 28 of 30 mutants over all modules and 18 of 20 in
control logic, and proved one more equivalent. Its four
survivors each change a behaviour at the ports that no run looked at, so none of them is
equivalent. Each now has a check at the ports, taken from the Interlaken-TSF interface document
and judged by the reference model or by the bench's own comparison.

.. list-table::
   :header-rows: 1
   :widths: 8 22 35 35

   * - Mutant
     - Change
     - What it breaks at the ports
     - Check that catches it
   * - 11
     - ``write_access`` inverted in the clear of ``count_high`` (``tsf_regs.sv:186``)
     - While the last address taken is CACHE_RETRIES, that counter is cleared in every cycle
       without a write. The first read is right, and a second read returns 0.
     - Every register check reads each counter twice in a row, and both reads must give the
       model's count.
   * - 22
     - ``!stage_data[2][DONE_BIT]`` stuck at 1 in ``start`` (``tsf_ring_node.sv:84``)
     - The node serves a packet that another node has already served, which keeps hop count 0
       and ``done`` high. A passing read leaves with this node's register in its data flit, and
       a passing write takes effect here.
     - In ``ring_reset``, a served read of ID with the data flit 5A5A must pass unchanged. SNOOPS
       is then read, and must not have been cleared by the served write to it sent before.
   * - 91
     - ``|(victim_sharers & core_active)`` stuck at 1 in ``needs_victim`` of bank 0
       (``tsf_bank.sv:428``)
     - An eviction in bank 0 of a line that only inactive cores hold takes a back-invalidate
       entry, and with all 15 entries busy the CACHE is retried. The walker protocol retries
       only an eviction of a line that active cores hold.
     - In ``inactive``, core 2 alone fills an empty set of bank 0 and then goes inactive, while
       core 1 holds all 15 entries. A CACHE of core 4 into that set must not be retried.
   * - 98
     - ``serving`` inverted in the multiplexer of ``ack_rdata[15:8]`` (``tsf_regs.sv:110``)
     - The high byte of a read's answer follows the register until the ring node takes it,
       while the low byte is taken when the read is served. A counter that passes a multiple of
       256 in between reads 256 too high.
     - In ``ring_reset``, SNOOPS is read while it counts every cycle, and each read must lie
       between the counts when its header entered the node and when it left.

Mutant 98 needs the wrap of the low byte to fall between the two samples, which no run did by
chance. The phase "SNOOPS read while it counts every cycle" accepts a snoop in every cycle and
holds back up to 9 snoops before each read, so that the low byte wraps in turn on every cycle
from 8 before the header enters the node to 80 after, when it leaves. The window opens 8 cycles
early because the register follows the model's count by a few cycles. The phase takes 89 reads
and about 23,000 cycles, and ``ring_reset`` now runs in about 1.4 s. The same comparison also
catches any read that takes its two bytes from different cycles, whatever the moment of the
access within the window.

You can repeat each mutant on a patched copy of the RTL with::

    make bench-mutant MUTANT=tests/cases/mutant_91_inactive_victim.patch BENCH_DIR=build/verif/mutants

The target copies ``rtl/`` under the bench folder, applies the patch, and passes only when some
run fails. The sign-off describes each mutant by the signal it was found in, which does not
always say which instance or bits change, so each patch was matched to the sign-off's own run of
the mutant:

- Mutant 11 inverts ``write_access`` in the clear of counter 3 (CACHE_RETRIES) only, for all
  three of its registers. The sign-off's run reads CACHE_RETRIES as 0 on the second read and
  every other counter right. The first form of the patch cleared the high byte of all seven
  counters and failed on the second read of SNOOPS instead.
- Mutant 91 gets a parameter, so that only bank 0 changes.
- Mutant 98 changes the multiplexer of the high byte alone. The first form of the patch changed
  both bytes, and was caught only by the read whose wrap fell 62 cycles after the header entered
  (17920 against 18106..18194).

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Runs that fail on the patched copy
     - First error
   * - 11
     - ``workload``, ``mbist``, ``ring_reset``, ``inactive``, ``directed``, ``backpressure``,
       both ``random``
     - ``register CACHE_RETRIES read again reads 0, expected 390..390`` (``backpressure``)
   * - 22
     - ``ring_reset``
     - ``ring flit 5a5a leaves as 75f1``
   * - 91
     - ``inactive``
     - ``CACHE evicting line 310000410, held only by inactive core 2, was retried``, with the
       model's ``retry 1, expected 0`` on the same CACHE
   * - 98
     - ``ring_reset``
     - ``SNOOPS reads 12031 with its low byte wrapping 37 cycles after the header entered,
       expected 11731..11819``, and the same on the wraps up to 61 cycles after entry (25 reads)

On the unchanged RTL every run passes (``make bench BENCH_DIR=build/verif/bench``). The runs of
``latency``, ``mbist_stuck`` and ``core_reset`` do not catch mutant 11, because CACHE_RETRIES
reads 0 at each of their register checks.

The sign-off subset was then run on commit ``d1ae01d``, whose bench is the one described here::

    signoff run signoff/tsf.toml --only bench,coverage,mutants -j 4 --out build/verif/signoff

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - Last sign-off
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 11, 22, 91, 98
   * - ``build/verif/signoff``
     - 30 of 30 (100%)
     - 20 of 20 (100%)
     - none

The draw did not change. All 51 rows of ``mutants/mutants.csv`` have the same numbers, draws and
changes in both runs, and mutant 10 is still proved equivalent. The sign-off's runs of mutants 11,
22, 91 and 98 failed in ``backpressure``, ``ring_reset``, ``inactive`` and ``ring_reset`` with the
errors in the table above. Their counts differ slightly (CACHE_RETRIES 401 against 390, and line
310000010 against 310000410), because the sign-off runs the bench with random initial values
(``+verilator+rand+reset+1``) and ``make bench`` does not. In that run the bench passed in 191 s,
coverage stayed at 100% of 943 lines and 303 branches in 195 s, and the mutants check took 338 s.
Some other mutants are now reported against other runs than before, and each of them is still
caught.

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

The checks for the four survivors have not been run on a netlist either, because the sign-off
subset left out gatesim. The interface document does not say in which cycle of an access a
register is read. The SNOOPS window therefore runs from the header's entry into the node to its
exit, the widest reading of "the node performs the access", and a read that is right at any
moment of it passes.

After an ended BIST run, MBIST_CYCLES shows the cycles of that run while
MBIST_FAIL reads 0. The interface does not say what either register reads after such a run, so
the testbench does not check them.
