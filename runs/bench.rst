Testbench runs on the first RTL
===============================

The testbench was run on the first complete RTL with ``make bench`` (the simulator builds the
bench once and runs its eleven runs). Three faults of the design and one of the specification's
sizes came out of these runs.

Stale fill behind a waiting CACHE
---------------------------------

The directed, random, back-pressure, core-reset and inactive runs reported missed retries. In
the smallest case (``+test=directed``, cycle 1581) a CACHE of core 1 walk 1 waited for the
arbiter while the READ of walk 0 was accepted behind it on the same edge as a snoop of that
line. The READ armed its walk only when it reached the port register, after the snoop had passed
the tracker, so walk 0's CACHE was recorded without a retry and the snoop completed while core 1
still held the old line::

    retry 0, expected 1 (core 1 walk 0, line 290003615, response cycle 1581)
    completion of txn 0x5e at cycle 1604 while core 1 holds the line

READs now go to a register of their own and arm their walk in the cycle after the handshake.
Every run has passed since, and the directed run keeps the case (R4, case 13).

Ports open after BIST
---------------------

In the two BIST runs ``snp_ready`` and every ``fill_ready`` were high for one cycle two cycles
after ``mbist_mode`` fell, before the sweep closed them. The initialization control now keeps
the ports closed in the cycle that sees the fall.

Snoop port stall in the workload
--------------------------------

The workload must accept one snoop and one CACHE in every one of its 30,000 cycles, and
``snp_ready`` fell for one cycle:

.. list-table::
   :header-rows: 1

   * - RTL
     - snoops_per_cycle
     - fills_per_cycle
     - Cause of the stall
   * - First complete RTL
     - 0.999933
     - 1.000000
     - 9 shootdown entries busy, 7 free against 5 snoops in flight and a count one low
   * - Waiting registers, 12-entry queues
     - 0.999967
     - 0.999967
     - One bank busy in 80 of 84 cycles, its queue entries and reservations at 11 of 12
   * - Waiting registers, 16-entry queues
     - 1.000000
     - 1.000000
     - None, on seeds 1 to 7

The first stall came from the shootdown credit. Sixteen entries with six reserved for snoops in
flight leave ten, and the busy count, a Poisson count with a mean near 2.5, passed that about
once a run. Four waiting registers now hold snoops that find no free entry, and the free count
is exact. The second stall came from a write queue that the random mix had loaded far more
than the average suggests, and the queues now hold 16 entries. The specification's Sizes and
margins section gives both derivations.

What was not run
----------------

The bench has not yet been run on the synthesized or the routed netlist, and it does not
exercise ``test_mode`` or ``scan_en``.

Checks for the surviving mutants
--------------------------------

Four checks were added so that the bench catches the mutants that survived the last sign-off.
The coverage run record lists each check with its mutant and the runs that showed it. Every
register check now reads each counter twice, the ring run passes a read that another node has
served and reads SNOOPS while it counts every cycle, and the inactive run evicts a line of an
inactive core while every victim entry is busy. The second reads add 700 cycles to each register
check, and the SNOOPS reads add about 23,000 cycles to ``ring_reset``.

Both columns come from ``make bench`` on the same machine within a few minutes of each other:
the bench of commit ``8d2c9bf`` in ``build/verif/bench_before`` and the bench of commit
``5b3ef52`` in ``build/verif/bench``. Every run passed in both.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Time before
     - Time after
   * - ``workload``
     - 68,693
     - 69,393
     - 5,554 ms
     - 6,751 ms
   * - ``latency``
     - 2,763
     - 3,463
     - 94 ms
     - 248 ms
   * - ``mbist``
     - 11,183
     - 11,883
     - 307 ms
     - 446 ms
   * - ``mbist_stuck``
     - 13,193
     - 13,893
     - 511 ms
     - 517 ms
   * - ``core_reset``
     - 8,183
     - 8,883
     - 426 ms
     - 387 ms
   * - ``ring_reset``
     - 5,443
     - 29,583
     - 233 ms
     - 1,331 ms
   * - ``inactive``
     - 5,133
     - 5,893
     - 235 ms
     - 276 ms
   * - ``directed``
     - 10,073
     - 11,463
     - 476 ms
     - 385 ms
   * - ``backpressure``
     - 6,513
     - 7,213
     - 313 ms
     - 285 ms
   * - ``random +seed=1``
     - 7,183
     - 7,883
     - 404 ms
     - 269 ms
   * - ``random +seed=2``
     - 7,303
     - 8,003
     - 396 ms
     - 278 ms

The eleven runs took 8.9 s before and 11.2 s after. Only ``ring_reset`` grew by more than the
noise of the shared machine, on which the same workload run took between 5.5 and 8.0 s during
the day. The sign-off allows 40 s for all runs together.

Release 1.2 bench: the read flag of ERROR_LOG
---------------------------------------------

