Interlaken-TSF interface
========================

Interlaken-TSF keeps a record of the cores that hold each page-table line in a TLB or walk
cache, checks every page-table write from the coherent interconnect against that record and
against the walks in flight, and invalidates the sharers before it returns a completion. This
document describes what you see at its ports and registers. The internal pipeline is described
in the Interlaken-TSF specification.

This document describes release 1.5, which reads ID 0x75F5. Release 1.1 added the register
ERROR_LOG at address 0x05, which holds the first parity error that a lookup found, and release 1.2
changed the rule by which a write clears it (section First-error log). Release 1.3 resolves held
snoops in acceptance order, so that their completions meet the bound of section Snoop and
completion. Release 1.4 mends six faults of the earlier releases, and release 1.5 one of release
1.4, which section Releases lists as their errata. The ports, the protocols and every cycle count
given here are the same in all six releases, except where section Releases says otherwise.

All ports of the ``clk_core`` domain are sampled and driven on the rising edge of ``clk_core``.
A transfer on a valid/ready port happens on the edge at which both are high. Cycle numbers in
this document count from that edge: the cycle that follows the accepting edge is cycle 0.

Ports
-----

Per-core signals are packed vectors. Core ``c`` owns bits ``[c*W +: W]`` of a vector whose
per-core width is ``W``. ``WB`` is the width of a walk number, ``$clog2(WALKS_PER_CORE)``, which
is 3 for the six walks per core of this build.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Reset of the ``clk_core`` domain, active low
   * - ``clk_ring``
     - in
     - 1
     -
     - Configuration ring clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Reset of the ring node, active low
   * - ``snp_valid``, ``snp_ready``, ``snp_data``
     - in, out, in
     - 1, 1, 48
     - core
     - Snooped page-table writes from the interconnect
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - out, in, out
     - 1, 1, 12
     - core
     - One completion for every snoop
   * - ``fill_valid``, ``fill_ready``, ``fill_op``, ``fill_walk``, ``fill_line``
     - in, out, in, in, in
     - 8, 8, 8, 8*WB, 8*34
     - core
     - Walker reports, one port per core
   * - ``fill_rsp_valid``, ``fill_rsp_retry``, ``fill_rsp_walk``
     - out
     - 8, 8, 8*WB
     - core
     - Response to each CACHE, no ready
   * - ``inv_valid``, ``inv_ready``, ``inv_data``
     - out, in, out
     - 8, 8, 8*40
     - core
     - Invalidates to each core
   * - ``ack_valid``, ``ack_data``
     - in
     - 8, 8*5
     - core
     - Acknowledges from each core, no ready
   * - ``core_active``
     - in
     - 8
     - async
     - Low while a core is in reset
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data``
     - in
     - 1, 1, 16
     - ring
     - Ring flits from the previous node
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data``
     - out
     - 1, 1, 16
     - ring
     - Ring flits to the next node
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test select
   * - ``mbist_mode``
     - in
     - 1
     - async
     - Memory BIST select, synchronized to ``clk_core``, so it may change with the clocks running
       (section Resets and modes)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 14, 14
     - core
     - Scan shift enable and the fourteen chains

Field layouts
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Layout
   * - ``snp_data``
     - ``{txn[7:0], address[39:0]}``. The line is ``address[39:6]``.
   * - ``cpl_data``
     - ``{txn[7:0], cores[3:0]}``, where ``cores`` is the number of sharers of the line that were
       active when the snoop was looked up (0 to 8), also one whose line shootdown is then dropped
       because the core went inactive.
   * - ``fill_op``
     - 0 is READ, 1 is CACHE.
   * - ``inv_data``
     - ``{kind[1:0], entry[3:0], line[33:0]}``. Kind 0 is a line shootdown (entry 0 to 15),
       kind 1 a back-invalidate (entry 0 to 14), kind 2 the flush-all after a parity error and
       kind 3 the flush-all after a reset or memory BIST (both entry 15, line 0).
   * - ``ack_data``
     - ``{pool, entry[3:0]}``. Pool 0 answers a line shootdown, pool 1 a back-invalidate or the
       flush-all. Pool 1 entry 15 is the flush-all.

A line is split as bank ``line[1:0]``, set ``line[9:2]`` and tag ``line[33:10]``.

Walker protocol
---------------

Each core has ``WALKS_PER_CORE`` walks. A walk reports one line at a time, in this order:

#. READ of line X for walk ``w`` on the core's fill port.
#. The walker's memory read of X, issued only after the READ was accepted.
#. CACHE of line X for walk ``w``.
#. The response to that CACHE on ``fill_rsp_*``. The walker must not send the next READ for walk
   ``w`` before it.

The walker may use the walk's result only after a response with ``fill_rsp_retry`` low. After a
retry it discards the result and may start again with a READ. A READ gets no response.

A core that receives an invalidate for a line that one of its walks has read, or any flush-all,
must abort that walk, so it never uses that result. If it had sent the CACHE, it waits for the
response first and ignores it. A flush-all of kind 3 means that the block was reset: no CACHE
that is still waiting will get a response, so the walker drops them all.

Every CACHE gets exactly one response, in cycle 6 at the earliest (counted from the edge that
accepted it). Responses on one port come in the order of the CACHEs. A CACHE is retried if any
of these holds:

