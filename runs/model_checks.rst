Protocol model checks
=====================

The snoop, fill, invalidate, acknowledge and completion protocol is checked with two Murphi
models in ``models/``. The message model (``tsf_messages.m``) treats each block step as atomic
and lets messages wait for any time where the specification leaves order free. Invalidates and
acknowledges keep their order per core. The pipeline model (``tsf_pipeline.m``) steps one bank
cycle by cycle, as the Interlaken-TSF specification, sections Snoop pipeline, Fill pipeline and
Bank, state it. Any message that a state does not expect is an error in either model.

You run them with ``models/run_models.sh`` (or ``make model``). The script uses the installed
``rumur``, compiles each verifier with ``cc -O2 -mcx16``, runs it with 4 threads and a limit of
300 s, and prints one line per model. It fails on a time-out, a missing summary, a model that
should pass and does not, or an unforwarded run that does not fail on the expected invariant.
Work files go to ``build/models/``.

Results
-------

All runs use rumur 2025.02.02 with 4 threads.

+-----------------------+----------------------------------+------------+--------+--------------------------------------+
| run                   | configuration                    | states     | time   | result                               |
+=======================+==================================+============+========+======================================+
| messages_reset        | 2 snoops in flight, clk_core     | 16,336,008 | 83 s   | pass                                 |
|                       | reset                            |            |        |                                      |
+-----------------------+----------------------------------+------------+--------+--------------------------------------+
| messages_active       | 1 snoop in flight, core_active,  | 2,474,738  | 11 s   | pass                                 |
|                       | a core that stops acknowledging  |            |        |                                      |
+-----------------------+----------------------------------+------------+--------+--------------------------------------+
| messages_parity       | 1 snoop in flight, one parity    | 10,776,966 | 44 s   | pass                                 |
|                       | error                            |            |        |                                      |
+-----------------------+----------------------------------+------------+--------+--------------------------------------+
| pipeline              | forwarding as specified          | 8,483,666  | 110 s  | pass                                 |
+-----------------------+----------------------------------+------------+--------+--------------------------------------+
| pipeline_unforwarded  | ``FORWARD`` false                | 470-1,386  | < 1 s  | fails, "filter covers every holder"  |
+-----------------------+----------------------------------+------------+--------+--------------------------------------+

The message model checks that no core keeps a copy of a line older than a write after that
write's completion, that no fill older than a write is recorded once the write's snoop has passed
the filter, that completions leave in acceptance order, and that the block does not deadlock.
For the deadlock check the environment may stop offering new work in any state, and every state
reached after that must either progress or be fully drained. The pipeline model checks that the
filter (the macro overlaid with the write queue) holds every core that holds a line and has no
invalidate allocated for it, that no way holds two lines, that no fill is recorded for a walk
whose line was snooped after its READ, that a push never finds the queue full, and that a snoop
waits in cycle 1 for at most 4 cycles.

Unforwarded run
---------------

Without the merge of the entry drained in the previous cycle and of the same-cycle push, the
checker finds a lost sharer within a few hundred states. Which trace it reports depends on the
thread timing. The one below misses the drained entry. Cycles count from the first launch, and
the set starts empty.

+-------+-------------------------------------------------------------------------------------+
| cycle | event                                                                               |
+=======+=====================================================================================+
| 1     | Snoop of line A launches (a miss, no write).                                        |
+-------+-------------------------------------------------------------------------------------+
| 2     | CACHE of A from core 1 launches.                                                    |
+-------+-------------------------------------------------------------------------------------+
| 5     | Core 1 commits a miss and pushes {A, sharers 1} for way 0. CACHE of A from core 0   |
|       | launches and reads way 0 empty.                                                     |
+-------+-------------------------------------------------------------------------------------+
| 6     | No launch, so the queue drains core 1's entry to the macro (core 0 is in cycle 2).  |
+-------+-------------------------------------------------------------------------------------+
| 7     | Core 0 merges. The entry is neither in its read data nor in the queue.              |
+-------+-------------------------------------------------------------------------------------+
| 8     | Core 0 commits a miss and pushes {A, sharers 0} for way 0, the lowest invalid way.  |
|       | Core 1 still holds A, but the filter no longer has it as a sharer.                  |
+-------+-------------------------------------------------------------------------------------+

