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

Draws at seeds 2 to 6
---------------------

The sign-off's mutant check takes another draw of 30 mutants over all modules and 20 in control
logic with ``--seed``. Five draws on ``signoff/tsf.toml``, at seeds 2 to 6, were run on the
committed bench and again after the additions below, each into its own folder. You can repeat one
with::

    signoff run signoff/tsf.toml --only mutants --seed 3 -j 3 --out build/mutants_tsf_seed3

A draw takes five to seven minutes with three jobs. The draw at seed 6 before the additions was
run from a copy of the sources of commit ``6c99079``, because ``tb/`` already held part of the
additions at that time. A first attempt on the working tree stopped at the check with no mutant
on, with the unfinished ``directed`` run failing, and its figures are not used.

.. list-table::
   :header-rows: 1

   * - Seed
     - Before, all modules
     - Before, control logic
     - After, all modules
     - After, control logic
     - Folders
   * - 2
     - 26 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20
     - ``build/mutants_tsf_seed2``, ``build/mutants_tsf_seed2_after``
   * - 3
     - 25 of 30 (below the bar)
     - 20 of 20
     - 29 of 30
     - 20 of 20
     - ``build/mutants_tsf_seed3``, ``build/mutants_tsf_seed3_after``
   * - 4
     - 26 of 30
     - 19 of 20
     - 28 of 30
     - 18 of 20
     - ``build/mutants_tsf_seed4``, ``build/mutants_tsf_seed4_after``
   * - 5
     - 24 of 30 (below the bar)
     - 19 of 20
     - 30 of 30
     - 20 of 20
     - ``build/mutants_tsf_seed5``, ``build/mutants_tsf_seed5_after``
   * - 6
     - 27 of 30
     - 20 of 20
     - 28 of 30
     - 20 of 20
     - ``build/mutants_tsf_seed6``, ``build/mutants_tsf_seed6_after``
   * - default
     - 30 of 30 (``build/verif/signoff``, above)
     - 20 of 20
     - 30 of 30
     - 20 of 20
     - ``build/mutants_tsf_default_after``

Every draw after the additions passed both bars. Each holds the mutants that it held before, with
the same numbers and changes, and differs only in the replacements for mutants that a proof
decided. The default draw is the one of ``build/verif/signoff`` above, and mutant 10 is still proved
equivalent in it. The survivors after the additions are the five listed below and, at seed 4,
mutants 27 and 90. The sign-off proved those two equivalent in the draw before and drew a caught
mutant in place of each. In the draw after, the proof of each reached its limit of frames
undecided, so both counted as survivors, which is why seed 4 shows 18 of 20 in control logic after
and 19 of 20 before. Both are listed with the others.

The five draws before the additions left 24 survivors, 22 over all modules and 2 in control
logic. Nineteen of them change a behaviour at the ports that no run looked at, and each now has a
check, taken from the Interlaken-TSF interface document and judged by the reference model or by
the bench's own comparison. Mutant 18 of seed 6 makes the same change as mutant 18 of seed 5, at
the inverter's input instead of the multiplexer's, so the table has 18 rows. Five stay listed
(section "Survivors that stay listed"). A mutant is named by seed and number, 3/23 being mutant 23
of the draw at seed 3.