* the walk has no READ since its last CACHE response, or since the last reset;
* its line differs from the walk's last READ;
* a snoop of the same line was accepted on or after the edge that accepted that READ and at least
  three cycles before the response (that is, in a cycle up to and including response cycle
  minus 3);
* a snoop matched an earlier READ of the walk in the same way since its last CACHE response, also
  when the walk was aborted and read again (READ of x, a snoop of x, READ of y and CACHE of y give
  a retry);
* the lookup of the CACHE found a parity error in its set;
* the CACHE would evict a line that active cores hold while all 15 back-invalidate entries are
  busy.

Otherwise the line is recorded with the core as a sharer, and the response has ``fill_rsp_retry``
low. The core may then keep the line until it is invalidated, and may drop it silently at any
time.

Snoop and completion
--------------------

The interconnect must make a page-table write visible to every later memory read before it
raises ``snp_valid`` for it, and it must not hold the write back waiting for the completion.
This is what makes the walk tracker safe: a walk whose READ is accepted after the snoop reads
the new data, and a walk whose READ was accepted earlier is marked stale.

Every accepted snoop gets exactly one completion, in the order the snoops were accepted. The
completion for a snoop accepted on edge ``t`` is offered with ``cpl_valid`` in cycle 36
(``CPL_DELAY``) counted from ``t``, whatever ``cpl_ready`` is in that cycle, unless one of these
holds it longer:

* an earlier completion is still waiting;
* the snoop hit and some core has not yet acknowledged its line shootdown;
* the line matched a back-invalidate that some core had not yet acknowledged when the snoop was
  looked up, and it is still unacknowledged;
* a flush-all was busy when the snoop was looked up, or a lookup in the same cycle found a
  parity error and so starts one, and it is still busy. A round repeated after a parity error
  belongs to the same flush-all, so the snoop waits for the repeat too.

``cpl_valid`` stays high, with ``cpl_data`` unchanged, until ``cpl_ready`` is high.

If every acknowledge that a completion waits for arrives on or before edge ``t + 28``, the
completion is offered exactly in cycle 36. Otherwise it is offered within 9 cycles after the edge
that took the last of them, unless an earlier completion holds it.

These rules also hold when one event holds many snoops. Take a flush-all, or any other invalidate,
that held K snoops and whose last acknowledge is taken on edge ``a``. The first of their K
completions is offered within 9 cycles after ``a``, or in its cycle 36 if that comes later, unless
an earlier completion holds it. Each later one that waits for nothing else of its
own is held only by the completion before it, so while ``cpl_ready`` is high they leave one a
cycle. Releases 1.0 to 1.2 can miss this bound and cycle 36 whenever held snoops become free in
one cycle (section Releases).

When the completion leaves, every core that held the line when the snoop was accepted has
acknowledged an invalidate of it (a line shootdown, a back-invalidate or a flush-all), or has
been inactive since.

Snoop flow control
~~~~~~~~~~~~~~~~~~

``snp_ready`` is a registered output. The block raises it only when it can take one more snoop
whatever the snoops already accepted turn out to need, so an accepted snoop never waits for a
shootdown entry or a completion slot. It keeps two kinds of credit:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Credit
     - Number
     - Held by a snoop
   * - Shootdown
     - 20
     - From its accepting edge. A snoop that misses and waits for nothing gives it back after its
       lookup, and it counts on its accepting edge and the five edges after it, one more for each
       cycle that it was held before its lookup. A snoop that hits an
       active sharer, or waits for a back-invalidate or a flush-all, keeps it until it is resolved.
   * - Completion slot
     - 48
     - From its accepting edge until its completion moves into the port's output stage. The stage
       holds two completions, the one that ``cpl_valid`` offers and one behind it.

The 20 shootdown credits are the 16 shootdown entries and the 4 waiting registers. A snoop takes its
credit before its lookup shows whether it needs an entry, so the count is pessimistic for snoops
still in their first five cycles.

``snp_ready`` is high in a cycle only if a credit of each kind is left once the snoop accepted on
the edge that starts the cycle has taken its own. It falls in cycle 0 of the snoop that takes the
last credit. With every credit free and no snoop in flight, you can send 20 snoops back to back that
all hit, and ``snp_ready`` is low in cycle 0 of the twentieth. It stays low until a credit comes
back:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event that frees the credit
     - ``snp_ready`` can be high from
   * - A snoop that missed and waited for nothing, accepted on edge ``t``
     - Cycle 6 counted from ``t``, one cycle later for each cycle that it was held before its
       lookup (by a full write queue or by a CACHE of its bank)
   * - The last line-shootdown acknowledge of a held snoop, taken on edge ``a``
     - Cycle 4 counted from ``a``
   * - The last acknowledge of the back-invalidate or flush-all that held a snoop, taken on edge
       ``a``
     - Cycle 5 counted from ``a``
   * - A completion taken on edge ``x`` while ``cpl_ready`` stayed high
     - Cycle 0 counted from ``x``
   * - The first completion taken on edge ``x`` after ``cpl_ready`` was low with both registers of
       the output stage full
     - Cycle 2 counted from ``x``