The other trace has the two CACHEs of A launch in cycles 1 and 2. Core 1 pushes in cycle 4 while
core 0 merges without that push, so core 0 writes {A, sharers 0} over way 0 in cycle 5. With both
merges the model passes.

Message model findings
----------------------

Four rules had to be added to the message model before it passed. Each one has a constant in
``tsf_messages.m``, and setting it to false brings back the counterexample.

+--------------------------+-----------------------------------------------+---------------------------------------+
| constant                 | failure without it                            | rule in the model                     |
+==========================+===============================================+=======================================+
| FLUSH_ACK_WITHIN_SWEEP,  | A late acknowledge of the flush-all before a  | The flush-all after a reset has its   |
| RESET_FLUSH_OWN_CODE     | reset is taken for the new one. The ports     | own kind and acknowledge code, arms   |
|                          | open while the core still holds lines that    | a core only after it has left for     |
|                          | the filter lost ("unexpected flush-all        | that core, and is acknowledged        |
|                          | acknowledge", 3,975 states).                  | within the 256-cycle init sweep.      |
+--------------------------+-----------------------------------------------+---------------------------------------+
| WALKER_DROPS_LOST_CACHE  | A CACHE accepted before a reset gets no       | On the flush-all after a reset, the   |
|                          | response, and its walk waits for ever         | walker drops every CACHE that still   |
|                          | (deadlock, 27,678 states).                    | waits for its response.               |
+--------------------------+-----------------------------------------------+---------------------------------------+
| FILL_PORT_DROPS_INACTIVE | The response to a CACHE from before a core's  | While core_active is low the core's   |
|                          | reset reaches the core after it ("fill        | fill port is not ready, its port      |
|                          | response for a walk that sent no CACHE",      | register is emptied without response  |
|                          | 1,336 states).                                | and its tracker entries disarmed.     |
+--------------------------+-----------------------------------------------+---------------------------------------+

Rules the models assume
-----------------------

These rules are assumed by the models and must be stated by the specification:

- The interconnect takes every snoop accepted before a clk_core reset as complete at the first
  cycle snp_ready is high after the reset.
- A walker reads memory right after the READ handshake at the earliest. The model reads at once,
  the worst case.
- An acknowledge that names a free entry, or an entry that waits for none from that core, is a
  protocol error of the core.
- Acknowledges already in the block's acknowledge path when core_active falls are applied before
  the core's pend bits are cleared.
- A walk that receives an invalidate for its line, or any flush-all, is aborted, and a response
  without retry that follows is ignored. The filter can then hold an extra sharer, but never
  loses one.
- A snoop's tracker compare sees the READs written up to the cycle before its cycle 1. A READ
  written in that same cycle is not seen, which is safe because its memory read follows the write.
- A lookup's write-queue credit is held from launch to the end of its cycle 4, so a lookup that
  launches in the cycle of another's push does not count on that slot.

What the models leave out
-------------------------

The message model runs on one set of one way with two lines instead of two ways and three lines,
with one invalidate and one acknowledge in flight per core. It is run in three configurations
because all features together ran past the time limit. Only writes to line 0 are watched and
snooped, and line 1 is walked to evict it. The parity error is limited to one per run, so a
flush-all that must run again is not reached. The completion delay is free, so the fixed delay D
and its buffer are not checked. The completion order is checked only as a FIFO of the buffer.

The pipeline model has one bank with one set. A core counts as invalidated when its invalidate
is allocated, so the acknowledge delay appears only as busy entries that hold credits. A CACHE
follows its READ at once and then waits only for the arbiter. Parity errors, the flush-all and
resets are left out, and so is the same-cycle victim allocation of another bank, which cannot
occur in one bank. Completions and invalidate ports are not modelled.