The release 1.2 bench is the release 1.1 bench with the changes of ``eco/log_clear/bench.patch``,
which make applies to copies under ``build/log_clear/tb``. Its reference model keeps the read flag
beside the log exactly as the Interlaken-TSF interface states it (section Clear and read flag). A
served read of ERROR_LOG sets the flag, and any lookup that finds a parity error clears it, also in
the cycle of a read. A write clears the log only when its data equal the log and the flag is set,
both as they stand at the start of the cycle in which the write is served, and a clear that takes
effect also clears the flag. ``rst_core_n`` clears the log and the flag, and a ring reset alone
keeps both.

The model follows every history of the register that the ports allow. Each access to ERROR_LOG is
served in one cycle of its window, one access a cycle, and a history whose read returns another
value than the port showed is dropped. A bench failure is reported when no history is left. A read
whose answer a ring reset lost may return any value, but it still sets the flag in every history
in which it was served.

You can run the bench with::

    make log_clear-bench

It has the twelve runs of release 1.1, and one of them gained a plusarg (``+test=backpressure
+sram_stuck=9,150,20,1``). The ID is checked against the literal 0x75F2 in every run, not against
the package's ``ID_VALUE``.

Finding the access cycle
~~~~~~~~~~~~~~~~~~~~~~~~

The bench places the cycle in which the register side serves a ring access from the ports alone,
once for reads and once for writes, and does not assume that the two agree. Each sweep sends an
access to ERROR_LOG and launches a lookup of the stuck set so that its cycle 4 falls a chosen
number of cycles after the access's header entered the node. The offset actually reached is
measured afterwards from the snoop's acceptance edge or the CACHE's response.

- For reads, the log is cleared first. A read that returns the error came after it, and one that
  returns 0 came before it or in its cycle. The read cycle is the first offset whose read misses
  the error.
- For writes, the log holds the error and was just read. A write-back that leaves OVERFLOW set was
  served after an error, and one that leaves the error alone took effect first. The write cycle is
  the first offset at which the write-back takes effect.

Both sweeps step by 8 cycles from 0 to 88 and then try every offset between the last offset of one
outcome and the first of the other. They fail when the outcome does not change exactly once or
leaves an offset untried. From then on the model places every read at its own offset and every
write at its own offset after the header entered. It also checks that no access is reported done
before that cycle, and it takes a ring-reset-lost access as served when its cycle came before the
reset pin fell.

In ``build/lc_bench_signoff`` the error_log run printed::

    a read samples ERROR_LOG 38 cycles after its header enters the node
    a write-back takes effect 38 cycles after its header enters the node

Cases added
~~~~~~~~~~~

All log cases of release 1.1 still run. Only the bench's clear task changed, as the
specification did. It now makes a whole poll (read, write-back of a valid value, read) and fails
when the second read of a quiet bench is not 0. Before, it wrote back the value last read, which
release 1.2 ignores when an error came after that read.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Case
     - Run
     - Stimulus and check
   * - A read and an error in one cycle
     - error_log
     - The log holds the stuck word with OVERFLOW set, and an error has cleared the flag. A read
       is sent with an error from a snoop, then from a CACHE, 2 cycles before to 2 cycles after
       the read's cycle, followed by a write-back with no read between. Only an error before the
       read's cycle lets the write-back clear the log.
   * - A write and an error in one cycle
     - error_log
     - The 1.1 race of 20 write-backs now centred on the write cycle, and 5 more write-backs of a
       value with OVERFLOW set, whose outcome only the flag decides. Each is followed by a write
       of the expected value with no read between, which must be ignored.
   * - A resent write-back after a new identical error, sent twice
     - error_log
     - Read, write-back (clears), a new error of the same content, the write-back twice more.
       The log must still hold the error.
   * - A write-back with OVERFLOW set after a later error
     - error_log
     - Read of a value with OVERFLOW set, one more error, write-back: ignored.
   * - A blind write of the current value
     - error_log
     - Without a read since the error it is ignored, and after a read it clears the log.
       Sixteen writes that each differ from the log in one bit, and a write of 0, are ignored and
       leave the flag set. A read of ID sets no flag. A read of the empty log leaves a flag that
       the next error clears.
   * - An error in every read-to-write window
     - error_log
     - Six polls with an error right after the read, between read and write-back, or right
       before the write's cycle. Every poll must read the first error twice, PARITY_ERRORS must
       match the model, and a poll with no error then clears the log.
   * - WAYS with three and four bits
     - error_log
     - Three lines and a planted word fill set 130 of bank 1. Three hits with INJECT_PARITY
       pending spoil one more way each, and the log must show 1, 2, 3 and then 4 failing ways.
   * - A read whose answer a ring reset lost
     - error_log
     - The ring reset falls 22 cycles after the read's cycle, before its answer leaves. The
       write-back that is the first access after the reset must clear the log. A read whose data
       flit met the falling pin was never served, and the write-back after it is ignored.
   * - An ERROR_LOG write in flight when a ring reset arrives
     - error_log
     - The reset pin falls 1 to 8 ring cycles after the write-back's header entered. A write
       whose cycle came before the pin fell must have cleared the log, and the pin falling with
       the data flit must leave it. Both outcomes must occur.
   * - Each reset alone in mid-traffic, an access in the first cycle after each reset
     - error_log
     - The 1.1 cases. With the flag, the write-back that is the first access after the second
       ring reset clears the log only because the read before that reset set the flag.
   * - The log after a BIST session
     - mbist
     - The log is read before a second BIST session, and the write-back after it, with no read
       between, must clear the log.
   * - Parity errors in busy traffic
     - backpressure
     - Snoops of the stuck set (bank 2, set 150) every 40 to 200 cycles among random traffic
       under back-pressure, and a poll of the log every 120 to 380 cycles. The model checks every
       read, and the counters are checked at the end.
   * - The ID
     - every run
     - ID must read 0x75F2.