A credit that comes back alone comes back in exactly the cycle that the table gives, whether its
snoop waits in a shootdown entry or in any of the waiting registers, also behind older waiting
snoops. The block resolves one snoop per cycle,
so when several held snoops become free in the same cycle,
their shootdown credits come back one per cycle and the later ones come back later than the table
shows. Note that a snoop that misses holds a credit for six edges. While 19 credits are held,
snoops that miss are therefore accepted one every seven cycles.

While ``cpl_ready`` is high, a completion gives back its slot as it is taken, so at most 48 snoops
can be without a completion. While ``cpl_ready`` is low, the output stage holds two completions
that have already given back their slots, so up to 50 snoops can be without a completion. When
``cpl_ready`` then rises, each completion taken after the first frees one more slot per cycle.

Apart from the credits, ``snp_ready`` is low while a reset, the initialization or ``mbist_mode``
closes the port (section Resets and modes). While the oldest snoop in the port waits for room in the
write queue of its bank, or gives way to a CACHE of its bank, the port takes at most two more snoops.

Invalidates and acknowledges
----------------------------

An uncontended snoop that hits has its line shootdowns valid at the core ports in cycle 7
counted from the acceptance edge. Uncontended means that the snoop was not held before its
lookup, that no other shootdown entry has an invalidate still to send, and that the core's
invalidate port is empty. Otherwise the line shootdown can come later, because one shootdown
entry is sent a cycle. ``inv_valid`` stays high until ``inv_ready`` is high.
A core must acknowledge every invalidate exactly once, in the order in which it received them,
by pulsing ``ack_valid`` for one cycle with ``ack_data`` echoing the pool and entry. It must
acknowledge a flush-all within 256 cycles, or hold ``core_active`` low. A flush-all acknowledge
counts only if it arrives after that flush-all was accepted at the core's port, and an
acknowledge that matches nothing pending is ignored. ``ack_valid`` high in consecutive cycles
gives one acknowledge in each cycle.

The block sends one shootdown entry's line shootdowns a cycle. In each cycle a core is sent the
line shootdown of the lowest-numbered shootdown entry that has an invalidate to send, if the core
is in that entry, and otherwise it may be sent a back-invalidate or the flush-all.

A back-invalidate is sent when a CACHE of a new line evicts a line that active cores hold. A new
line takes the lowest-numbered invalid way of its set. If all four are valid, it takes the way
that its bank's replacement counter names, and the counter then advances by one. Each bank has
one 2-bit counter for all its sets, reset to 0.

A flush-all tells a core to drop every page-table line it holds. Kind 3 is sent after a reset
and after memory BIST, kind 2 after a parity error.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - READ and snoop of the same line
     - A snoop accepted on the same edge as the READ, or later, marks the walk stale and its
       CACHE is retried. A snoop accepted earlier does not.
   * - CACHE and snoop of the same line
     - The retry rule of the walker protocol decides. If the CACHE is recorded, a snoop accepted
       after it hits and invalidates the core.
   * - Two CACHEs of one line or one set
     - They are applied in the order the block chose them. Both sharers are recorded, and two
       lines never share a way.
   * - Two snoops of one line
     - Both complete in acceptance order. The second never completes before the first.
   * - Snoop of a line that is being evicted
     - If the evicting CACHE was chosen first, the snoop misses the record but waits for the
       back-invalidate's acknowledges. Otherwise the snoop hits.
   * - Snoop while a flush-all is busy
     - The snoop waits for the flush-all's acknowledges.
   * - Snoop or CACHE of a set in which a way has a parity error
     - The bad way never hits and is cleared. A good way of the set that holds the line still
       hits, so the snoop sends its line shootdowns and counts them. Otherwise the lookup is a
       miss (count 0). The flush-all that the error starts stands in for the lost sharers, and
       the snoop also waits for it. The error is counted in PARITY_ERRORS and, from release 1.1
       on, logged in ERROR_LOG.
   * - Acknowledges around a reset
     - After a reset of ``clk_core``, a core's acknowledges before its flush-all acknowledge are
       ignored.
   * - Ring access during BIST
     - Every register can be read and written. BIST results are kept until the next start or
       core reset.
   * - Snoop and CACHE in one bank in one cycle
     - The snoop is looked up first and the CACHE one cycle later. The CACHE then holds its
       bank's turn, so it is looked up ahead of the next snoop of its bank unless that snoop has
       already given way to another CACHE. One CACHE holds a bank's turn at a time. Of several
       that gave way together, the first in round-robin order after the core taken last takes it,
       and the others wait for the turn. Each snoop gives way to at most one CACHE, and a CACHE
       alone in its bank gives way to at most one snoop. With a write-queue credit and no CACHE
       of another core ahead of it in round-robin order, a CACHE is answered in cycle 6, or in
       cycle 7 if it gave way to a snoop.
   * - CACHEs of several cores in one cycle
     - The block takes one a cycle, in round-robin order of the core number, starting after the
       core that it took last. Eight cores that send CACHEs back to back are therefore answered
       once each in every eight responses.

Configuration ring
------------------

