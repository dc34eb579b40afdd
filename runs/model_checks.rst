Protocol model checks
=====================

The snoop, fill, invalidate, acknowledge and completion protocol is checked with two Murphi
models in ``models/``. The message model (``tsf_messages.m``) treats each block step as atomic
and lets messages wait for any time where the specification leaves order free. Invalidates and
acknowledges keep their order per core, and a core accepts an invalidate at its port before it
acts on it and acknowledges it. The pipeline model (``tsf_pipeline.m``) steps one bank cycle by
cycle, as the Interlaken-TSF specification, sections Snoop pipeline, Fill pipeline and Bank, state
it. Any message that a state does not expect is an error in either model.

You run them with ``models/run_models.sh`` (or ``make model``). The script uses the installed
``rumur``, compiles each verifier with ``cc -O2 -mcx16``, runs it with 4 threads and a limit of
300 s, and prints one line per model. You can name models on the command line to run only those.
Work files go to ``build/models/``, or to ``$MODEL_WORK`` if it is set. The script fails on a
time-out, a missing summary, a constant edit that did not apply, a model that should pass and does
not, or a model that should fail and does not fail with one of its named errors.

The figures below come from the run ``models-3e59aac``, the whole script on commit ``3e59aac``
with ``MODEL_WORK=build/verif/models_all``, which passed every model in 10.5 minutes, unless a
table names another run.

Results
-------

All runs use rumur 2025.02.02 with 4 threads. The message runs use one set of one way, two lines
and one invalidate and one acknowledge in flight per core.

+-----------------------------+------------------------------------+------------+-------+----------+
| run                         | configuration                      | states     | time  | result   |
+=============================+====================================+============+=======+==========+
| messages_reset              | 2 snoops in flight, clk_core reset | 28,641,056 | 143 s | pass     |
+-----------------------------+------------------------------------+------------+-------+----------+
| messages_reset_retry        | 1 snoop, clk_core reset, victim    | 4,598,404  | 20 s  | pass     |
|                             | retry                              |            |       |          |
+-----------------------------+------------------------------------+------------+-------+----------+
| messages_active             | 1 snoop, core_active, a core that  | 21,154,574 | 106 s | pass     |
|                             | stops acknowledging, victim retry  |            |       |          |
+-----------------------------+------------------------------------+------------+-------+----------+
| messages_parity             | 1 snoop, one parity error          | 20,840,070 | 86 s  | pass     |
+-----------------------------+------------------------------------+------------+-------+----------+
| messages_reset_parity       | 1 snoop, clk_core reset and one    | 21,525,222 | 101 s | pass     |
|                             | parity error                       |            |       |          |
+-----------------------------+------------------------------------+------------+-------+----------+
| pipeline                    | forwarding and victim retry as     | 4,943,294  | 60 s  | pass     |
|                             | specified                          |            |       |          |
+-----------------------------+------------------------------------+------------+-------+----------+

The runs that must fail take out one rule each and stop within a few seconds:

+-----------------------------+------------------------------------+-----------------+----------------------------+
| run                         | rule taken out                     | states          | error found                |
+=============================+====================================+=================+============================+
| messages_no_delivery_rule   | FLUSH_ACK_AFTER_DELIVERY and       | 12,806 to 2.5 M | kept line or unexpected    |
|                             | FLUSH_ACK_WITHIN_SWEEP, on         |                 | fill response              |
|                             | messages_reset_parity              |                 |                            |
+-----------------------------+------------------------------------+-----------------+----------------------------+
| messages_late_flush_ack     | FLUSH_ACK_WITHIN_SWEEP, on         | 6,775 to 2.4 M  | kept line or unexpected    |
|                             | messages_reset_parity              |                 | fill response              |
+-----------------------------+------------------------------------+-----------------+----------------------------+
| messages_lost_cache         | WALKER_DROPS_LOST_CACHE, on        | 74,513 to       | deadlock                   |
|                             | messages_reset                     | 198,765         |                            |
+-----------------------------+------------------------------------+-----------------+----------------------------+
| messages_inactive_fill_port | FILL_PORT_DROPS_INACTIVE, on       | 899 to 2,407    | fill response for a walk   |
|                             | messages_active                    |                 | that sent no CACHE         |
+-----------------------------+------------------------------------+-----------------+----------------------------+
| pipeline_unforwarded        | ``FORWARD``                        | 470 to 1,442    | "filter covers every       |
|                             |                                    |                 | holder"                    |
+-----------------------------+------------------------------------+-----------------+----------------------------+
| pipeline_no_victim_retry    | ``VICTIM_RETRY``                   | 81,775 to       | "filter covers every       |
|                             |                                    | 99,293          | holder"                    |
+-----------------------------+------------------------------------+-----------------+----------------------------+