In ``build/lc_bench_signoff`` the backpressure run found 36 parity errors. Its 10 polls all found
an error, 5 of them cleared it and 5 kept it, and PARITY_ERRORS read 36 and FLUSHES 37. The
model compared 22 reads there and 411 in the error_log run, where it took every case of the
table below at least once::

    error log cases: first error 113, several banks in one cycle 9, error while valid 49,
    clear 84, error in the cycle of a clear 5, write-back after a later error 9, write with
    another error logged 19, write to an empty log 1, core reset of a valid log 1, isolated
    lookup with new ways 14, lookup next to another in its bank 2, read in the cycle of an
    error 2, write in the cycle of an error 5, write-back of the log with the flag clear 24,
    clear after a read whose answer was lost 1, write served and lost in a ring reset 4

The stuck set lies outside the random traffic's hot sets, because the model can't tell whether a
lookup sees a word pushed less than ``DRAIN_MARGIN`` cycles before, and a stuck word in a hot set
is pushed and looked up again within that time.

Hand-made mutants
~~~~~~~~~~~~~~~~~

Each mutant is a patch ``tests/cases/mutant_lc_NAME.patch`` against ``build/log_clear``. It was
applied to a copy of ``build/log_clear/rtl`` under ``build/lc_bench_dev/mutants/NAME`` and built
with the final bench, with the simulator's C++ optimization turned off to save build time. Each
copy ran the twelve runs, with the backpressure run in its release 1.1 form, without the stuck
bit. Every mutant failed in error_log or mbist alone, except ``id_75f1``, which failed in all
twelve.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Mutant
     - Change in ``tsf_regs.sv``
     - First error
   * - ``write_sets_flag``
     - A served write of ERROR_LOG also sets the flag
     - ``write-back with OVERFLOW set and an error -2 cycles from its cycle, then a blind write:
       ERROR_LOG reads 0000 (empty), expected e962``
   * - ``read_wins``
     - A read wins over an error in the same cycle
     - ``write-back after a read with the snoop error 0 cycles from the read's cycle: ERROR_LOG
       reads 0000 (empty), expected e962``
   * - ``flag_ignored``
     - The clear does not test the flag
     - the same line as ``read_wins``
   * - ``error_keeps_flag``
     - An error does not clear the flag
     - the same line as ``read_wins``
   * - ``compare_ignored``
     - The clear does not compare the data
     - ``writes of the log with one bit changed: ERROR_LOG reads 0000 (empty), expected a962``
   * - ``any_write_clears_flag``
     - Any write of ERROR_LOG clears the flag
     - ``write-back after a write of another value: ERROR_LOG reads a962, expected 0000
       (empty)``
   * - ``other_read_sets_flag``
     - A read of any register sets the flag
     - ``write-back after a read of another register: ERROR_LOG reads 0000 (empty), expected
       a962``
   * - ``read_sets_no_flag``
     - No read sets the flag
     - ``ERROR_LOG reads a962 ... after a poll in a quiet bench`` (error_log), and the BIST
       case in mbist
   * - ``bist_clears_flag``
     - The flag is cleared while BIST is active
     - ``write-back after the BIST session, read before it: ERROR_LOG reads b5a1, expected 0000
       (empty)``
   * - ``ring_reset_clears_flag``
     - The synchronized ring reset also clears the flag (a new port of ``tsf_regs``, driven in
       ``tsf.sv``)
     - ``write-back after a served read lost in a ring reset: ERROR_LOG reads e962, expected 0000
       (empty)``
   * - ``ways_three``
     - WAYS loses bit 3 when bits 0 and 1 are set
     - ``3 failing ways beside a hit: ERROR_LOG reads 9823 (ways 0011), expected 982b (ways
       1011)``
   * - ``id_75f1``
     - ID left at 0x75F1 (``tsf_pkg.sv``)
     - ``ID reads 75f1, release 1.2 has 75f2``, in all twelve runs
   * - ``clear_keeps_flag``
     - A clear that takes effect leaves the flag set
     - none, equivalent (below)
   * - ``flag_no_reset``
     - The flag has no reset
     - none, equivalent (below)