The ring carries two-flit packets. The first flit has ``ring_*_first`` high, and the data flit
follows in the next ring cycle. Every flit leaves the node exactly eight ring cycles after it
entered, so the node adds eight cycles to the ring.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Meaning
   * - ``[15:10]``
     - Hop count. A node that passes a header with ``done`` low decrements it.
   * - ``[9]``
     - 1 for a write, 0 for a read
   * - ``[8]``
     - ``done``. Set by the node that performed the access. A header with ``done`` set passes
       every node unchanged.
   * - ``[7:0]``
     - Register address

A header with ``done`` low and hop count 0 is for this node. The node performs the access and
sends the header on with ``done`` set. On a read the data flit leaves carrying the register
value, and on a write it leaves unchanged. If the node is still busy with an earlier access, or
the access does not finish before the header leaves (for example while ``clk_core`` is in
reset), the packet leaves with ``done`` low and the hop count decremented to 63, so that no later
node takes it, and you must send it again. A write that was not reported done may still have
taken effect. Send at most one packet to the node every eight ring cycles.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ID
     - RO
     - 0x75F5 (0x75F4 in release 1.4, 0x75F3 in release 1.3, 0x75F2 in release 1.2, 0x75F1 in
       releases 1.0 and 1.1)
   * - 0x01
     - CONTROL
     - RW
     - Bit 0 INJECT_PARITY: writing 1 makes the next write into the filter be stored with
       wrong parity. That is the next update that a lookup pushes into a write queue, the
       lowest-numbered bank's when two push in one cycle. The sweep after a reset or BIST writes
       none. The bit reads 1 until that write happens, and writing 0 does nothing.
       Bit 1 MBIST_START: writing 1 while ``mbist_mode`` is high and BIST is not running starts
       memory BIST. It reads as 0.
   * - 0x02
     - STATUS
     - RO
     - Bit 0 ready, bit 1 sweep running, bit 2 flush-all busy, bit 3 BIST running, bit 4 BIST
       done, bit 5 BIST passed. Bit 0 reads 1 once the sweep and the flush-all after the last
       core reset or fall of ``mbist_mode`` have ended, and it stays 1 while ``mbist_mode`` is
       high. From a fall it reads 0 until that sweep and flush-all have ended, also if the pin
       rises again before the sweep has begun.
   * - 0x03
     - MBIST_FAIL
     - RO
     - Bit ``m`` is set if macro ``m`` failed the last BIST run. Macro ``m`` holds way ``m % 4``
       of bank ``m / 4``.
   * - 0x04
     - MBIST_CYCLES
     - RO
     - Core cycles of the last BIST run, from start to done. MBIST_FAIL and MBIST_CYCLES read
       0 while a run is in progress (subsection BIST results).
   * - 0x05
     - ERROR_LOG
     - RW
     - Bit 15 VALID, bit 14 OVERFLOW, bits 13:12 BANK, bits 11:4 SET and bits 3:0 WAYS of the
       first parity error since the last clear. A write clears it only if its data equal the
       register's value and the register was read since the last error or clear. From release
       1.1 on, see section First-error log.
   * - 0x10
     - SNOOPS
     - RW
     - Snoops accepted
   * - 0x11
     - SNOOP_HITS
     - RW
     - Snoops that sent at least one line shootdown
   * - 0x12
     - CACHE_UPDATES
     - RW
     - CACHEs answered without retry
   * - 0x13
     - CACHE_RETRIES
     - RW
     - CACHEs answered with retry
   * - 0x14
     - VICTIMS
     - RW
     - Back-invalidate entries taken
   * - 0x15
     - PARITY_ERRORS
     - RW
     - Lookups that found a parity error
   * - 0x16
     - FLUSHES
     - RW
     - Flush-all rounds started, the one after each reset and every repeated round included

Counters are 16 bits wide and wrap, and count one cycle after the event. A write of any value
clears a counter, and wins over an event in the same cycle. Reading a counter does not change
it. A read returns the register's value in one ``clk_core`` cycle between the header's arrival
at the node and the data flit's departure, all 16 bits from that same cycle, so a counter read
while it counts lies between its values at those two times. Other addresses read as 0 and
ignore writes.

BIST results
^^^^^^^^^^^^

A BIST run fails every macro that holds a cell stuck at 0 or at 1, so one stuck cell sets its
macro's bit of MBIST_FAIL and no other. MBIST_FAIL and MBIST_CYCLES belong to the ``clk_core``
domain. They hold the result of the last BIST run until the next start or the next core reset:

.. list-table::
   :header-rows: 1
   :widths: 34 18 26 22

   * - Event
     - MBIST_FAIL
     - MBIST_CYCLES
     - STATUS bits 5:3 (passed, done, running)
   * - Start of a run
     - 0 until done
     - 0 until done
     - 001
   * - Run done
     - Failing macros
     - Cycles from start to done
     - 110 if every macro passed, else 010
   * - Run ended by the fall of ``mbist_mode``
     - 0
     - Cycles from start to the end of the run
     - 000
   * - ``rst_core_n`` low
     - 0
     - 0
     - 000
   * - ``rst_ring_n`` low, ``rst_core_n`` high
     - Unchanged
     - Unchanged
     - Unchanged

After a core reset both registers read 0 until a run is done, whether or not a run came before the
reset, and also when the reset ends a run in progress. A reset of ``clk_ring`` alone keeps both,
with or without a run before it.

First-error log
~~~~~~~~~~~~~~~