The state counts of a failing run change from run to run with the thread timing, and so does which
of the two errors an early flush-all acknowledge shows first. In ``models-3e59aac`` the four message
runs failed after 2,304,699, 6,904, 198,765 and 2,407 states, and the two pipeline runs after 565
and 99,293.

Compared with the first version of the message model, the runs grew by the split of each
invalidate into acceptance and action, and by the retry of a CACHE that finds the victim entry
busy:

+------------------+--------------------------+--------------------------+
| run              | before                   | after                    |
+==================+==========================+==========================+
| messages_reset   | 16,336,008 states, 83 s  | 28,641,056 states, 158 s |
+------------------+--------------------------+--------------------------+
| messages_active  | 2,474,738 states, 11 s   | 21,154,574 states, 110 s |
+------------------+--------------------------+--------------------------+
| messages_parity  | 10,776,966 states, 44 s  | 20,840,070 states, 89 s  |
+------------------+--------------------------+--------------------------+

The message model checks that no core keeps a copy of a line older than a write after that
write's completion, that no fill older than a write is recorded once the write's snoop has passed
the filter, that a walker gets a fill response only for a CACHE it is waiting on, that completions
leave in acceptance order, and that the block does not deadlock. For the deadlock check the
environment may stop offering new work in any state, and every state reached after that must
either progress or be fully drained. The pipeline model checks that the filter (the macro overlaid
with the write queue) holds every core that holds a line and has no invalidate allocated for it,
that no way holds two lines, that no fill is recorded for a walk whose line was snooped after its
READ, that a push never finds the queue full, and that a snoop waits in cycle 1 for at most 4
cycles.

Flush-all acknowledges around a reset
-------------------------------------

Both flush-alls answer with pool 1 entry 15. The one after a reset is sent as kind 3, the one
after a parity error as kind 2. The model counts a flush-all acknowledge only while the flush-all
is busy, the core's pend bit is set and the flush-all has been accepted at that core's port.
Every other flush-all acknowledge is ignored. The sweep after a reset ends only when no
acknowledge of an earlier flush-all is still owed by a core, which stands for the 256-cycle bound
of the interface. A reset itself may come at any time, also while such an acknowledge is on its
way, so an old acknowledge that arrives during the sweep is seen to be ignored.

Without both rules (``messages_no_delivery_rule``) the checker finds the parity case of the
shared code:

#. A parity error starts the flush-all (kind 2). Core 0 accepts it, drops its lines and
   acknowledges, but the acknowledge is late.
#. The ports stay open during this flush-all. Core 0 reads line 0, the interconnect writes line
   0, and core 0's CACHE is recorded before the snoop of the write is looked up. Core 0 takes the
   response and now holds the old line.
#. ``rst_core_n`` pulses. The filter and the accepted snoop are lost.
#. The sweep ends and the reset flush-all is sent to both cores. Core 1 acknowledges it. Core 0's
   late acknowledge of the parity flush-all arrives while the reset flush-all still waits at its
   port, and is counted for it.
#. The ports open, so the write whose snoop the reset lost counts as complete, while core 0 still
   holds the old line ("core keeps a line after the completion of a write to it", 19 rules).

With the delivery rule alone (``messages_late_flush_ack``) the acknowledge must wait until core 0
has accepted the new flush-all, and the checker then finds this trace:

#. Reset A, sweep, flush-all A to core 1. Core 1 acts on it and its acknowledge is late.
#. Reset B, sweep, flush-all B to both cores. Both accept it, core 0 acknowledges it.
#. Core 1's late acknowledge of flush-all A arrives. Flush-all B has been delivered to core 1, so
   it counts and the ports open.
#. Core 1, which has not acted on flush-all B yet, sends READ and CACHE of line 0, and the CACHE
   is committed. Core 1 then acts on flush-all B (kind 3) and drops the walk that waits for a
   response, because kind 3 says none will come. The response comes ("fill response for a walk
   that sent no CACHE", 20 rules).

Either error can come first in either run. With both rules the combined run passes. With the
delivery rule taken out and the sweep bound kept, ``messages_reset_parity`` also passes (21,525,222
states, 98 s): once no old acknowledge is owed when the reset flush-all starts, every flush-all
acknowledge that follows answers that flush-all, so the model cannot tell the two rules apart. The
delivery rule still narrows the window if a core breaks the bound.

Other findings
--------------

+--------------------------+-----------------------------------------------+---------------------------------------+
| constant                 | failure without it                            | rule in the model                     |
+==========================+===============================================+=======================================+
| WALKER_DROPS_LOST_CACHE  | Core 1 sends READ and CACHE of line 0, and    | On a kind 3 flush-all the walker      |
|                          | the CACHE waits in the port register.         | drops every CACHE still waiting for a |
|                          | ``rst_core_n`` pulses and the CACHE is lost.  | response. On kind 2 the response      |
|                          | After the reset flush-all the ports open, but | still comes and the aborted walk      |
|                          | the walk waits for a response for ever        | ignores it.                           |
|                          | (deadlock).                                   |                                       |
+--------------------------+-----------------------------------------------+---------------------------------------+
| FILL_PORT_DROPS_INACTIVE | Core 0 sends READ and CACHE, and the CACHE is | While core_active is low the core's   |
|                          | committed. Core 0 enters reset and leaves it  | fill port is not ready, its port      |
|                          | before it takes the response, and then gets a | register is emptied without response  |
|                          | response for a walk it never sent ("fill      | and its tracker entries disarmed.     |
|                          | response for a walk that sent no CACHE").     |                                       |
+--------------------------+-----------------------------------------------+---------------------------------------+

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

Victim retry in the pipeline model
----------------------------------

The bank launches a CACHE on a write-queue credit alone and looks for a free victim entry at the
commit in cycle 4. A CACHE that would evict a line held by active cores while every victim entry
is busy is retried there (Interlaken-TSF specification, section Commit rules). The first pipeline
model still launched a CACHE only while the free victim entries outnumbered the CACHEs in flight,
so it never reached that retry and held back launches that the RTL makes.

The model now launches on the queue credit alone. At the commit, a CACHE that misses into a set
with no invalid way and would evict a line with sharers is retried when no victim entry is free.
It then pushes nothing, leaves the replacement counter and the holders as they were, and disarms
its walk, as the bank does. With the rule in, the run grew to more than twice its states and
came within 24 s of the 300 s limit. The victim and shootdown entries were then kept as counts
(the busy shootdown entries, and the busy victim entries of each line). The model never read the
line of a shootdown entry, nor which victim entry holds a line, so the counts change no behaviour
and only merge states that differed in entry numbers.

.. list-table::
   :header-rows: 1

   * - Pipeline model
     - Run
     - States
     - Time
   * - Victim entry set aside at launch (commit ``8d2c9bf``)
     - ``build/verif/models/old``
     - 8,483,666
     - 114 s
   * - Retry at the commit, entries as arrays (not committed)
     - ``build/verif/models``
     - 18,898,754
     - 276 s
   * - Retry at the commit, entries as counts
     - ``models-3e59aac``
     - 4,943,294
     - 60 s

All three runs passed. Without the retry (``pipeline_no_victim_retry``) the CACHE evicts with no
back-invalidate when both entries are busy, and the checker finds this trace in the one set of
two ways:

#. Core 1 caches line 1 and core 0 caches line 0, which fill both ways.
#. Core 1 caches line 2, which evicts line 1 and takes the first victim entry.
#. Core 0 caches line 1, which evicts line 0 and takes the second entry.
#. Core 1 caches line 0, which evicts line 2 with both entries busy. Core 1 still holds line 2,
   and the filter no longer has it ("filter covers every holder").

With the retry the last CACHE is retried and core 1 keeps a filter entry for line 2. The checker
found no counterexample with the rule in, so no bench case follows from it. The bench retries
CACHEs at a full victim pool in the ``inactive`` run (phase "victim entries held by core 1"),
and that run now also checks that an eviction of a line that only an inactive core holds is not
retried.

Rules the models assume
-----------------------

These rules are assumed by the models. The specification must state them, or states them already:

- The interconnect takes every snoop accepted before a clk_core reset as complete at the first
  cycle snp_ready is high after the reset.
- A walker reads memory right after the READ handshake at the earliest. The model reads at once,
  the worst case.
- A core accepts an invalidate at its port and acts on it later. It keeps its lines and walks
  until it acts, and its walker may go on in between.
- A clk_core reset drops the invalidates waiting at the block's ports. Those a core has accepted
  stay with the core, which acts on them and acknowledges them after the reset.
- The block ignores an acknowledge that matches nothing pending. The model still reports one as
  an error of the core if the core accepted its invalidate after the last reset, because a core
  that keeps the protocol cannot send it.
- Acknowledges already in the block's acknowledge path when core_active falls are applied before
  the core's pend bits are cleared.
- A walk that receives an invalidate for its line, or any flush-all, is aborted, and a response
  without retry that follows is ignored. The filter can then hold an extra sharer, but never
  loses one.
- A shootdown entry is freed as soon as it is done, and its completion is then resolved.
- A snoop's tracker compare sees the READs written up to the cycle before its cycle 1. A READ
  written in that same cycle is not seen, which is safe because its memory read follows the write.
- A lookup's write-queue credit is held from launch to the end of its cycle 4, so a lookup that
  launches in the cycle of another's push does not count on that slot.

What the models leave out
-------------------------

Message model
~~~~~~~~~~~~~

The five passing runs of ``tsf_messages.m`` explored 4.6 to 28.6 million states in 20 to 143 s each
(``models-3e59aac``), 456 s together. The message model runs on one set of one way with two lines
instead of two ways and three lines, with one invalidate and one acknowledge in flight per core. It
is run in five configurations because all features together ran past the time limit. Only
``messages_reset`` has two snoops in flight, so the completion order across two slots is checked
with block resets alone. Core resets are never combined with block resets or parity errors. The
retry of a CACHE that finds the victim entry busy (``VICTIM_FULL_RETRY``) is checked with block
resets and with core_active only. In the other runs the CACHE waits for the victim entry instead,
because with the retry ``messages_reset``, ``messages_parity`` and ``messages_reset_parity`` each
ran past 300 s (``messages_reset`` had reached 55 million states). A core that stops acknowledging
neither accepts nor acts on invalidates. Only writes to line 0 are watched and snooped, and line 1
is walked to evict it. The parity error is limited to one per run, so a flush-all that must run
again is not reached. Memory BIST is not modelled. Its flush-all is the same kind 3 as after a
reset. The completion delay is free, so the fixed delay D and its buffer are not checked. The
completion order is checked only as a FIFO of the buffer.

Pipeline model
~~~~~~~~~~~~~~

The passing run of ``tsf_pipeline.m`` explored 4,943,294 states in 60 s (``models-3e59aac``). It
has one bank with one set of two ways, two cores, three lines, a write queue of two entries, two
victim entries and two shootdown entries. A core counts as invalidated when its invalidate is
allocated, so the acknowledge delay appears only as busy entries that hold credits and victim
entries. A CACHE follows its READ at once and then waits only for the arbiter, and a retried walk
starts again with a READ. The free victim entries are read at the start of the commit's cycle.
Every sharer counts as active, so an eviction of a line that only inactive cores hold, which
needs no victim entry, is not in this model. Parity errors, the flush-all and resets are left
out, and so are the victim allocations of the other banks, which share the 15 entries in the RTL
and can only make a full pool more frequent. Completions and invalidate ports are not modelled.