Each error line above came with the model's own error on the same read, for example ``ERROR_LOG
read by ring packet 404 returned 0000, the model expects e962 in cycles 44561..44561``.

The flag is read only by the clear, and the clear of an empty log leaves it empty. Every way out
of an empty log is an error, which clears the flag. So two states that differ only in the flag
while the log is empty behave the same from then on, and the two mutants that change the flag
only in such states (after a clear that took effect, and at reset) change no output. The proof in
``tests/cases/log_flag_proof`` shows it by induction on a copy of the log and flag processes, with
both mutants beside the original and every input of the two processes free. It asserts that the
two logs are equal in every cycle and that the flags differ only while the log is 0::

    sby -f pair_0.sby    clear_keeps_flag    DONE (PASS), successful proof by k-induction
    sby -f pair_1.sby    flag_no_reset       DONE (PASS), successful proof by k-induction
    sby -f pair_2.sby    error_keeps_flag    DONE (FAIL), temporal induction failed

The third run is the check's failing case, with a mutant that is not equivalent.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Every new check of the bench failed once. The mutants above made the read race, the flag race,
the OVERFLOW write-back, the blind writes, the busy polls, the two resends, the lost read, the
ring reset write-back, the BIST session, the poll in the clear task, the three and four ways, the ID and the
model's flag fail. The remaining checks were made to fail on bad inputs:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Error
   * - ``+test=backpressure +sram_stuck=9,1,20,1``, a stuck set among the hot sets
     - ``bench: the stuck set 1 is one of the 4 hot sets``
   * - ``+test=backpressure +sram_stuck=9,150,20,0``, a stuck bit that leaves good parity
     - ``no poll of ERROR_LOG in traffic found a parity error``
   * - The bench with the read race left out and the write cycle taken 40 cycles early in the
       ring reset case (a scratch copy of the bench)
     - ``no read had an error in its own cycle``, ``write-back with rst_ring_n falling 12 cycles
       from its cycle left a962``, ``error log case never hit: read in the cycle of an error``

The bench's guards on its own set-up (a set with the wrong number of failing ways, an answer
that the ring reset did not lose, a write sweep that left both outcomes unseen in the ring reset
case) were not made to fail.

Run times
~~~~~~~~~

The sign-off subset ``signoff run signoff/tsf_log_clear.toml --only lock,design,bench,coverage -j 3
--out build/lc_bench_signoff`` passed in 168 s, with 100% of 970 lines and 100% of 317 branches
covered and nothing uncovered. Its runs took these times, with random initial values and three
jobs beside each other:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Time
   * - workload
     - 69,593
     - 7.05 s
   * - latency
     - 3,663
     - 0.22 s
   * - mbist
     - 18,543
     - 1.11 s
   * - mbist_stuck
     - 14,503
     - 0.57 s
   * - core_reset
     - 29,123
     - 1.14 s
   * - ring_reset
     - 35,093
     - 1.90 s
   * - inactive
     - 6,093
     - 0.28 s
   * - directed
     - 46,993
     - 1.87 s
   * - backpressure with the stuck bit
     - 30,143
     - 1.26 s
   * - random, seed 1
     - 8,083
     - 0.71 s
   * - random, seed 2
     - 8,203
     - 0.41 s
   * - error_log
     - 73,793
     - 2.42 s

The twelve runs take 19.0 s together there. Run one after another with ``make bench`` from
``build/lc_bench_dev/bench``, the first version of the patch took 12.5 s, with the error_log run at
1.9 s against 0.8 s in release 1.1.

What stays open
~~~~~~~~~~~~~~~

- The random runs still have no parity error. With the stuck bit and its snoops among the random
  traffic, seeds 1 to 4 each fail the release 1.0 completion check, while every log check in them
  passes (a scratch probe). A snoop held by a parity flush-all completes
  later than the Interlaken-TSF interface allows (section Snoop and completion). In seed 2, the snoop
  accepted at edge 5251 waited for the flush-all of cycles 5255 to 5292, and its completion came in
  cycle 5309, 17 cycles after the flush-all's last acknowledge and 11 after the earlier completion
  was accepted. The interface asks for 9. From the RTL, one waiting snoop resolves per cycle,
  lowest shootdown entry first, so a flush-all that holds many snoops releases them late, but
  this cause was not confirmed by a probe. The backpressure run passes because its ``cpl_ready``
  is low half the time, which excuses the delay.
- The workload run with the stuck bit lets ``snp_ready`` fall, which that run forbids, and was
  not added.