ERROR_LOG keeps the first parity error that a lookup found since the log was last cleared, with
the bank, the set and the ways that failed, so that you can tell which entries were lost and not
only how many lookups found an error. It is a 16-bit register of the ``clk_core`` domain, read
over the ring like any other register.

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
     - Bank of the logged lookup (``line[1:0]``)
   * - 11:4
     - SET
     - Set of the logged lookup (``line[9:2]``)
   * - 3:0
     - WAYS
     - Bit ``w`` is set if way ``w`` of that set failed its parity check

Every snoop and every CACHE looks up the four ways of its set and reports its parity result in
the last cycle of the lookup, which is cycle 4 for a snoop or CACHE that was not held before its
lookup. The log is written at the end of that cycle, so a read served in the next cycle or later
sees it. PARITY_ERRORS counts the same lookup one cycle later, as every counter does. While VALID
is 0, the first lookup that finds an error sets VALID and writes BANK, SET and WAYS. A lookup that
finds several bad ways is one error, and WAYS shows all of them. While VALID is 1, any further
error sets OVERFLOW and changes no other field. With VALID at 0, every other bit reads 0 too.

A snoop and a CACHE in different banks can both find an error in the same cycle. The log then
holds the lowest-numbered of the two banks, with its set and ways, and OVERFLOW is set. OVERFLOW
only tells you that more than one error was found. PARITY_ERRORS gives their number.

The log has no effect on the filter. The bad way is cleared, the flush-all runs and a CACHE is
retried exactly as in release 1.0, and the log adds no cycle to the lookup, the flush-all or the
completion.

Clear and read flag
^^^^^^^^^^^^^^^^^^^

Beside the log the block keeps a read flag, a bit of state that no address reads. It records
whether ERROR_LOG was read since the last error or the last clear, and a write can clear the log
only while it is set.

A write to ERROR_LOG clears it only if its 16 data bits equal the log's value and the read flag is
set, both as they stand at the start of the ``clk_core`` cycle in which the write is served. Any
other write to the address is ignored. A clear that takes effect writes 0 to the log and also
clears the read flag, so every clear needs a read of its own. A lookup that finds an error in the
cycle of a clear that takes effect is logged as the first error after the clear.

Only a read sets the flag. A read of ERROR_LOG sets it in the cycle in which the read is served,
and a write never sets it, not even a write of the log's value. Any lookup that finds a parity
error clears the flag, whether the error is logged, sets OVERFLOW or leaves every bit of the log
as it was. When a read is served in the cycle in which a lookup finds an error, the error wins
and the flag ends the cycle clear, because the read returned the log's value from before the
error.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Event in one ``clk_core`` cycle
     - Read flag
     - ERROR_LOG
   * - Read of ERROR_LOG served, no error found
     - Set
     - Unchanged
   * - A lookup finds a parity error, with or without a read served
     - Cleared
     - New first entry if VALID is 0, else OVERFLOW set. A read returns the value from before.
   * - Clear: a write served with the log's value while the flag is set, no error found
     - Cleared
     - 0
   * - Clear, and a lookup finds a parity error
     - Cleared
     - The error, as a new first entry
   * - Any other write to ERROR_LOG, no error found
     - Unchanged
     - Unchanged
   * - ``rst_core_n`` low
     - Cleared
     - 0
   * - ``rst_ring_n`` low, ``rst_core_n`` high
     - Unchanged
     - Unchanged

A write-back therefore clears the log only if no lookup found an error between the read that
returned its value and the cycle in which it is served. A write-back that arrives after a later
error is ignored however often you resend it. This includes the write-back of a value with
OVERFLOW set, which a later error does not change. A write of the log's value is ignored too if
the log was not read since the last error or clear.

Clearing the log from software
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Clear the log once per poll, with one read, one write-back and one more read:

#. Read ERROR_LOG. If VALID is 0, no error was found since the last clear, and the poll ends.
#. Write the value that you read back to ERROR_LOG. If the write is not reported done, send it
   again. A resent write can't clear a later error, because an error or the first write that
   took effect has cleared the read flag.
#. Read ERROR_LOG again, and end the poll whatever it reads. 0 means that your write cleared the
   log. Any other value shows an error found after your first read, either as the first error
   after your clear or as the entry that you read with OVERFLOW now set. If it equals the value of
   the first read, either your write was ignored because an error came after the first read, or
   the clear took effect and a new error of the same content followed it. In every case leave the
   log until your next poll.

Apart from resending a write that was not reported done, do not write back a second time within
a poll, and never loop until the log reads 0. While errors keep arriving in every window between a
read and its write-back, every write-back is ignored and such a loop would not end. The log then
keeps the first error until a poll finds no error between its read and its write-back, no error
is lost, and PARITY_ERRORS gives their number.

Resets, BIST and test
^^^^^^^^^^^^^^^^^^^^^

``rst_core_n`` clears the log and the read flag, together with the counters. A reset of
``clk_ring`` alone (``rst_ring_n``) keeps both. A read that was served before the ring reset has
set the flag even if the reset lost its answer, and a write-back in progress when the ring reset
arrives either takes effect or is lost, like any access. After a ring reset, start the poll again
from its first read.

ERROR_LOG differs from the counters in these ways:

* A write of any value clears a counter, while ERROR_LOG is cleared only by its own value, after
  a read of its own.
* A counter's clear wins over an event in the same cycle, while the log keeps the error that
  arrives with its clear.
* The log is written in the cycle of the error, one cycle ahead of PARITY_ERRORS.
* The log never wraps. It holds the first error until it is cleared.

Memory BIST runs no lookup, so it logs nothing, and the log and the read flag keep their values
through a BIST session. A failing macro shows in MBIST_FAIL, not in ERROR_LOG. The sweep that
follows the fall of ``mbist_mode`` writes the empty word, which has even parity, into every set of
every way. It is no lookup either, so it reports no parity error, and it leaves no March data
behind that a later lookup could find with wrong parity.

An error planted with INJECT_PARITY is logged like any other, so you can test the log with it.
The planted entry is found by the first later lookup that reads it from its macro, and the log
shows that lookup's bank, set and ways. A lookup of the set while the entry still waits in the
write queue does not check it, and an update of the way that comes first replaces it, in which
case no error is found.

Releases
--------

Releases 1.0 to 1.5 have the same ports and protocols. They differ in these registers and in the
errata of releases 1.0 to 1.4 (subsection Errata of releases 1.0 to 1.4), which release 1.5
mends:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 16 15 15

   * - Item
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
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
     - Reads 0 and ignores writes
     - First parity error
     - First parity error
     - First parity error
     - First parity error
     - As in release 1.4
   * - Clear of ERROR_LOG
     - None
     - A write of the log's value
     - A write of the log's value while the read flag is set
     - As in release 1.2
     - As in release 1.2
     - As in release 1.4
   * - Errors that a clear can erase
     - None, there is no log
     - A new first error of the same content, cleared by a resent write-back, and the errors
       after the read when the value read had OVERFLOW set
     - None
     - None
     - None
     - As in release 1.4
   * - Completions of snoops that become free in one cycle
     - Can be offered later than the bounds of section Snoop and completion
     - As in release 1.0
     - As in release 1.0
     - Within the bound
     - Within the bound
     - As in release 1.4
   * - Ready and valid outputs in a reset
     - Gated by the reset pin alone
     - As in release 1.0
     - As in release 1.0
     - Gated by the reset pin and the second stage of its synchronizer
     - Gated by the second stage alone, so they change only at a clock edge
     - As in release 1.4

A block whose ID reads 0x75F5 is release 1.5, and every rule of this document holds for it. A
block that reads 0x75F4 is release 1.4, which has one erratum below. A block that reads 0x75F3 is
release 1.3, or release 1.3C, which is the RTL of release 1.3 in a smaller layout and behaves
exactly as release 1.3 at its ports and registers. The ID names the RTL release, and the SoC tells
the two layouts apart by their views. A block that reads 0x75F2 is
release 1.2, which has the same log and clear as release 1.3 and the errata below. A
block that reads 0x75F1 is release 1.0 or 1.1. Until a lookup has found a parity error, no register
tells these two apart, because release 1.1 reads 0 at address 0x05 as release 1.0 does. Once an
error has been found, you can tell them apart as follows:

* A read of ERROR_LOG with VALID set shows release 1.1.
* Read PARITY_ERRORS first and ERROR_LOG after it. If the count is not 0 and the log reads 0, the
  block is release 1.0, provided that nothing has written ERROR_LOG since the last ``rst_core_n``.
  On release 1.1 the core reset clears both, the log is written one cycle before the counter
  counts, and only a write clears the log. Keep this order. If you read the log first, an error
  found between the two reads would show in the count but not in the log value that you have.

On a block that reads 0x75F1 you can rely on PARITY_ERRORS, which counts in every release, and
you can run the poll of section First-error log unchanged. On release 1.0 its first read finds
VALID at 0, so it never writes. On release 1.1 it ends as well, but the errors that the table
shows for release 1.1 can be erased, and a count that rose by more than the log shows tells you
that this happened.

Errata of releases 1.0 to 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.4 depart from this document in the cases below, each in the releases that the
second column names. Release 1.5 meets the document in all of them.