.. list-table::
   :header-rows: 1
   :widths: 8 24 34 34

   * - Mutant
     - Change
     - What it breaks at the ports
     - Check that catches it
   * - 2/1
     - ``inject_take`` stuck at 0 in the word of write-queue slot 6 of bank 0
       (``tsf_bank.sv:474``)
     - An INJECT_PARITY whose write lands on that slot is stored with good parity. No error is
       found, no flush-all of kind 2 starts and PARITY_ERRORS does not count it.
     - In ``directed``, 16 rounds in each bank plant an error and push exactly three entries, so
       the planted write lands on every slot of the queue in turn.
   * - 2/14
     - Bit 5 of the skid register of core 3's fill port stuck at 0 (``tsf_fill_port.sv:114``)
     - A CACHE that waits in the skid loses bit 5 of its line, no longer matches its READ and is
       retried.
     - In ``backpressure``, each port takes two CACHEs back to back while a snoop launches into
       the first one's bank in every cycle. ``fill_ready`` must fall, and both must be recorded.
       The two rounds of a port carry complementary lines and walks.
   * - 2/23
     - The carry above slot 10 inverted where bank 2 picks the queued write of way 2 once the
       queue has wrapped (``tsf_bank.sv:93``)
     - A lookup whose set has writes of way 2 only in the older part of the queue, at slot 9 or
       below, reads way 2 as empty. A CACHE then takes that way without an eviction.
     - In ``directed``, all cores send CACHEs into four sets of one bank, so the queue stays full
       and wraps. Snoops of every line left in those sets follow, in each bank.
   * - 2/24
     - Bit 23 of waiting register 2's line stuck at 0 where the oldest waiting snoop is selected
       (``tsf_shootdown.sv:260``)
     - A snoop that waited in register 2 sends its line shootdowns with line bit 23 cleared.
     - In ``core_reset``, 16 snoop hits wait behind 16 entries that core 2 holds, and move into
       the entries one at a time. Their lines repeat three patterns of complementary bits.
   * - 3/9
     - For core 2, the arbiter checks the queue credit of bank ``line[0]`` instead of
       ``line[1:0]`` (``tsf_fill_arb.sv:50``)
     - CACHEs of core 2 are launched into bank 2 or 3 while its write queue is full. Back to back,
       they overflow it, and queued writes are lost.
     - In ``directed``, a second pass spreads new lines over 16 sets, and each core in turn sends
       the CACHEs of all six walks back to back into the full queue.
   * - 3/21
     - Bit 5 of waiting register 1's dependencies inverted in its done flag
       (``tsf_shootdown.sv:400``)
     - A snoop in register 1 that waits only for back-invalidate 5 counts as done at once, and its
       completion leaves before the acknowledge.
     - In ``core_reset``, 15 evictions of lines of core 1 busy every victim entry while core 1
       takes no invalidate. Core 2 holds the first k entries, and the snoops of the evicted lines
       take the others and the waiting registers. Core 2 then acknowledges, and core 1 takes one
       back-invalidate every 21 cycles. Each completion must follow its own victim's acknowledge.
       The rounds run k from 0 to 15, and four more with all sixteen entries held.
   * - 3/23
     - Bit 3 of core 4's acknowledge stuck at 0 where it is matched with shootdown entry 1
       (``tsf_shootdown.sv:112``)
     - Core 4's acknowledge of entry 9 also counts for entry 1, so a snoop of entry 1 completes
       before core 4 has acknowledged it.
     - In ``backpressure``, each core takes the entries whose bit b is 1 first and the others
       later, for b from 0 to 3, then all sixteen in order. It spaces its acknowledges 20 cycles
       apart, so a completion that left on another entry's acknowledge leaves before its own.
   * - 3/28
     - Bit 12 of waiting register 0's dependencies stuck at 0 (``tsf_shootdown.sv:391``)
     - A snoop in register 0 that waits for back-invalidate 12 loses the dependency and completes
       before the acknowledge.
     - The ``core_reset`` phase of 3/21.
   * - 4/5
     - PARITY_ERRORS keeps its high byte on a write (``tsf_regs.sv:182``)
     - A write clears PARITY_ERRORS only while it reads below 256.
     - In ``directed``, planted errors in every way raise PARITY_ERRORS past 255 before the phase
       that clears every counter by a write.
   * - 4/22
     - The reset of ``waiting_busy`` lost (``tsf_shootdown.sv:372``)
     - After a core reset with snoops waiting, the waiting registers still count as busy. The
       count of free entries then rises above 20, and the port takes snoops that get no
       shootdown.
     - In ``core_reset``, the core is reset with snoops in the waiting registers, and 24 snoop
       hits then wait for one core that holds back its invalidates.
   * - 4/23
     - Bit 1 of entry 1's dependencies stuck at 0 after it is loaded (``tsf_shootdown.sv:295``)
     - A snoop in entry 1 that waits for back-invalidate 1 completes before the acknowledge.
     - The ``core_reset`` phase of 3/21, round k = 0.
   * - 5/8
     - The reset of ``fill_rsp_valid`` of core 0 lost (``tsf_fill_port.sv:144``)
     - After a core reset of two cycles, a response that was on its way leaves in the first cycle
       after the pin rose, for a CACHE accepted before the reset.
     - In ``core_reset``, every core's CACHE is accepted 0 to 13 cycles before a reset of two
       cycles. No CACHE may get a response.
   * - 5/12
     - ``mbist_fall`` no longer waits for the fall of ``mbist_active`` (``tsf_init_ctrl.sv:30``)
     - While ``mbist_mode`` is high, the initialization restarts its sweep in every cycle, and
       STATUS shows the sweep running.
     - In ``mbist`` and ``mbist_stuck``, every STATUS read with ``mbist_mode`` high must show no
       sweep and no flush-all.
   * - 5/13
     - ``busy`` of the ring node no longer includes ``req`` (``tsf_ring_node.sv:83``)
     - A packet that follows another closely starts an access while the first one is in flight,
       and is reported done with the first one's register.
     - In ``ring_reset``, two reads are sent 2 to 9 ring cycles apart. A read that the node
       reports done must carry its own register.
   * - 5/18, 6/18
     - ``test_mode_n`` of the ring reset synchronizer stuck at 1 (``tsf_reset_sync.sv:28``, and
       the inverter's input at line 23)
     - In ``test_mode`` the ring reset follows the pin or its synchronized copy, so a ring reset
       of one cycle is lost and the packet in the node leaves.
     - In ``ring_reset``, the ``test_mode`` phase resets the ring for one ``clk_core`` cycle
       while a packet is in the node. Nothing may leave, and the next packet must pass.
   * - 5/24
     - Entry 4's line takes the cycle-4 snoop's line also when a waiting snoop moves in
       (``tsf_shootdown.sv:348``)
     - A snoop that moves into entry 4 sends its line shootdowns with the wrong line.
     - The ``core_reset`` phase of 2/24, which moves a waiting snoop into every entry.
   * - 5/26
     - ``!push_ahead2`` inverted in ``read_macro`` of way 1 of bank 3 (``tsf_bank.sv:316``)
     - A word of way 1 of bank 3 read from the macro is not checked, so an error there is never
       found.
     - The ``directed`` phase of 4/5, in which a filler takes each cleared way, so the errors of
       a set fall on ways 0 to 3 in turn.
   * - 5/104
     - ``!rst_n`` lost in the clear of ``fill_ready`` of core 1 (``tsf_fill_port.sv:122``)
     - After a core reset of two cycles, ``fill_ready`` of core 1 is high during the sweep.
     - The ``core_reset`` phase of 5/8, with the bench's check that no ready rises before the
       flush-all is acknowledged.

Each mutant is a patch in ``tests/cases/``, named after its number and seed, for example
``mutant_23_seed3_ack_entry.patch``. You can repeat one with::

    make bench-mutant MUTANT=tests/cases/mutant_23_seed3_ack_entry.patch BENCH_DIR=build/mut_dev/bench

The patches were written from the sign-off's description and, where it names a net of Yosys's
netlist, from ``mutants/mutated.v`` of the draw, which shows the instance and bit. They change one
instance through a parameter where the RTL has several.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Mutant
     - Runs that fail
     - First error
   * - 2/1
     - ``directed``
     - ``completion txn 80 (accepted at edge 4604) in cycle 4640, earliest allowed
       4611686018427387903``, the model still waiting for the flush-all of the planted error
   * - 2/14
     - ``backpressure``, ``core_reset``
     - ``core 3 walk 5 CACHE of line 32aaaaaaa (...): retry 1, expected 0``
   * - 2/23
     - ``directed``
     - ``core 3 received an unexpected invalidate: kind 1 entry 0 line 2b00773c2``
   * - 2/24
     - ``core_reset``
     - ``core 3 received an unexpected invalidate: kind 0 entry 0 line 2aa2aaaaa``
   * - 3/9
     - ``directed``
     - ``core 3 received an unexpected invalidate: kind 1 entry 0 line 2b02543c2``
   * - 3/21
     - ``core_reset``
     - ``completion txn 51 (accepted at edge 20672) in cycle 20861, earliest allowed
       4611686018427387903``
   * - 3/23
     - ``backpressure``
     - ``completion txn b4 (accepted at edge 18956) in cycle 19191, earliest allowed
       4611686018427387903``, and ``while core 4 still holds it``
   * - 3/28
     - ``core_reset``
     - ``completion txn 8c (accepted at edge 15495) in cycle 15824, earliest allowed
       4611686018427387903``
   * - 4/5
     - ``directed``
     - ``counter 15 reads 256 after a write``
   * - 4/22
     - ``core_reset``
     - ``traffic still outstanding 2000 cycles after the stimulus stopped``, then ``shootdown ...
       never delivered to cores 00000010``
   * - 4/23
     - ``core_reset``
     - ``completion txn 12 (accepted at edge 11764) in cycle 11873, earliest allowed
       4611686018427387903``
   * - 5/8
     - ``core_reset``
     - ``core 0 response for walk 0, which has no CACHE outstanding``
   * - 5/12
     - ``mbist``, ``mbist_stuck``
     - ``STATUS 0002 with mbist_mode high before the BIST start, expected no sweep, flush-all or
       BIST``
   * - 5/13
     - ``ring_reset``
     - ``read of register 3f sent 0 ring cycles after a read of 00 returned 75f1``
   * - 5/18
     - ``ring_reset``
     - ``test_mode: ring flit 1210 leaves in cycle 8, after a ring reset of one cycle``
   * - 5/24
     - ``core_reset``, ``random +seed=1``
     - ``core 3 received an unexpected invalidate: kind 0 entry 4 line 000000000``
   * - 5/26
     - ``directed``
     - ``completion txn c7 (accepted at edge 16752) in cycle 16788, earliest allowed
       4611686018427387903``
   * - 5/104
     - ``core_reset``
     - ``snp_ready 0, fill_ready 00000010 before every active core acknowledged the init
       flush-all``

``make bench-mutant`` keeps the RTL's assertions, which the sign-off's mutant check leaves out.
For 3/9 and 4/22 an assertion fails first (``tsf_bank.sv:509`` and ``tsf_shootdown.sv:619``), so
both were also run on copies of the patched RTL with every ``assert property`` line removed, and
the errors given above for them come from those runs. No other mutant of the table trips an
assertion.

Four checks were changed after their first form let a mutant pass. The acknowledge order caught
3/23 only once the acknowledges were spaced, because a completion that leaves early otherwise
waits for the older ones. The victim phase caught 3/21 and 3/28 only once core 2 acknowledged
before the victims were released, for the same reason. The errors of a set fell only on way 0 until
a filler took each cleared way (5/26), and the CACHE stream overflowed the queue only together with
a drain, which loses nothing, until one core sent six CACHEs back to back (3/9). The table gives
the runs of the final bench for 2/1, 3/9, 4/22 and 5/26. The others were run on the bench before
its last three changes (the fillers, the back-to-back CACHEs and the snoops held back after the
reset), which added phases and removed no check. The draws after the additions ran on the final
bench, those at seeds 2 and 3 before an edit of one comment in ``tb/tsf_tb.sv``.

Survivors that stay listed
~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 3/1, 4/3, 4/105, 6/11 and 6/26 were run with ``make bench-mutant`` on the bench before its
last three changes, and every run passed. The draws after the additions ran all seven on the final
bench. No proof was made here for any of them.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Reason
   * - 3/1
     - Bit 1 of the reset value of the ``core_active`` synchronizer inverted (``tsf_sync.sv:15``)
     - ``active[1]`` reads 1 in reset and in the first cycle after it. Every register that this
       feeds is held in reset then, or loads a value that is read only under a valid bit that is
       reset (the waiting registers' sharers). No output can differ, but the argument was not
       proved, and a proof of one cycle fails on those unread registers.
   * - 4/3
     - ``cmd_ce`` stuck at 1 into ``bist_ce`` of the collar of bank 0, way 1
       (``tsf_mbist_collar.sv:47``)
     - The macro is read at the BIST address in every cycle with ``mbist_mode`` high. The BIST
       compare is enabled only in the cycle after an issued read, and the functional read
       register loads only with a lookup, which ``mbist_mode`` keeps out. A lookup in flight when
       ``mbist_mode`` rises reads an undefined word in both designs, and the interface makes the
       pin static.
   * - 4/105
     - The reset of ``cycles_high`` in the BIST controller lost (``tsf_mbist_ctrl.sv:176``)
     - After ``rst_core_n``, MBIST_CYCLES keeps the high byte of the last run. The interface does
       not say what MBIST_CYCLES or MBIST_FAIL read after a core reset, so no check at the ports
       can be taken from it.
   * - 6/11
     - The clock of entry 15's clock gate inverted (``tsf_clock_gate.sv:10``)
     - Entry 15's line, count and slot load half a cycle early, at the falling edge. They load
       only while the entry is free and are read only while it is busy, so no output changes in
       simulation.
   * - 4/27
     - ``rst_n`` stuck at 1 in ``!rst_n``, in the clear of the walk tracker's ``armed``
       (``tsf_walk_tracker.sv:66``)
     - Proved equivalent in the draw before, undecided in the draw after. The same clear also
       acts on ``!core_active[c]``, and the synchronized ``core_active`` reads 0 in every reset
       cycle.
   * - 4/90
     - ``!skid_valid`` stuck at 0 in ``skid_load`` of core 6's fill port (``tsf_fill_port.sv:94``)
     - Proved equivalent in the draw before, undecided in the draw after. The skid then also loads
       when the CACHE goes straight to the port register, and ``skid_valid`` stays low, so the
       value is never read.
   * - 6/26
     - ``launched[0]`` stuck at 1 in the snoop pipe's count of snoops in flight
       (``tsf_snoop_pipe.sv:113``)
     - ``snp_ready`` falls one snoop earlier when the shootdown entries and waiting registers are
       nearly full. The interface gives no number of snoops that the port takes before it
       applies back-pressure.

Additions to the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench still has eleven runs and checks only the ports. The new phases are these:

- ``directed``: INJECT_PARITY on every write-queue slot of each bank, parity errors in every way
  until PARITY_ERRORS passes 255, and the CACHE stream of four and then 16 sets in each bank.
- ``backpressure``: a CACHE in each port's skid, and acknowledges of every shootdown entry out of
  entry order. The phases run after the random traffic with ``inv_ready`` and ``cpl_ready`` at
  100%.
- ``core_reset``: core resets of two cycles after the CACHEs of every core, snoops waiting for
  back-invalidates in every entry and waiting register, waiting snoops moving into every entry,
  and a core reset with snoops in the waiting registers.
- ``ring_reset``: two reads close together, and a ring reset of one cycle in ``test_mode``.
- ``mbist``: STATUS with ``mbist_mode`` high.

The bench keeps a spacing of acknowledges per core, ``ack_gap``, which is 1 except in the
acknowledge-order phase. The watchdogs of ``directed``, ``backpressure`` and ``core_reset`` were
raised to 100,000, 60,000 and 40,000 cycles. ``make bench BENCH_DIR=build/mut_dev/bench`` passes
every run:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
   * - ``+test=directed``
     - 11,463
     - 57,723
   * - ``+test=backpressure``
     - 7,213
     - 29,623
   * - ``+test=core_reset``
     - 8,883
     - 29,053
   * - ``+test=ring_reset``
     - 29,583
     - 34,893
   * - ``+test=mbist``
     - 11,883
     - 11,983
   * - ``+test=mbist_stuck``
     - 13,893
     - 13,993

The cycles before come from the sign-off's runs of the committed bench in the draw at seed 2
(``mutants/bench0``, with random initial values), and those after from ``make bench``. The other
runs are unchanged. All eleven runs together took 9.5 s, with the workload at 3.5 s. The
sign-off subset ``signoff run signoff/tsf.toml --only lock,design,bench,coverage -j 3 --out
build/mut_dev_signoff`` passed, with coverage at 100% of lines and branches.

``make error_log-sources`` applies ``eco/error_log/bench.patch`` unchanged, with offsets and no
fuzz, and ``make error_log-bench`` passes its twelve runs. The patch of release 1.2 also applies
to the result with offsets only.

What stays open in these draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The five listed survivors above have no proof.
- A core reset shorter than three ``clk_core`` cycles leaves a window after the pin rises in
  which the ready and valid outputs show the last values from before the synchronized reset acts,
  because the pin gates them only while it is low. This was found by reasoning and not probed.
  The interface gives no minimum width for ``rst_core_n``. The new phase uses resets of two
  cycles and samples the ports at the falling edge as the rest of the bench does, so it does not
  see that window.
- The reads close together are sent faster than one packet every eight ring cycles, which the
  interface asks for. The check rests on the rule that a read reported done carries its register.
- None of the additions has been run on a netlist, because gatesim was not part of the subset.

Draws on release 1.2
--------------------

Each draw ran as ``signoff run signoff/tsf_log_clear.toml --only mutants --seed N -j 3 --out
build/mutants_log_clear_seedN`` (seed 1 without ``--seed``), one at a time, first on the bench of
the first version of the patch and before the release 1.0 additions above. Seed 2, the only draw with a survivor in the log, was repeated with
the final bench.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 22 40

   * - Seed
     - All modules
     - Control logic
     - Output folder, time
     - Survivors (number, place, change)
   * - 1
     - 30 of 30
     - 20 of 20
     - ``..._seed1``, 272 s
     - none
   * - 2
     - 30 of 30
     - 19 of 20
     - ``..._seed2``, 381 s
     - 92 ``tsf_regs.sv:185``, ``{command_data_high, command_control} == error_log`` stuck at 1
       in ``log_clear``
   * - 2, again
     - 30 of 30
     - 20 of 20
     - ``..._seed2_after``, 325 s
     - none. 92 is caught by the error_log run.
   * - 3
     - 25 of 30
     - 20 of 20
     - ``..._seed3``, 496 s
     - 1 ``tsf_sync.sv:15``, bit 1 of the reset constant of ``u_active_sync.q``; 9
       ``tsf_fill_arb.sv:50``, ``cache_line[1]`` of port 2 stuck at 0 in ``fill_credit``; 21
       ``tsf_shootdown.sv:400``, ``waiting_dep[21]`` inverted in ``waiting_clear``; 23
       ``tsf_shootdown.sv:112``, bit 3 of core 4's acknowledge entry stuck at 0 in
       ``entry_acked``; 28 ``tsf_shootdown.sv:391``, ``waiting_dep[12]`` stuck at 0
   * - 4
     - 28 of 30
     - 19 of 20
     - ``..._seed4``, 498 s
     - 3 ``tsf_mbist_collar.sv:47``, reset of ``bist_ce`` of bank 0 way 1; 22
       ``tsf_shootdown.sv:372``, the reset condition of ``waiting_busy`` stuck at 1; 105
       ``tsf_mbist_ctrl.sv:176``, the reset condition of ``cycles_high`` stuck at 1
   * - 5
     - 28 of 30
     - 20 of 20
     - ``..._seed5``, 310 s
     - 8 ``tsf_fill_port.sv:144``, the reset condition of port 0's ``fill_rsp_valid``; 26
       ``tsf_bank.sv:319``, ``!push_ahead2[w]`` inverted in ``read_macro`` of bank 3
   * - 6
     - 29 of 30
     - 20 of 20
     - ``..._seed6``, 341 s
     - 11 ``tsf_clock_gate.sv:10``, the clock of ``u_shootdown.gen_entry[15].u_gate`` inverted

The folders are ``build/mutants_log_clear_seedN``. Mutant 92 lets any write clear the log once a
read has set the flag. The blind-write case now writes sixteen values that each differ from the
log in one bit and reads the log afterwards, which catches it and any single bit of the compare.

Seed 3 fell below the bar of 26 of 30. None of the survivors of seeds 3 to 6 lies in the log,
the flag, the clear or the ID. They are the release 1.0 survivors of the same seeds, which the
additions to ``tb/`` above answer, and the draws were repeated once those were in. Draws 4 to 6
also proved 3, 2 and 2 mutants equivalent and set 2 aside, as the CSV files list.

Repeated with the final tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the additions above carried through the two bench patches and the final 1.2 bench, the
draws were repeated on commit ``dbeac23`` (``build/mutants_log_clear_seedN_after``, three jobs,
one at a time). Every draw passes both bars, and every survivor left is one of the release 1.0
survivors listed above with its reason.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 20 42

   * - Seed
     - All modules
     - Control logic
     - Time
     - Survivors
   * - 1
     - 30 of 30
     - 20 of 20
     - 336 s
     - none
   * - 2
     - 30 of 30
     - 20 of 20
     - 325 s
     - none (run on the final 1.2 bench before the last release 1.0 additions)
   * - 3
     - 29 of 30
     - 20 of 20
     - 420 s
     - 1 (listed as 3/1)
   * - 4
     - 29 of 30
     - 19 of 20
     - 530 s
     - 3 and 105 (listed as 4/3 and 4/105)
   * - 5
     - 30 of 30
     - 20 of 20
     - 264 s
     - none
   * - 6
     - 28 of 30
     - 20 of 20
     - 381 s
     - 11 and 26 (listed as 6/11 and 6/26)

Release 1.3
-----------

Proofs of the listed survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make mutant-proofs`` (``tests/proofs.mk``) builds, for each survivor, a miter of the unchanged
RTL of ``rtl/`` and a copy of it with the mutant's change (``tests/cases/mutant_proof_*.patch``),
both read from the RTL itself, with the 16 macros shared by the two tops and every input shared.
It merges equal registers by induction and then asks ABC for a proof at the ports, with 900 s of
wall time for each. The unchanged top against itself must be proved equal, and
``make mutant-proofs-fails`` must find a counterexample for a variant of 4/90 that changes the
value read (``tests/cases/mutant_proof_4_90_skid_load_bad.patch``). The figures come from one
run of the eight cases, two at a time, on 2026-12-22 (``build/proofs``, commit ``6afb2b4``):

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 56

   * - Case
     - Result
     - Time
     - What it shows
   * - unchanged
     - equal
     - 190 s
     - The miter of a top with itself is proved, so the flow can prove.
   * - 4/90, bad variant
     - differ
     - 192 s
     - A counterexample in frame 1, so the flow finds a real difference.
   * - 4/3, ``mbist_mode`` held at 0
     - equal
     - 170 s
     - In the functional mode the mutant is equivalent at the ports.
   * - 4/3, every input free
     - differ
     - 188 s
     - A counterexample in frame 1 with ``mbist_mode`` free. It was not analysed. The reason
       listed above rests on ``mbist_mode`` being static, which the proof does not assume.
   * - 6/11
     - differ
     - 222 s
     - A counterexample in frame 5. It was not analysed, and it may lie in outputs that the
       interface leaves undefined while their valid is low, or in the reset window, which the
       miter does not exclude. The survivor stays listed without a proof.
   * - 3/1
     - undecided
     - 1,077 s
     - No difference in 2 frames before the limit.
   * - 4/27
     - undecided
     - 1,062 s
     - No difference in 4 frames before the limit.
   * - 4/90
     - undecided
     - 1,062 s
     - No difference in 19 frames before the limit.

So ``make mutant-proofs`` fails: of the five survivors, only 4/3 is proved, and only in the
functional mode. 3/1, 4/27 and 4/90 stay listed with their reasons because the proof was not
closed: this run and earlier runs of the same cases on an earlier build, whose logs are not kept
(three of them on 4/90), each ended undecided after 700 s or more. 6/11 and the full 4/3 stay listed with an unanalysed counterexample. The target is
not part of CI. Survivors 4/105 and 6/26 are answered by checks in ``tb/``: the BIST results after
each reset and the snoop credits before ``snp_ready`` falls, taken from the release 1.3 interface
sentences, which the bench of 1.0, 1.1 and 1.2 passes.

Draws on release 1.0 with the new checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks that the release 1.3 interface sentences make possible (MBIST_CYCLES and MBIST_FAIL
after each reset alone, and the number of snoops that ``snp_ready`` takes before it falls) went
into ``tb/``, and the bench of 1.0, 1.1 and 1.2 passes them. The draws before ran on the bench
without them (commit ``a0099ef``), and those after on commit ``6afb2b4``, each as
``signoff run signoff/tsf.toml --only mutants --seed N -j 3 --out build/mutants_after13_seedN``,
two at a time.

.. list-table::
   :header-rows: 1
   :widths: 8 16 16 12 48

   * - Seed
     - All, before / after
     - Control, before / after
     - Time after
     - Survivors after
   * - 1
     - 30 / 27 of 30
     - 20 / 20 of 20
     - 522 s
     - 10 ``tsf_mbist_collar.sv:97``, ``bist_cmp_en && mismatch`` stuck at 0 in ``fail`` of bank 3
       way 1; 11 ``tsf_fill_arb.sv:52``, bit 2 of a constant inverted in ``after_last``; 27
       ``tsf_shootdown.sv:400``, ``|(waiting_dep[w] & ~dep_clear)`` stuck at 1 in
       ``waiting_clear``
   * - 2
     - 30 / 30 of 30
     - 20 / 20 of 20
     - 448 s
     - none
   * - 3
     - 29 / 29 of 30
     - 20 / 20 of 20
     - 625 s
     - 1 (listed as 3/1)
   * - 4
     - 28 / 28 of 30
     - 18 / 19 of 20
     - 731 s
     - 3 and 27 (listed as 4/3 and 4/27), and 90 among the control mutants (4/90); 105 is now
       caught
   * - 5
     - 30 / 30 of 30
     - 20 / 20 of 20
     - 434 s
     - none
   * - 6
     - 28 / 29 of 30
     - 20 / 20 of 20
     - 518 s
     - 11 (listed as 6/11); 26 is now caught

Every draw passes both bars. Mutants 4/105 and 6/26 are caught by the new checks. The draw at
seed 1 left three survivors where the draw before left none. The before draw's mutant list is not
kept, so it is not known whether the two drew the same set; the three were not analysed, and no
check was added for them. They stay open here: 10 would hide a BIST miscompare of one macro, 11
changes the fill arbiter's round-robin order after core 4, and 27 clears a waiting register's
dependences early.

Draws on release 1.3
~~~~~~~~~~~~~~~~~~~~

Each draw ran as ``signoff run signoff/tsf_cpl_order.toml --only mutants --seed N -j 3 --out
build/mutants_co13_seedN`` on commit ``9f2b996``, two at a time, beside a CI run. The 1.3 bench
held the new checks of ``tb/`` from its first form, so there is no draw before them on 1.3; the
draw of the 1.3 configuration in CI (default seed, commit ``6afb2b4``) passed both bars.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 10 54

   * - Seed
     - All modules
     - Control logic
     - Time
     - Survivors
   * - 1
     - 26 of 30
     - 20 of 20
     - 952 s
     - 2 ``tsf_fill_port.sv:94``, port 0's ``skid_load`` (as 4/90); 10, 11 and 28 as 10, 11
       and 27 of the release 1.0 draw at seed 1 above
   * - 2
     - 30 of 30
     - 18 of 20
     - 901 s
     - control 90 ``tsf_walk_tracker.sv:48``, ``fill3_valid`` stuck at 1 in ``select3``; control
       105 ``tsf.sv:339``, ``fill3_valid | bank_fill3_valid[b]`` stuck at 1
   * - 3
     - 28 of 30
     - 20 of 20
     - 893 s
     - 1 (as 3/1); 22 ``tsf_bank.sv:341``, ``push_word[27]`` stuck at 0 in bank 1's ``merged``
   * - 4
     - 29 of 30
     - 18 of 20
     - 1,039 s
     - 3 (as 4/3); control 90 (as 4/90); control 110 ``tsf_init_ctrl.sv:45``, the ``SWEEP`` case
       match stuck at 1 in ``sweep_set``
   * - 5
     - 28 of 30
     - 19 of 20
     - 799 s
     - 8 ``tsf_fill_port.sv:144``, the reset of port 0's ``fill_rsp_valid`` lost; 21
       ``tsf_shootdown.sv:417``, ``waiting_move`` stuck at 1 in ``waiting_frees``; control 103
       ``tsf_fill_port.sv:122``, the reset of port 1's ``fill_ready`` lost
   * - 6
     - 29 of 30
     - 20 of 20
     - 774 s
     - 11 (as 6/11)

Every draw passes both bars (85% and 70%). The survivors that are not release 1.0 survivors
already listed were not analysed here and have no check of their own: 1.3's 2/90, 2/105, 3/22,
4/110, 5/8, 5/21 and 5/103, and 1.0's 1/10, 1/11 and 1/27. The resets of ``fill_rsp_valid`` and
``fill_ready`` (5/8, 5/103) sit next to the new port gating, which holds those outputs low while
the pin or ``settled`` is low, so the lost reset may not show at the ports; that is reasoning, not
a proof.