- Errors in busy traffic come from a set that the random traffic does not use, at least 40 cycles
  apart.
- The survivors of seeds 3 to 6 in release 1.0 logic, listed above.
- The bench ran on the RTL only. Nothing here ran on a netlist.

Release 1.3 bench: completion order and minimum reset width
-----------------------------------------------------------

The release 1.3 bench is the release 1.2 bench with the changes of ``eco/cpl_order/bench.patch``,
which make applies to copies under ``build/cpl_order/tb``. You can run it with::

    make cpl_order-bench

The reference model now holds the completion bound of the Interlaken-TSF interface (section Snoop
and completion) without slack. A completion held by acknowledges, a back-invalidate or a flush-all
must be offered within 9 cycles after the edge that took the last of them, where the release 1.2
model allowed 16. A completion held only by the one before it must be offered in the cycle that
follows the edge that took that one, where the release 1.2 model allowed 2 cycles. The ID is
checked against the literal 0x75F3.

Completion after a flush-all on release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new run ``+test=flush_order`` builds a parity flush-all that holds 1, 2, 8 and 20 snoops, 20
being every shootdown entry and waiting register. Core 1 first fills 15 sets of bank 1, and with
its invalidates held back, one CACHE per set evicts a line of it into a victim entry. Snoops of the
evicted lines take the entries below the first held snoop, the youngest victim's snoop in entry
0. A write of INJECT_PARITY and a snoop of another line of the spoiled set start the flush-all,
and that snoop takes the highest entry in use. Core 1 then takes one back-invalidate at a time,
oldest first, so the entries free from the top down and each next held snoop takes the freed
entry. Entry order is therefore the reverse of acceptance order, and with 20 held the last four
snoops wait in the waiting registers. Most cores acknowledge the flush-all within 2 to 23 cycles
and one core 40 + 10 K cycles after it took it (K held snoops), and the held snoops that hit a
line of core 4 have their line shootdowns acknowledged early.

At the ports the run checks that the oldest held snoop's completion is offered within 9 cycles
after the edge that took the flush-all's last acknowledge, and that every later one is offered in
the cycle after the edge that took the one before it, unless it is not yet 36 cycles old. With
``cpl_ready`` high this is a gap of exactly one cycle. A second round of 20 runs with ``cpl_ready``
high 40% of the time.

Run on the release 1.2 RTL with the release 1.3 bench (seed 1)::

    make bench BENCH_DIR=build/cpl_order_tb/b12 BENCH_RTL_DIR=build/log_clear/rtl \
      BENCH_TB_DIR=build/cpl_order/tb BENCH_RUNS=+test=flush_order

it fails. The lines below come from the final bench, built the same way with the simulator's C++
optimization turned off. With 1 and 2 snoops held the first completion is offered 5 and 6 cycles
after the last acknowledge, and the run fails at 8::

    cycle 1366: flush-all acknowledged last at edge 1343, completions of the 8 held snoops offered in cycles 12 to 22
    ERROR cycle 1366: completion txn 0b, the oldest held by the flush-all, offered 12 cycles after the edge 1343 that took its last acknowledge, allowed 9
    ERROR cycle 1957: completion txn 22, the oldest held by the flush-all, offered 24 cycles after the edge 1913 that took its last acknowledge, allowed 9

The model reports the same snoop first (``ERROR cycle 1353: completion txn 0b (accepted at edge
1215, line 306000a88) missing, due by cycle 1352``).

To find the cause, a scratch copy of the RTL printed ``resolve_valid``, ``resolve_slot``,
``head_done``, ``entry_resolve`` and ``flush_finish`` of the shootdown unit and every release of
the completion buffer's head. With 20 held, the flush-all ends at edge 1916 and every held snoop
is done in the next cycle::

    rtltrace 1917000: resolve 1 slot 2 head_done 1 waiting_busy 1111 entry_resolve 0000000000000000 entry_done 1111111111111111
    rtltrace 1921000: resolve 1 slot 1 head_done 0 waiting_busy 0000 entry_resolve 0000000000000001 entry_done 1111111111111111
    rtltrace 1922000: resolve 1 slot 0 head_done 0 waiting_busy 0000 entry_resolve 0000000000000010 entry_done 1111111111111110
    rtltrace 1936000: resolve 1 slot 34 head_done 0 waiting_busy 0000 entry_resolve 1000000000000000 entry_done 1000000000000000
    rtltrace 1937000: completion head slot 34 leaves

The cause is the resolve order. The unit resolves one snoop a cycle, a done oldest waiting snoop
first and otherwise the lowest-numbered done entry. The four waiting snoops, which are the
youngest, go first, then entries 0 to 15. The oldest snoop (slot 34) sits in entry 15 and is
resolved 20th, and every completion waits behind it. Once it leaves, the others follow one a
cycle, so release 1.2 shows no gaps, only the late start.