.. list-table::
   :header-rows: 1
   :widths: 15 10 45 30

   * - Case
     - Releases
     - What you see
     - What to do
   * - Completions of snoops that become free in one cycle
     - 1.0 to 1.2
     - When held snoops become free in the same cycle, the block resolves them one a cycle, the
       oldest waiting snoop first and then the lowest-numbered shootdown entry, and not in
       acceptance order. This holds for the snoops that a flush-all or a back-invalidate held and
       equally for hits whose last acknowledges arrive on one edge. The completion of the oldest
       can then be offered after its cycle 36 although every acknowledge came by edge ``t + 28``,
       or later than 9 cycles after the last acknowledge. In the ``flush_order`` run of the
       release 1.3 bench on the 1.2 RTL, with 8 snoops held in shootdown entries 7 to 0 in the
       reverse of acceptance order, the oldest was offered 12 cycles after the flush-all's last
       acknowledge, and with 20 held it was offered 24 cycles after.
     - Allow for the delay in any timeout on a completion that waits for acknowledges, and don't
       rely on cycle 36 or on the bound of 9 cycles for such a completion.
   * - Completions after all 48 slots were taken
     - 1.3
     - Once every completion slot has been taken and the oldest snoop is resolved, the block can
       resolve the held snoops by entry number, as in the case above, until the youngest snoop
       at that moment is resolved. A completion that waits for acknowledges can then be offered
       later than 9 cycles after its last acknowledge.
     - As for the case above.
   * - Outputs in a short reset
     - 1.0 to 1.2
     - The ready and valid outputs of the core domain are gated by ``rst_core_n`` alone, and
       ``ring_out_valid`` by ``rst_ring_n`` alone. When the pin rises before the synchronized
       reset has acted, the outputs show their values from before the reset between the rise of
       the pin and the edge at which the synchronized reset acts, and a transfer accepted on that
       edge is dropped. This happens with a pulse low at fewer than three rising edges, and with a
       pulse low at three whose first edge comes too soon after the fall of the pin to be seen.
       A probe on the 1.2 RTL in random traffic measured it. With the pin low at one rising
       ``clk_core`` edge, the two edges after it took a snoop, CACHEs, a completion and an
       invalidate, and with the pin low at two edges the next edge took them. The snoop got no
       completion, the CACHEs no response, and the core was sent an invalidate that the block no
       longer tracked.
     - Hold each reset pin low at four or more rising edges of its domain's clock. The
       synchronized reset acts on the third edge at which the pin is low, or on the fourth if the
       first is not seen, so with four edges it has acted before the pin rises.
   * - Outputs at the fall of a reset pin
     - 1.0 to 1.3
     - The reset pin gates the ready and valid outputs of its domain directly, so they fall at
       the moment the pin falls, between clock edges. A receiver whose flops sample the fall in
       their setup and hold window can count a transfer in one flop and not in another. This
       holds for ``ring_out_valid`` at the next instance's ring node as well.
     - Assert each reset pin with a timing relation to its domain's clock at the parent, so that
       its fall reaches the receivers as a timed path.
   * - A snoop and ``mbist_mode``
     - 1.0 to 1.3
     - The macros pass to BIST at the rise of the pin itself, while the ports and the pipeline see
       it two edges later. A lookup or a queued write in flight at the rise reaches no macro. A
       snoop taken one or two cycles before the rise can complete without invalidating its
       sharer, a CACHE that evicted a shared line can send no back-invalidate, and a lookup can
       compare against the last word that a macro put out.
     - Raise ``mbist_mode`` only with no transfer in flight: stop offering snoops and CACHEs, take
       every completion and CACHE response, and wait 20 more cycles for the write queues (at
       most 16 writes a bank) to drain.
   * - A fall of ``mbist_mode`` soon after its rise
     - 1.4
     - The block starts clearing the filter on the synchronized fall of the pin, whether or not
       the transfers that the ports took on ``r`` to ``r+2`` have been looked up. A snoop that
       has not been looked up then either launches into the clear, so that one set keeps its old
       records, or waits for the 256 cycles of the clear. Its completion is then offered in its
       cycle 36 with the ``txn`` and count of an earlier snoop, or with undefined values after
       power-up, and no completion carries its own ``txn``. A CACHE taken on those edges can
       launch into the clear as well.
     - Set ``mbist_mode`` to 0 only after STATUS bit 4 (BIST done) reads 1, or raise it only with
       no transfer in flight as for releases 1.0 to 1.3.
   * - A snoop held in the port
     - 1.0 to 1.3
     - A snoop that waits in the port for room in its bank's write queue is compared with the
       walks only when it leaves the port, as many cycles late as it waited. A READ taken while
       it waited gets its CACHE retried, and a CACHE whose READ came before the snoop can be
       recorded although the snoop came by response cycle minus 3. The snoop's later lookup then
       finds the new record and sends the core its line shootdown before the completion.
     - A walker can use such a result until the line shootdown arrives. The completion is still
       correct.
   * - A CACHE behind snoops of its bank
     - 1.0 to 1.3
     - A CACHE is not looked up while a snoop of its bank is due to launch in the next cycle, so
       it waits for as long as snoops of its bank arrive every cycle, with no bound.
     - Allow for the wait in any timeout on a CACHE response.
   * - A waiting snoop that needs no invalidate
     - 1.0 to 1.3
     - A snoop in a waiting register that needs no invalidate once its back-invalidate or
       flush-all has been acknowledged keeps its shootdown credit until every waiting snoop ahead
       of it has moved into a shootdown entry. ``snp_ready`` can then rise much later than
       section Snoop flow control gives. In release 1.3 a waiting snoop at the head that becomes
       free while an entry is free and another busy gives its credit back one cycle late.
     - Nothing but the rate of snoops is affected.

