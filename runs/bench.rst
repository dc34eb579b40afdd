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