Short core reset on release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch copy of the bench added a probe (``+test=short_probe +pulse=N``) that runs random
traffic and pulls ``rst_core_n`` low at exactly one or two rising ``clk_core`` edges, six times,
and prints every handshake around the pulse with the pin, the second synchronizer stage
(``settled``) and the synchronized reset as they stood before each edge. It was run on the release
1.2 RTL with seed 1.

In both cases a port accepts transfers that the reset then drops. With a pulse at one edge (643),
edges 644 and 645 take a snoop, READ or CACHE transfers and a completion, and edge 645 also hands
an invalidate to core 3, while the synchronized reset acts only at edge 645::

    probe edge 644: before the edge pin 1 settled 1 rst_core 1, handshakes snoop 1 fill 10000100 inv 00000000 cpl 1
    probe edge 645: before the edge pin 1 settled 0 rst_core 0, handshakes snoop 1 fill 10001000 inv 00001000 cpl 0
    ERROR cycle 950: completion txn d7 (accepted at edge 644, line 000000c0f) missing, due by cycle 949

With a pulse at two edges (643 and 644), edge 645 alone takes them::

    probe edge 645: before the edge pin 1 settled 0 rst_core 0, handshakes snoop 1 fill 10001000 inv 00001000 cpl 0
    ERROR cycle 645: core 3 received an unexpected invalidate: kind 0 entry 13 line 000001c05
    ERROR cycle 953: completion txn d7 (accepted at edge 645, line 000000c0f) missing, due by cycle 952

The snoop gets no completion and the CACHEs no response. A pulse at three edges leaves no such
window in simulation, because the pin is still low at the edge at which the reset acts.

Cases added
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Case
     - Run
     - Stimulus and check
   * - A flush-all holding 1, 2, 8 and 20 snoops, entry order the reverse of acceptance order
     - directed, then flush_order (``+test=flush_order`` alone)
     - As above. The oldest completion within 9 cycles after the last acknowledge, then one a
       cycle, with ``cpl_ready`` high and with it high 40% of the time.
   * - A core going inactive during the flush-all
     - directed, then flush_order
     - With 20 held, core 2 owes the flush-all 250 cycles and goes inactive 20 cycles after the
       first held snoop, and comes back after the last one is accepted. The same checks.
   * - A core reset during the drain
     - directed, then flush_order
     - With 20 held, ``rst_core_n`` falls after the sixth completion, low at three edges. No held
       snoop may complete after the pin fell, and the ports must open after the sweep.
   * - Parity errors among random traffic
     - random, seeds 1 and 2 (seeds 3 and 4 in the earlier sixteen-run form)
     - Each run has a stuck bit in a set outside the hot sets (``+sram_stuck``), and snoops of
       that set every 40 to 200 cycles start parity flush-alls that hold the traffic's snoops.
       A random run without a parity error fails. Each seed found 42 errors.
   * - ``rst_ring_n`` at the minimum width, with a packet in the node and a read in the first
       ring cycle after
     - core_reset, then reset_width (``+test=reset_width`` alone)
     - Six pulses low at three rising ``clk_ring`` edges. In three of them the pin falls on a
       rising edge, which still samples it high, so the synchronizer sees it low at two edges
       only. No flit may leave in the first three edges after the pin rises.
   * - ``rst_core_n`` at the minimum width in mid-traffic, with a snoop and READs offered in the
       first cycle after
     - core_reset, then reset_width
     - Eight pulses low at three rising edges, half of them falling on a rising edge. Every ready
       and valid output of ``clk_core`` must be low from the pin's fall until the end of the
       sweep. The model checks that every snoop accepted after the pin rose completes and every
       CACHE gets its response.
   * - Every reset pulse
     - every run
     - The check of the ports through the sweep and the check of ``ring_out_valid`` after the
       pin rises apply to every reset of every run.
   * - The short reset of the core_reset run
     - core_reset
     - The pulse of two edges after a CACHE is now three edges, the minimum width. A shorter
       pulse leaves the block undefined.
   * - The ID
     - every run
     - ID must read 0x75F3.

A pin that falls on a rising edge is driven with a nonblocking assignment at that edge, so every
register samples the old value, and the transfers of that edge count as accepted before the reset.
This stands in for a first edge that the synchronizer misses.

Runs on release 1.3
~~~~~~~~~~~~~~~~~~~

The release 1.3 runs are listed in ``eco/cpl_order/bench_runs.mk``. The release 1.2 list is
written out there, because its two random runs gained a stuck bit. The sign-off's design check
allows at most twelve runs, so the directed run goes on after a new power-up with the
``flush_order`` case, and the core_reset run with the ``reset_width`` case, each with the traffic
settings of a run's start; ``+test=flush_order`` and ``+test=reset_width`` still run each case
alone. An earlier form of the bench had them as runs of their own, with random seeds 3 and 4 as
two more, sixteen runs in all, which the design check failed (``bench/runs: 16 runs (at most
12)``, in a CI run of commit ``6afb2b4``). Seeds 3 and 4 were dropped; seeds 1 and 2 keep a
stuck bit each.