Resets and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - What the block does
   * - ``rst_core_n`` low
     - ``snp_ready``, ``fill_ready`` and every valid output of the core domain go low just after
       the second rising ``clk_core`` edge at which the pin is low, and the synchronized reset
       acts on the next edge (subsection Reset width). The filter, the walks and every transfer in flight are lost,
       and the counters, ERROR_LOG and its read flag and INJECT_PARITY are cleared. MBIST_FAIL, MBIST_CYCLES and
       the BIST bits of STATUS are cleared, and a BIST run in progress ends. Transfers accepted
       before the reset acts get no response and no completion, unless it was offered before the
       outputs went low. The interconnect must treat every
       snoop accepted before the reset as complete once ``snp_ready`` rises again, because the
       flush-all after the reset covers them.
   * - ``rst_core_n`` rises
     - Every walk is disarmed, so a CACHE of a walk whose READ came before the reset is retried.
       The block clears all 256 sets of every way (256 cycles), then sends the flush-all to
       every active core. ``snp_ready`` and ``fill_ready`` rise when every active core has
       acknowledged it. STATUS bit 0 then reads 1.
   * - ``rst_ring_n`` low
     - From just after the second rising ``clk_ring`` edge at which the pin is low, nothing leaves
       the node, and the packet in it is dropped. The filter keeps running,
       and the registers and the read flag of ERROR_LOG keep their values.
       A register access in progress either completes or is lost, and is never repeated.
   * - ``rst_ring_n`` rises
     - The node drops the flits that arrive until the next flit with ``ring_in_first`` high that
       arrives on the third rising ``clk_ring`` edge after the pin rises, or later, and passes
       none of them on.
   * - ``core_active[c]`` low
     - Core ``c`` is no sharer. It is sent no invalidate, what is waiting for it is dropped, and
       its pending acknowledges count as given. ``fill_ready[c]`` is low, a CACHE waiting in its
       port is dropped without a response, no response is given to it, and its walks are
       disarmed. The input is synchronized, so allow two ``clk_core`` cycles, and hold it low
       for at least 8 cycles. A record made before may still name the core when it is active
       again, so the core can then be sent line shootdowns and back-invalidates of lines that it
       no longer holds, and it counts in ``cores``. It acknowledges them as any other.
   * - ``mbist_mode`` rises
     - The pin is synchronized. If it rises between edges ``r-1`` and ``r``, the ports can still
       take transfers on edges ``r``, ``r+1`` and ``r+2``, and ``snp_ready`` and ``fill_ready``
       are low from just after ``r+2`` (one edge later if ``r`` comes too soon after the rise).
       Every transfer taken before then is served as without BIST, with its lookups, writes,
       invalidates, responses and completion. The macros pass to BIST on the second edge after the
       edge that ends the last lookup or stores the last queued write of those transfers, on
       ``r+4`` at the earliest, and not before the sweep after a reset has ended.
   * - ``mbist_mode`` high
     - ``snp_ready`` and ``fill_ready`` are low. Memory BIST starts on a CONTROL write. A start
       written before the macros have passed to BIST waits for them, and MBIST_CYCLES counts the
       wait.
   * - ``mbist_mode`` falls
     - The pin is synchronized as on the rise, and the ports stay closed. Once every transfer
       that they took has been looked up and its writes are stored, the block clears the filter
       and sends the flush-all as after a reset. When the pin falls within a few edges of its
       rise, those transfers are first served as without BIST. BIST results stay
       readable. The shootdown and back-invalidate entries and the completions owed from before
       BIST are kept, and acknowledges that arrive after BIST count. Only a core reset ignores
       acknowledges until the flush-all acknowledge.
   * - ``test_mode`` high
     - Scan test. The ring node runs on ``clk_core`` and the macros are bypassed.

Reset width
~~~~~~~~~~~

Each reset pin passes a synchronizer of two flops on the clock of its domain, and the synchronized
reset acts on the domain's registers on the edge after the second flop has taken the pin's low
level. You may assert a pin at any time, but it must stay low for at least this width:

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Pin
     - Clock that counts the width
     - Minimum width
   * - ``rst_core_n``
     - ``clk_core``
     - Low at three or more rising edges, with the clock running
   * - ``rst_ring_n``
     - ``clk_ring``, or ``clk_core`` while ``test_mode`` is high
     - Low at three or more rising edges, with the clock running

The first edge can come too soon after the fall of the pin for the synchronizer to see it. With
three edges, the second flop is low before the pin rises even then. A shorter pulse is not
allowed, because the synchronizer may miss it.

The second flop of the synchronizer is the reset of the domain's registers, and it also gates
every ready and valid output of the domain, so these outputs change only just after an edge of
the domain's clock, in a reset as well. Let ``c1`` be the first rising edge at which the first
flop takes the pin's low level. The outputs follow the logic up to ``c2``, the edge after it, and
are low from just after ``c2``. Transfers on ``c1`` and ``c2`` are handshakes like any other. The
reset acts on ``c3``, so nothing is accepted from ``c3`` on, and a transfer accepted on ``c1`` or
``c2`` gets no response or completion after ``c2``. At power-up the outputs have no defined
value until just after ``c2``, so hold both pins low from power-up and ignore the outputs until
then. If the pin rises between two rising edges
``e(k-1)`` and ``e(k)``, the first flop reads 1 at ``e(k)`` and the second at ``e(k+1)``, and the
outputs follow the logic from the cycle after ``e(k+1)``, or one edge later if ``e(k)`` comes too
soon after the rise. The logic keeps ``snp_ready`` and ``fill_ready`` low until the sweep and the
flush-all end, as the table above says. ``rst_ring_n`` and its synchronizer gate
``ring_out_valid`` in the same way on ``clk_ring`` edges.

While ``test_mode`` is high the registers follow the pin at once, and the outputs still follow the
second flop, so they go low one edge after the registers are reset.