Every run passed on the release 1.3 RTL of ``build/cpl_order/rtl`` in the sign-off's own bench
check, ``signoff run signoff/tsf_cpl_order.toml --only lock,design,bench -j 8 --out
build/signoff_bench13`` on commit ``9f2b996`` (the same bench and RTL):

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
   * - workload
     - 69,593
   * - latency
     - 3,663
   * - mbist
     - 22,383
   * - mbist_stuck
     - 18,143
   * - core_reset, then reset_width
     - 37,103
   * - ring_reset
     - 35,093
   * - inactive
     - 6,093
   * - directed, then flush_order
     - 64,083
   * - backpressure with the stuck bit
     - 30,793
   * - random, seeds 1 and 2, each with a stuck bit
     - 8,253 each
   * - error_log
     - 73,793

The check reports 42 s for the twelve runs. With 20 held, the release 1.3 RTL offers the oldest
completion 5 cycles after the last acknowledge and the other 19 in the 19 cycles after it::

    cycle 60048: flush-all acknowledged last at edge 60023, completions of the 20 held snoops offered in cycles 5 to 24

On the release 1.2 RTL every run fails at least the ID check. The random runs with their stuck
bits also fail the completion bound in every seed, for example seed 1 with ``ERROR cycle 536:
completion txn 58 (accepted at edge 479) in cycle 536, due by 535``, and flush_order fails as
shown above. The reset_width run fails on release 1.2 in the pulses that fall on an edge::

    ERROR cycle 963: ring_out_valid high at ring edge 97, 1 after rst_ring_n rose
    ERROR cycle 2209: at edge 2210, 0 after rst_core_n rose: snp_ready 1, cpl_valid 0, fill_ready 00001110, fill_rsp_valid 01000000, inv_valid 00000000

Hand-made mutants of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mutant is a patch ``tests/cases/mutant_co_NAME.patch`` against ``build/cpl_order``. It was
applied to a copy of ``build/cpl_order/rtl`` under ``build/cpl_order_tb/mutants/NAME`` and built
with the final bench, with the simulator's C++ optimization turned off to save build time, and
every copy ran the sixteen runs of the earlier form of the bench, which holds the same checks.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Mutant
     - Change
     - First error
   * - ``head_only``
     - The shootdown unit compares a done entry with the buffer's head only, not with the slot
       after it (the RTL's assertion of that compare is removed with it)
     - flush_order alone: ``completion txn 0c offered in cycle 1350, 2 cycles after the edge
       1349 that took the one before it, due in cycle 1349``
   * - ``core_gate``
     - The ports of ``clk_core`` are gated by the pin alone
     - reset_width alone: ``at edge 2210, 0 after rst_core_n rose: snp_ready 1, cpl_valid 0,
       fill_ready 00001110, fill_rsp_valid 01000000, inv_valid 00000000``
   * - ``ring_gate``
     - ``ring_out_valid`` is gated by the pin alone
     - reset_width alone: ``ring_out_valid high at ring edge 97, 1 after rst_ring_n rose``
   * - ``id_75f2``
     - ID reads 0x75F2
     - every run: ``ID reads 75f2, release 1.3 has 75f3``

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

The release 1.2 RTL made the flush_order checks of the first completion and the model's
tightened bound fail, and the head_only mutant the check of one completion a cycle. The pulses
that fall on an edge made the port check after ``rst_core_n`` and the ``ring_out_valid`` check fail
on release 1.2 and on the two gate mutants. ``+test=random +seed=1`` without a stuck bit fails
with ``no parity error among the random traffic, a random run needs +sram_stuck``. The checks of
the reset during the drain (no held completion after the pin fell) and of the inactive core were
not made to fail on a bad input, and neither were the case's guards on its own set-up (sharers of
an evicted line, which core acknowledged the flush-all last).

What stays open
~~~~~~~~~~~~~~~

- The stuck bit of a random run lies outside the hot sets, as in the backpressure run, and its
  errors come from snoops of that set sent among the traffic. The model can't tell whether a
  lookup sees a word pushed less than ``DRAIN_MARGIN`` cycles before. A stuck bit in a hot set
  failed seeds 1 to 4 in a scratch copy: a tag bit stuck at 0 stops the model at that guard, and
  a tag bit stuck at 1, which spoils every word of the way, made the model expect retries that
  the RTL did not give, probably because a clear of the way still waited in the write queue.
- The random runs with parity errors pass with the head_only mutant. Only flush_order catches a
  resolve order that loses every second cycle.
- A first edge missed by the synchronizer is stood in for by a pin that falls on a rising edge.
  No metastable value is simulated. The ring check depends on a flit sitting at the node's output
  after the pin rises, and it fired in one of the three pulses that fall on an edge.
- For a sharer that goes inactive, the model still allows 13 cycles after the edge of the pin
  before a completion that waited only for it, where two cycles of synchronization and the
  9-cycle bound give 11.
- The open cases of the interface (MBIST_CYCLES and MBIST_FAIL after a reset, and how many snoops
  ``snp_ready`` takes before it falls) are checked in ``tb/`` from the release 1.3 interface
  sentences, so the benches of 1.0 to 1.3 all check them.
- The record above is of the RTL. The sign-off's gate simulation runs the same twelve runs on the
  synthesized and the final 1.3 netlists in ``make signoff``.

Checks for the mutant survivors of the seed draws
-------------------------------------------------

Three checks went into ``tb/`` and one phase into the release 1.3 bench patch, each taken from a
rule of the interface and each seen to fail on the mutant that it answers (``runs/coverage.rst``,
section Answers to the new survivors):

- A twelfth 1.0 run, ``+test=mbist_stuck`` with one stuck bit in each of the 16 macros, expects
  all of MBIST_FAIL set after both BIST runs. The macro model reads several faults joined by
  colons, and a single fault reads as before. The ECO run lists keep their twelve runs and the
  single fault in macro 6.
- The directed run sends six CACHEs from each of the eight cores back to back, and every eight
  responses must come from eight different cores (round-robin order).
- The back-pressure run holds 16 entries with snoops of core 2 and puts the oldest waiting snoop
  in each of the four waiting registers in turn; ``snp_ready`` must rise in cycle 5 after the
  last acknowledge of the back-invalidate that held it.
- The release 1.3 directed run adds, in each way of each bank, a CACHE that adds a sharer to the
  way that the replacement counter names, followed at once by a CACHE that evicts it, and the
  CACHE stream's tags now spread over all 24 bits.

``signoff run signoff/tsf.toml --only lock,design,bench`` passed with the twelve 1.0 runs in about
34 s of runs, and the same for the 1.1, 1.2 and 1.3 configurations after their
``make NAME-sources``. The sign-off notes that the 1.3 runs took 40 to 42 s together on a loaded
machine, at its guide of 40 s.

Known miss: the error_log run at another core period
----------------------------------------------------

The error_log run of release 1.1 (``+test=error_log +sram_stuck=9,150,20,1``, added by
``eco/error_log/bench.patch``) passes with a 1.0 ns ``clk_core`` and fails at 0.833 ns. Its task
``timed_access`` takes the header of a ring access to enter the node ten ``clk_core`` cycles
after the ring step that queued it (``start = cyc + 10``), and the core reset case sets its
target the same way. ``clk_ring`` runs at 10 ns, asynchronous to ``clk_core``, so a ring step
is ten core cycles only at 1.0 ns. At 0.833 ns it is 12 cycles, every timed access enters two
cycles later than the bench expects, and the run fails its own placement check.

The sources and the bench were built as ``make error_log-bench`` builds them, and the run was
then started once at each period:

.. code-block:: sh

    make error_log-sources
    make build/error_log/bench/obj/bench BENCH_DIR=build/error_log/bench \
      BENCH_RTL_DIR=build/error_log/rtl BENCH_TB_DIR=build/error_log/tb
    build/error_log/bench/obj/bench +test=error_log +sram_stuck=9,150,20,1 +period_ns=1.0
    build/error_log/bench/obj/bench +test=error_log +sram_stuck=9,150,20,1 +period_ns=0.833

At 1.0 ns the run passed in 35,243 cycles. It placed both accesses 38 cycles after the header
entered, as in the release 1.2 record above, and compared 141 reads. At 0.833 ns every timed
access failed, the sweeps then missed the offsets between two steps and placed the accesses
at 46 cycles::

    ERROR cycle 591: bench: header of ring packet 1 entered in cycle 483, not 481
    ERROR cycle 843: bench: header of ring packet 3 entered in cycle 735, not 733
    ERROR cycle 5135: the read sweep left offsets 44..45 untried
    a read samples ERROR_LOG 46 cycles after its header enters the node
    ERROR cycle 13924: the write-back sweep left offsets 44..45 untried
    BENCH FAIL 61 errors in error_log

Note that 61 is the bench's stop limit. The run ends at the first check after more than 60
errors, here at cycle 31,431 before the reset phases, so the true count is higher. The model
prints the first 40 errors, and all of them are of the placement check (38) and the two sweeps
(2). None of them is a read or write of the log that differed from the model.

The benches of releases 1.2 and 1.3 are built on this one and keep the same task. They were
not run at 0.833 ns. The fix is to count the ring step from ``clk_ring`` edges rather than as
ten core cycles, and it can go in only once the bench is no longer locked. Until then, run the
ECO benches at ``+period_ns=1.0`` only, as ``make bench`` and the sign-off do.
