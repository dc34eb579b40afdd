Interlaken-TSF specification
============================

Interlaken-TSF is the TLB snoop filter and shootdown engine of one eight-core real-time cluster.
Each core's page-table walker reports the lines that it caches in its TLB or walk cache. The
block records which cores hold each line, checks every page-table write that the coherent
interconnect snoops against that record and against the walks in flight, invalidates the cores
that hold a written line, and then returns a completion. It is one flat block in ASAP7 at
1.0 GHz, with 16 SRAM macros, memory BIST and full scan. The SoC has two clusters and so two
instances of the block.

What you see at the ports and registers is in the Interlaken-TSF interface document. This
document describes how the block produces it, and derives the main sizes and margins.

Release 1.1 adds the first-error log (register ERROR_LOG) to the signed-off release 1.0. It is
made as a functional ECO on the 1.0 layout, described in sections First-error log and Release 1.1
ECO. Release 1.2 adds a read flag to the log's clear, so that a clear loses no error, and sets ID
to 0x75F2. It is made as a second functional ECO on the 1.1 layout (section Release 1.2 ECO).
Release 1.3 resolves the snoops that a flush-all held in completion order, holds the ports low
through the reset synchronizer and sets ID to 0x75F3. It is made as a third functional ECO on the
1.2 layout (section Release 1.3 ECO). Release 1.3C is the RTL of release 1.3 in a smaller
outline (section Release 1.3C compact layout). Release 1.4 mends six faults of release 1.3 and sets
ID to 0x75F4. Its layout is new, built from its own netlist in the outline of release 1.3C
(section Release 1.4). Release 1.5 starts the sweep after the fall of ``mbist_mode`` only once
the ports' transfers are served, and sets ID to 0x75F5, in a new layout of its own in the same
outline (section Release 1.5). The rest of this document describes release 1.5. The release
sections give what the earlier releases do differently.

Normal operation
----------------

The filter has four banks, chosen by ``line[1:0]``. Each bank has four ways of 256 sets, one
``fakeram7_256x34`` macro per way. A way entry holds ``{tag[23:0], sharers[7:0], valid, parity}``
in bits ``[33:10]``, ``[9:2]``, ``[1]`` and ``[0]``. Parity is even over bits ``[33:1]``, so an
all-zero word is a clean empty entry. The filter is inclusive. When a new line needs a way that
holds another line, the old line's sharers get a back-invalidate.

A walker sends a READ before it reads a page-table line from memory, and a CACHE when it has
cached the line. The READ arms the walk's tracker entry at once. A snoop compares its line with
every armed tracker entry in its cycle 1, and a match marks the walk stale. The CACHE is
then retried and the filter does not record it. This is the eager conflict detection that the
transactional-memory literature describes (Architecture-Independent Hardware Transactional Memory
Evaluation System, section Related work).

A CACHE that is not retried adds the core as a sharer. A snoop that hits clears the entry and
sends a line shootdown to every active sharer. Its completion leaves when all of them have
acknowledged. Completions leave in acceptance order, a fixed ``CPL_DELAY`` of 36 cycles after
acceptance, so that a hit waiting for its acknowledges never costs a completion slot.

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Clock
     - Period
     - Clocks
   * - ``clk_core``
     - 1.0 ns (10 ns in scan shift)
     - Everything except the ring node, the macros included
   * - ``clk_ring``
     - 10 ns, asynchronous
     - The ring node and its half of the register crossing

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - Pins
     - Timed paths
   * - ``func``
     - ``test_mode`` 0, ``mbist_mode`` 0
     - Functional paths at 1.0 GHz, the ring at 100 MHz, crossings bounded
   * - ``mbist``
     - ``mbist_mode`` 1
     - As in ``func``. The collars select from a register, so both of their sides are timed in
       both modes.
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` free
     - Shift and capture at 100 MHz, with the ring domain on ``clk_core``

The setup uncertainty is 3% of each period and the hold uncertainty 8 ps. Timing is signed off
at SS (0.63 V, 100 C) with maximum RC and at FF with minimum RC, with 5% on-chip variation and
10% on the macros, whose only timing view is typical.

Pipelines
---------

Snoop
~~~~~

Cycle 0 is the cycle after the edge that accepted the snoop.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Cycle
     - Unit
     - Action
   * - 0
     - ``tsf_snoop_pipe``
     - Port register with a two-entry skid buffer. The line is also loaded into
       ``compare0_line``.
   * - 1
     - ``tsf_walk_tracker``, ``tsf_bank``
     - Compare of ``compare1_line`` with every armed walk (sets stale on a match). Launch of
       the read of the set in the four macros of the bank, if the bank has a write-queue credit
       and no CACHE launches into it. Otherwise the snoop holds here, and the queue drains or
       the CACHE goes first.
   * - 2
     - ``tsf_bank``
     - Macro access, read data registered beside the macros
   * - 3
     - ``tsf_bank``
     - Merge of pending updates, four tag compares, parity check
   * - 4
     - ``tsf_bank``, ``tsf_shootdown``
     - Push of the clear. Compare with every busy back-invalidate entry and the flush-all.
       Shootdown entry allocation. Completion slot resolved or tied to the entry.
   * - 5
     - ``tsf_shootdown``
     - Choice of the next invalidate for each core
   * - 6
     - ``tsf_inv_port``
     - Station between the centre and the edge
   * - 7
     - ``tsf_inv_port``
     - Edge register. ``inv_valid`` is high.

The walk compare has two registers of its own beside the port registers, so a snoop is compared
in cycle 1 even when it waits in the port, and the 48 comparators are fed from a register. The
port and cycle-1 registers (``s1``) carry the snoop to its lookup, and the banks take the line from
``s1``. The invalidate of an uncontended hit leaves in cycle 7, one cycle inside the bound of 8
that the shootdown bound of the safety case rests on. A snoop that gives way to a CACHE of its
bank spends that cycle (section Release 1.4).

Fill
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Cycle
     - Unit
     - Action
   * - 0
     - ``tsf_fill_port``, ``tsf_fill_arb``
     - Port register with a two-entry skid. A READ writes the walk's tracker entry (armed,
       line). A CACHE competes in the round-robin arbiter, which takes one eligible CACHE a
       cycle. A CACHE is eligible when its bank has a write-queue credit and either differs from
       that of the snoop launching next cycle or has its turn for that snoop.
   * - 1 to 3
     - ``tsf_bank``
     - Launch, macro access, merge and compare, as for a snoop
   * - 4
     - ``tsf_bank``, ``tsf_walk_tracker``
     - Commit. The walk must be armed with the same line, not stale and not matched by the
       snoop in its cycle 1 in this same cycle. Otherwise the CACHE is retried. The update is
       pushed, the evicted line takes a back-invalidate entry, the walk is disarmed.
   * - 5, 6
     - ``tsf_fill_port``
     - Station and edge register of the response

A snoop and a CACHE accepted on the same edge launch together in cycle 1. When they fall in
different banks, as the workload guarantees, neither waits. This is why the arbiter works in
the port register's own cycle. With the arbiter one cycle later, a CACHE would launch together
with the next snoop, which is in its bank one time in four.

When they fall in the same bank, the CACHE gives way to the snoop and takes its bank's turn
(``bank_turn``, one flag per core), unless another CACHE already holds that turn. Of several
CACHEs that give way together, the first in round-robin order after the last winner takes it. The
holder stays eligible against the next snoop of its bank, unless that snoop has already given way
to another CACHE, and it drops the turn when it is taken. A snoop waits in cycle 1 while a CACHE
launches into its bank. Each snoop therefore gives way to at most one CACHE, and a CACHE alone in
its bank to at most one snoop, so neither side can starve the other. The cycles that this costs
are given in section Release 1.4.

Filter banks
------------

Write queue and merge
~~~~~~~~~~~~~~~~~~~~~

A macro is single-ported, so a lookup (a read of all four ways) and a write to the same bank
can't share a cycle. Updates go into a write queue of 16 entries ``{set, way mask, word}`` per
bank, which drains its oldest entry in every cycle without a lookup in that bank. A lookup
reserves a queue slot when it launches and releases it in cycle 4, whether or not it pushes, and
may launch only while the queue's entries and reservations leave a slot free. A push never waits,
so no lookup ever waits between its read and its merge.

In cycle 3 each way's word is taken from these sources, the youngest last:

#. the macro's read data;
#. the entry that the queue drained in cycle 2, which is in neither the read data nor the queue;
#. every queue entry of the same set, in age order;
#. the update that the lookup in cycle 4 is pushing in this same cycle.

Without the last three, two lookups of one set a cycle or two apart lose a sharer, give one way
to two lines, or clear a line that has just replaced a victim. Only a word that came from the
macro is checked for parity.

Commit rules
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Lookup result
     - Update
   * - CACHE hits, sharer set
     - None
   * - CACHE hits, sharer clear
     - The way is written with the sharer added
   * - CACHE misses
     - The lowest-numbered invalid way, else the way named by the bank's replacement counter,
       which then advances by one, is written with the line and the core as its only sharer.
       An evicted line with active sharers takes a back-invalidate entry. If none is free the
       CACHE is retried instead.
   * - Snoop hits
     - The way is cleared. Active sharers get a line shootdown.
   * - Parity error
     - The way is cleared, the flush-all starts (or runs again once the current one ends), and
       a CACHE is retried.

Shootdown engine
----------------

``tsf_shootdown`` holds 16 shootdown entries (pool 0), 15 back-invalidate entries (pool 1, codes
0 to 14) and the flush-all (pool 1, code 15), so a flush-all never shares an acknowledge code
with a line. Each entry has a send mask (cores still to be sent the invalidate) and a pending
mask (cores still to acknowledge).

A snoop takes a shootdown entry in cycle 4 if it hits with active sharers, or if its line
matches a busy back-invalidate entry, or if the flush-all is busy. Entries allocated in the same
cycle count. The entry then also depends on those back-invalidate entries and on the flush-all,
and is done only when they are free and its own acknowledges have arrived. An older shootdown
entry of the same line needs no dependency, because the older snoop completes first. When an
entry is done, its completion slot is resolved with its count and the entry is free again.

Only 16 entry codes exist, so a snoop that finds every entry busy goes into one of four waiting
registers, which keep its sharers, count, slot and dependencies exactly as an entry does. A new
waiting snoop is loaded into the lowest-numbered free register. All four are busy only while an
entry is free, and then the head leaves in that cycle, so the new snoop is loaded into the head.
Six order bits, one for each pair of registers and without reset, record which of the two holds
the older snoop, and a loaded register becomes younger than every other. The head
(``waiting_head``) is a registered one-hot: the oldest register that stays busy, or the loaded
one if none stays. Only the head moves into an entry, into the first that frees and ahead of a new
snoop, and only then sends its invalidates. A new snoop takes an entry only while none waits, so
every busy entry is older than every waiting snoop. ``snp_ready`` requires the free entries and
waiting registers together to outnumber the snoops in cycles 0 to 4 plus the one accepted in this
cycle. The count is registered and exact, because it takes in the allocation and the free of the
current cycle.

The unit resolves one snoop a cycle, in this order of priority:

#. a done entry whose slot is ``oldest_slot``, the oldest slot that the completion buffer has
   not yet seen resolved;
#. a done entry whose slot is ``oldest_next``, the slot after it;
#. the head, if it is done;
#. the lowest-numbered done waiting register;
#. the lowest-numbered done entry.

A waiting snoop is done when its dependencies have cleared and it needs no invalidate, and it
then resolves in place, wherever it stands among the waiting snoops. The head goes before the
other waiting snoops, whose completions wait for it anyway. While one of the first two rules
takes the port, a done head parks in a free entry with empty masks, where the slot compare
resolves it in its turn, so that it does not hold up the move of the snoops behind it. The
parking entry is loaded through the same clock gate and the same count and slot inputs as an
entry that the head moves into. Sections Release 1.3 ECO and Release 1.4 give the reasons for this
order.

A back-invalidate entry is free when every core in its mask has acknowledged. The flush-all is
sent to every active core after a reset, after memory BIST and after a parity error. While it
is busy it matches every line. A parity error found while it is busy makes it run once more
after the current round, because cores that have already acknowledged may have cached the lost
line again.

Every cycle two pickers choose the invalidates of cycle 5. The shootdown picker takes the
lowest-numbered shootdown entry that still has a core to send to with a free invalidate credit.
A parked snoop has empty masks, so it is never picked, and a waiting snoop is sent nothing until
it has moved into an entry. The other picker takes the flush-all, else the lowest-numbered
back-invalidate entry. A core takes the shootdown if it is in its mask, else the other pick. A
core that is not in the picked entry can therefore take a back-invalidate or the flush-all while a
higher-numbered entry still waits to be sent to it. A back-invalidate in flight can't delay the
invalidate of an uncontended hit past the cycle that section Snoop gives, unless it is already in
the core's port.

Acknowledges pass an edge register and a station, and clear the pending bit two cycles after
the port. After a reset of ``clk_core`` a core's acknowledges are ignored until its flush-all
acknowledge, since earlier ones answer invalidates from before the reset. A flush-all
acknowledge counts only if it reached the port after the flush-all was accepted there. With the
interface's rule that a core acknowledges a flush-all within 256 cycles, and the 256-cycle sweep
before the flush-all after a reset, a late acknowledge of an earlier flush-all therefore never
opens the ports. The flush-all after a reset or BIST has its own invalidate kind (3), so that
the walkers drop the CACHEs whose responses the reset lost. A core whose
``core_active`` is low is removed from every mask, its queued invalidates are dropped, and its
acknowledges count as given.

First-error log
---------------

Release 1.1 logs the first parity error in ERROR_LOG, whose fields and clear rule are given in
the Interlaken-TSF interface document (section First-error log). Release 1.2 keeps the log as it
is and changes only its clear, by a read flag beside it, and the ID constant. The log is built
from the parity check that each bank already makes in cycle 3 of a lookup, and the bank outputs
reach ``tsf_regs`` in the top level without a pipeline register. The log therefore adds no cycle
to a lookup, a flush-all or a completion, and it changes no port.

.. list-table::
   :header-rows: 1
   :widths: 16 24 16 44

   * - Unit
     - Signal
     - Cycle
     - Content
   * - ``tsf_bank``
     - ``error_ways``
     - End of 3
     - The ways whose macro word failed its parity check (``error``). It is cleared when no
       lookup is in cycle 3, and it is clocked by the bank's ungated ``clk_core``.
   * - ``tsf_bank``
     - ``parity_error``
     - 4
     - ``s4_valid && error_any``, unchanged from release 1.0
   * - ``tsf_bank``
     - ``parity_set``, ``parity_ways``
     - 4
     - The set of the cycle-4 line and ``error_ways``
   * - ``tsf_ring_node``
     - ``req_wdata[15:2]``
     - Ring clock
     - Upper write data bits. Release 1.0 synthesis removed them because no logic read them.
   * - ``tsf_regs``
     - ``command_data_high``
     - With the command
     - ``req_wdata[15:2]``, taken on the edge that takes the rest of the command
   * - ``tsf_regs``
     - ``error_log``
     - End of 4
     - The 16-bit register
   * - ``tsf_regs``
     - ``log_read_flag``
     - End of the serving cycle
     - Release 1.2. The read flag, clocked by ``clk_core`` like ``error_log``
   * - ``tsf_pkg``
     - ``ID_VALUE``
     - Constant
     - 0x75F4 in release 1.4, 0x75F3 in release 1.3, 0x75F2 in release 1.2, 0x75F1 before

In cycle 4 ``tsf_regs`` picks the lowest-numbered bank whose ``parity_error`` is high
(``log_bank``) and takes that bank's set and ways. OVERFLOW of a new entry is set when
``parity_count``, the number of reporting banks that PARITY_ERRORS also adds, is above 1. At most
two banks can report in one cycle, because at most one snoop and one CACHE launch in a cycle.
``error_log`` is written on the edge that ends cycle 4, in this order of priority:

#. An error while VALID is 0, or an error together with a clear that takes effect, writes a new
   first entry.
#. A clear without an error writes 0.
#. An error while VALID is 1 sets bit 14 alone.

PARITY_ERRORS registers the same ``parity_count`` on that edge (``parity_step``) and adds it on
the next one, so the counter shows an error one cycle after the log does.

A clear (``log_clear``) is a write served to address 0x05 whose 16 data bits,
``{command_data_high, command_control}``, equal ``error_log`` in the serving cycle, and in release
1.2 one that also finds ``log_read_flag`` set. This is why
the register unit keeps the whole data word of a command, where release 1.0 kept bits 1:0 for
CONTROL alone. The 14 extra bits cross from ``clk_ring`` to ``clk_core`` with the rest of the
command, held stable under the four-phase handshake, so the existing bound between the two clocks
covers them and no constraint changes.

The read flag ``log_read_flag`` sits in ``tsf_regs`` beside ``error_log``, on ``clk_core`` and
the core reset, and no address reads it. ``log_read`` is high in the cycle in which a read of
0x05 is served (``serving`` with ``command_write`` low). The flag is written on the same edge as
the log. ``log_error`` or ``log_clear`` clears it, and otherwise ``log_read`` sets it. An error
therefore wins over a read in its cycle, because that read's answer comes from ``error_log`` as it
stood at the start of the cycle and does not show the error. A read and a clear can't share a
cycle, because the register unit serves one access at a time. ``log_clear`` takes the log and the
flag as they stand at the start of the serving cycle, so a clear in the cycle of an error still
takes effect, and the error becomes the new first entry by the priority above. The ring reset
does not reach the flag, and a read that the core side has served has set it even if the ring
node then drops the answer.

The flag adds one register and a term of ``log_clear``, both local to the register unit. Its
only input from afar is ``log_error``, the OR of the banks' ``parity_error`` that the log already
reads, so its setup is closed by the repair of the new nets as the log's was.

The inputs of the log leave the cycle-4 registers of the banks (``s4_valid``, ``error_any``,
``s4_line`` and ``error_ways``) and pass the bank select before they reach ``error_log``, all
within one ``clk_core`` cycle. The four banks stand apart on the die (section Floorplan), and no
1.0 cell may move to shorten these paths, so they must be closed by the setup repair of the new
nets.

Neither memory BIST nor the sweep after a reset or after the fall of ``mbist_mode`` starts a
lookup. The sweep writes the all-zero word, which has even parity, and ``s2_valid`` follows the
launch alone, so neither can raise ``parity_error``. The log and its read flag keep their values
through BIST. The log is cleared only by the core reset and by a clear, and the flag also by an
error.

Resets
------

Each domain has its own reset synchronizer (``tsf_reset_sync``), and every flop is reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. The synchronizer has two
flops (``sample`` and ``settled``), and with ``test_mode`` low ``settled`` is the reset that every
register of the domain sees. In ``test_mode`` the synchronizer passes the pin straight through.

The ready and valid outputs of each domain are gated by ``settled`` alone (``core_out_enable``
and ``ring_out_enable``), the same flop that resets the logic behind them. The outputs therefore
change only at an edge of the domain's clock, also in a reset, and a pulse resets the whole
domain or nothing. With ``test_mode`` low the reset pins reach nothing but ``sample``. Releases
1.0 to 1.3 also gated the outputs with the pin (sections Release 1.3 ECO and Release 1.4).

After the core reset, ``tsf_init_ctrl`` clears every set of every way (256 cycles, all macros in
parallel), then starts the flush-all, and opens the ports when it is no longer busy. The fall of
``mbist_mode`` starts the same sequence once every transfer that the ports took is served, so no
March data is left in the arrays. The collars give the macros back on the first edge that sees
``mbist_active`` low, which is the earliest edge at which that sweep starts, so the sweep writes
through the functional path.

The register crossing between the ring node and ``tsf_regs`` is a four-phase level handshake.
A reset of either side returns it to idle without a request, and the core side ignores a request
that is already high when its reset ends, so an access is never repeated.

Memory BIST
-----------

``tsf_mbist_ctrl`` runs March C- on all 16 macros in parallel at 1.0 GHz, once with a solid
background and once with a checkerboard (``34'h2AAAAAAAA`` inverted on odd addresses). Each of
the ten operations per word takes one cycle. It broadcasts a command to the 16 collars, which
register it beside their macro, so the broadcast wire is a cycle of its own. Each
``tsf_mbist_collar`` compares the read data with the expected word and keeps a sticky fail bit.

The ``mbist_mode`` pin reaches only its two-flop synchronizer (``u_mbist_sync``). The
synchronized level, ``mbist_active``, closes the ports and is what the controller and the collars
read. The macros pass to BIST only once nothing that the ports took can still reach them. The top
level forms ``ports_served`` from these conditions:

* the ready registers of the snoop port and of every fill port are low (``snoop_ready``,
  ``port_ready``);
* no snoop is in the port or in cycle 1 (``snoop_next_valid``, ``snoop_launch``);
* no CACHE is in a fill port or launching (``cache_valid``, ``fill_launch``);
* every bank is idle, with no lookup in flight and an empty write queue (``idle`` of
  ``tsf_bank``).

``functional_idle`` is ``ports_served`` while ``mbist_active`` is high and no sweep runs. Once the
ports are closed nothing can start a lookup or a write, so the condition stays true until
``mbist_active`` falls, and it can be registered.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Register
     - Unit
     - Next state
   * - ``drained``
     - ``tsf_mbist_ctrl``
     - ``functional_idle``
   * - ``owned``
     - ``tsf_mbist_ctrl``
     - ``mbist_active && (owned || drained)``
   * - ``bist_owned``
     - ``tsf_mbist_collar``
     - The same as ``owned``, one copy beside each macro
   * - ``waiting``
     - ``tsf_mbist_ctrl``
     - Set by a start while ``owned`` is low, cleared on the first edge that sees ``owned`` high

The collar multiplexer is selected by ``bist_owned`` and the static ``test_mode``, so the
functional address, data and enable paths see one multiplexer and a register with a local load.
Ownership clears on the first edge that sees ``mbist_active`` low. A start
(MBIST_START in CONTROL) is taken while ``mbist_active`` is high. Before ownership it sets busy and
waits, and the controller issues its first command one edge after ownership. MBIST_CYCLES counts
from the write to done, so it includes the wait. The edges of the hand-over and the BIST count
are given in section Release 1.4.

In ``test_mode`` the collar bypasses its macro. The read data seen by the bank is then a register
that loads the write data XORed with a fold of the address and enables, so scan observes the logic
that drives the macro as well as the logic that reads it.

Scan
----

Every flop is a scan flop after the floorplan, and the chains are stitched by location after a
first global placement. Clock gates are ``ICG`` cells behind ``tsf_clock_gate``, with their test
enable on ``scan_en``. In ``test_mode`` the ring domain runs on ``clk_core`` through
``tsf_clock_mux``, so every chain shifts on one clock and needs no lockup latch. No chain ends
on the first stage of a synchronizer.

Sizes and margins
-----------------

The figures below rest on the workload of the verification plan: every cycle one snoop and one
CACHE in different banks, about 30% of CACHEs bring a new line, 20% add a sharer, 50% repeat,
about 10% of snoops hit, and cores acknowledge 4 to 20 cycles after an invalidate. The goal is
exactly one snoop and one CACHE accepted every cycle, so a single stall over the run already
misses it.

Snoop to invalidate
~~~~~~~~~~~~~~~~~~~

The pipeline table gives 7 cycles from the port register to the edge register. The route from
the north-west bank to the east pins, around the keep-out, is about 200 um and has the station
of cycle 6 on it, so each of cycles 5, 6 and 7 carries at most about 100 um of wire. A snoop
that gives way to a CACHE waits in cycle 1, before any of this wire, so the wire per cycle is
the same for it.

Completion delay
~~~~~~~~~~~~~~~~

A hit's invalidate is valid in cycle 8 at the latest, if the snoop gave way to a CACHE of its bank.
The last core acknowledges at most 20 cycles later (cycle 28). The edge register, the station and
the mask clear take three cycles (31), the completion head sees the entry done in cycle 32, and the
completion edge register drives it in cycle 33. ``CPL_DELAY`` is 36, which leaves three cycles for
invalidates that queue behind others at one core, four for a snoop that did not give way. The buffer
has 48 slots: 36 hold the snoops of the last 36 cycles, and the other 12 absorb completions that are
held. Under a snoop every cycle, each cycle of hold adds one slot of backlog for good, so 12 cycles
of hold in a run are allowed before ``snp_ready`` would fall.

Write queue
~~~~~~~~~~~

The workload writes 0.6 entries a cycle over the four banks (0.3 new lines and 0.2 new sharers per
CACHE, 0.1 cleared hits per snoop), 0.15 a bank, while each bank is idle in half the cycles on
average. A busy bank holds up to four reservations (cycles 1 to 4), and the credit that the arbiter
reads is registered a cycle ahead, so it counts one more. The random mix is not uniform over short
stretches: in the workload run one bank had a lookup in 80 of 84 cycles and its entries and
reservations reached 11. With 12 entries that stalled the snoop port once in 30,000 cycles (see the
testbench run record). With 16 entries the same run has no stall, and a stall needs about 12 entries
queued.

Shootdown and back-invalidate entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A shootdown entry is busy from cycle 4 to three cycles after its last acknowledge, 20 to 25
cycles on average. At 0.1 hits a cycle that is a Poisson count with a mean of 2 to 2.5. With
the 16 entries alone and six of them reserved for snoops in flight, the port stalled once 10
entries were busy, which the workload reached about once a run, and the first RTL did stall.
The four waiting registers raise the places to 20, so a stall needs 14 busy, about
4 x 10\ :sup:`-7` a cycle or once in 80 runs. The completion buffer grew from 44 to 48 slots,
because a snoop that waits may hold its completion for a few cycles.

A back-invalidate entry is busy for about 18 cycles on average. Once the filter is full, after
about 20,000 cycles of the workload, about 0.2 CACHEs a cycle evict a shared line, so about 4 of
the 15 entries are busy. Reserving an entry for every CACHE in flight would have stalled the
fill ports in about 3% of cycles. Instead a CACHE that finds no free entry at its commit is
retried, which never stalls a port.

Size and scan chains
~~~~~~~~~~~~~~~~~~~~

The number of walks tracked per core moves the size most. Synthesis at the slow corner gave
these counts (see the synthesis run record):

.. list-table::
   :header-rows: 1

   * - Walks per core
     - Cells
     - Flops
     - Area (um\ :sup:`2`, macros included)
   * - 3
     - 38,731
     - 11,284
     - 12,071
   * - 4
     - 39,576
     - 11,572
     - 12,234
   * - 5
     - 40,580
     - 11,905
     - 12,413
   * - 6
     - 41,615
     - 12,193
     - 12,602

Every value in the allowed range stays below 50,000 cells, and six is nearest, also with the
scan, clock tree and repair cells that the layout adds. The design therefore tracks six walks
per core, and a walk number is three bits wide. The sweep was made before the waiting registers
and the deeper write queues. With them, synthesis gives 45,805 cells and 13,601 flops, which
need 14 scan chains to stay at or below 1,000 flops a chain (972 each), so the block has 14
scan inputs and outputs.

Port drivers and loads
~~~~~~~~~~~~~~~~~~~~~~

Every input is driven by a repeater of the cluster's routing next to the block edge, taken as
``BUFx4_ASAP7_75t_R``, the middle of the kit's drive range, and the clock pins too. Every output
drives such a repeater (0.51 fF) through about 25 um of wire at 0.173 fF/um, about 4.8 fF,
taken as 5 fF.

Inside the block every data port meets one buffer next to its pin. The clock tree stage inserts
them and keeps the wire between each pin and its buffer from timing repair, which may size the
buffer but not remove it or put cells on that wire, so the chip and the timing model see one
buffer's pin at each port.

In the shift mode the test clock is 100 MHz. The scan inputs and the functional inputs of the
capture cycle come from the SoC's test access registers on the same clock, and the outputs go
to such registers. That network crosses the SoC, so it gets 40% of the period on each side of
the block: 4.0 ns outside for every input and output, with 0 as the minimum. The block keeps
6.0 ns, less 0.3 ns of uncertainty, for its longest shift paths, the scan enable tree (about
0.5 ns) and the hops from ``scan_in`` and to ``scan_out`` (about 0.2 ns). The scan ports keep the
same budget in the functional modes, where their paths are cut because they carry chain data
only while shifting.

Timing exceptions
~~~~~~~~~~~~~~~~~

Each exception has its reason in the constraints. In the functional and BIST modes:

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Path
     - Bound
     - Reason
   * - From ``core_active``
     - 1 ns, no hold
     - Asynchronous, read only through a two-flop synchronizer
   * - From ``rst_core_n``
     - 1 ns, no hold
     - Asynchronous assertion. With ``test_mode`` low it reaches only the first flop of its
       synchronizer.
   * - From ``rst_ring_n``
     - 10 ns, no hold
     - The same for the ring domain, whose synchronizer runs on ``clk_ring``
   * - ``mbist_mode``
     - Case analysis
     - Static for a session, held at 0 or 1 by the mode. It reaches only its synchronizer, and the
       collars select from the registered ownership, so both sides of every collar are timed in
       each mode.
   * - Between ``clk_ring`` and ``clk_core``
     - 1 ns, no hold
     - The four-phase handshake is the only path. Its levels pass two-flop synchronizers and
       its data is held until the far side has seen the level.
   * - From ``scan_in``, to ``scan_out``
     - cut
     - Chain data only while shifting, timed in the shift mode

The shift mode has no exception. Both domains run on ``clk_core`` there, so the capture cycle
between them is timed with setup and hold like any other path. Synthesis cuts the asynchronous
paths for its own run only, because its timer took the bounds as misses and slowed the whole
netlist. Sign-off keeps the bounds.

Protocol models
---------------

The message protocol and the bank pipeline are model-checked in Murphi (``make model``, see the
model run record). The message model has two cores with one walk each, shootdown and victim
entries, the flush-all, resets of the core domain, ``core_active`` and a core that stops
acknowledging. The pipeline model steps one bank cycle by cycle with the write queue, its
credits and drains, the tracker and the entry compare. Without the merge of the same-cycle push
and of the drained entry it loses a sharer, as the review predicted.

The message model found three faults in the plan, each now fixed and each a bench case:

#. A late acknowledge of an earlier flush-all, arriving after a reset, opened the ports while
   the core still held lines that the filter had lost. Fixed by the delivery rule and the
   256-cycle bound of the shootdown engine section.
#. A walker waited for ever for the response to a CACHE that the reset lost. Fixed by the
   kind-3 flush-all, on which walkers drop such CACHEs.
#. A response to a CACHE from before a core's reset could reach the core after it. Fixed by
   emptying the core's fill port and disarming its walks while ``core_active`` is low.

Writing the models also fixed these rules, which the interface states: the interconnect
treats every snoop accepted before a reset as complete when the ports open again; a walker reads
memory only after its READ handshake; an aborted walk ignores a response without retry, which
may leave an extra sharer but never a missing one; a READ in the same cycle as a snoop's
compare is not seen by it, which is safe because its memory read comes later; and a lookup
holds its write-queue credit to the end of cycle 4.

Floorplan
---------

The outline is a 3:2 rectangle whose area gives 54% utilization, counted as cell and macro area
over the core less the keep-out. The 16 macros take 6,001 um\ :sup:`2` (8.93 x 42 um each). With
the planned 7,200 um\ :sup:`2` of cells the core is about 196 x 131 um. The outline is set from
the first synthesis and frozen with the RTL. Releases 1.3C and 1.4 keep the macro plan, the pin
edges and the keep-out in a smaller outline (section Release 1.3C compact layout).

The north-east corner, a fifth of the width by a quarter of the height, is kept out for the
cluster's process and thermal monitor. It has a placement blockage and routing blockages on M1
to M5, so only M6 and M7 signals and the M8 and M9 grid cross it.

The macros stand upright in facing pairs with their pins on M4 on the left edge, mirrored where
they must face right, with a channel of about 12 um between the pins of a pair for the collars
and read registers. Banks 0 and 1 form a row along the north edge, west of the keep-out. Banks
2 and 3 stand at the south-west and south-east, which leaves the middle of the south edge for
the snoop and completion pins. The walk tracker and snoop pipeline sit above those pins, the
shootdown engine and completion buffer at the centre, and the fill and invalidate ports in
strips along the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - South
     - ``snp_*``, ``cpl_*``, ``clk_core``, ``rst_core_n``
   * - West
     - Fill, response, invalidate, acknowledge and ``core_active`` of cores 0 to 3
   * - East, below the keep-out
     - The same for cores 4 to 7
   * - North
     - ``ring_*``, ``clk_ring``, ``rst_ring_n``, ``test_mode``, ``mbist_mode``, ``scan_*``

Signals use M1 to M7 and pins M4 to M6. Power uses M8 and M9 straps with via stacks to the M1
and M2 rails and to the macros' M4 supply pins, and no supply strap on M3 to M7. Because M8 runs
parallel to the rails, the grid script places a VDD and a VSS strap on M9 over every channel and
every row segment boxed in by macros, the edge or the keep-out. Each group is one VDD and VSS
pair of 0.48 um straps 1.2 um apart, at most 10.8 um from the next. A via stack is as wide as its
strap, so at 0.48 um it lands 0.374 um wide on M7, inside the DRC deck's 0.64 um limit, and the
stacks block 8.5% of the vertical M3 tracks. The block's static drop is then 0.65% of the 3% allowed
(estimate, release sign-off), and the power grid record compares the wider and denser grids. Rows
in the channels are shorter than 14 um, so the floorplan script places a tap in every such row
segment.

RTL freeze
----------

The RTL is frozen at commit ``cc254c7``. Its synthesis gives 45,721 cells, and the floorplan
sets the outline from that area: a die of 201.312 x 134.460 um (27,068 um\ :sup:`2`) with a core
of 199.152 x 132.300 um, 53.9% utilized over the core less the keep-out. Any later change of the
RTL needs a reason from a sign-off report, a review finding or a failing test, and the run
records name it. Releases 1.1 to 1.4 leave the frozen RTL as it is and keep their changes as
patches (sections Release 1.1 ECO, Release 1.2 ECO, Release 1.3 ECO and Release 1.4).

Release 1.1 ECO
---------------

Release 1.1 is made as a functional ECO on the signed-off layout of release 1.0, so that the 1.0
placement, clock trees and route stay as they were signed off. The 1.0 RTL, testbench, layout
scripts and database stay as they are. The change is kept as two patches under ``eco/error_log``,
one for the RTL and one for the testbench, and make applies them to copies of ``rtl/`` and ``tb/``
under ``build/error_log``. Every bench run of release 1.0 runs again on the patched copies.
Synthesis runs on the patched RTL exactly as for release 1.0, and its netlist is the source of the
new logic.

The layout stage starts from the 1.0 database as it leaves its timing ECO stage and makes these
changes:

#. It copies the fan-in cones of the new and changed registers from the synthesized netlist into
   the database. Where random simulation pairs a net of a cone with a net of release 1.0 and a
   solver proves the two equal, the 1.0 net is reused and the gates behind it are not copied.
   Gates that the change leaves without a load are removed.
#. It places the new cells in free sites next to the logic that they connect to, with every 1.0
   cell locked.
#. It clocks each new flop from an ungated leaf of its clock's tree (``clk_core``), or from the
   1.0 clock gate that the synthesized netlist gives it. The new write-data flops of the ring node
   hang on the ring clock's tree like their 1.0 neighbours (``req_wdata[1:0]``). No clock tree is
   built again.
#. It repairs slew, capacitance, setup and hold on the new and changed nets only.
#. It puts each new scan flop on the nearest chain that has room, keeping every chain within the
   limit of 1,000 flops and within 5% of the others, and writes the chain file again. The block
   keeps its 14 chains and scan ports.
#. It routes the changed nets and keeps the rest of the route.
#. It adds fill and writes the merged GDS as for release 1.0.

Release 1.1 is signed off with its own configuration, which keeps the locked limits of release
1.0 and reads the patched RTL, so the equivalence check compares the final netlist with release
1.1. Its frozen table holds the pins, the pin order, the outline and the placement of every 1.0
cell against the 1.0 database, and lists each removed 1.0 cell with the reason for its removal.
Its goals bound the cells added and the nets rerouted, and allow no 1.0 cell to move.

In the run ``signoff-c90651f`` the cones held 1,119 cells, of which 286 gates and the 60 new flops
were copied, 313 nets were reused and 113 gates were removed. The layout stages added 391 cells
(bound 692), moved none and rerouted 975 nets (bound 1,300). Setup at SS went from +27.9 to +27.6
ps, and the worst hold at FF fell from +8.9 to +7.0 ps. The stages, the bounds and the figures are
recorded in the run record of the release 1.1 ECO (Release 1.1 ECO: first-error log).

Release 1.2 ECO
---------------

Release 1.2 is made as a second functional ECO, on the signed-off layout of release 1.1, in the
way that release 1.1 was made on release 1.0. Releases 1.0 and 1.1 stay as they are and still
build. The change is kept as two patches under ``eco/log_clear``, which apply on top of those of
release 1.1. make copies the patched 1.1 sources from ``build/error_log`` into ``build/log_clear``
and applies the 1.2 patches there, so the three layers are applied in turn and nothing under
``rtl/`` or ``tb/`` changes. The 1.2 bench keeps every case of release 1.1 and changes an
expectation only where the clear rule changed. Synthesis runs on the 1.2 RTL as for the earlier
releases, and its netlist is the source of the new logic.

The start database is the release 1.1 ECO database as it leaves its timing stage, before fill,
together with its netlist and scan chain file. The patch stage writes it out as a DEF
(``start.def``), which is the reference of the sign-off's frozen table. The 1.1 placement, clock
trees and route thus stay as they were signed off.

Shared stages
~~~~~~~~~~~~~

The layout stages are the ones in ``flow/eco/`` that made release 1.1. They are not copied for
each release. Each run takes these settings, and ``make log_clear-gds`` runs the stages of
release 1.2 into ``build/log_clear/layout``:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Setting
     - Release 1.1
     - Release 1.2
   * - Start database
     - Release 1.0 after its timing ECO stage
     - Release 1.1 ECO after its timing stage
   * - Start netlist and chain file
     - Those of release 1.0
     - Those of the release 1.1 ECO
   * - Patch folder
     - ``build/error_log/layout/patch``
     - ``build/log_clear/layout/patch``
   * - Prefix of new cells and nets
     - ``eco_``
     - ``eco12_``

The prefix keeps the cells of the two ECOs apart in the database and in the reports of the new
logic's worst paths. Because release 1.1 runs the same stages with its own settings, a change
to them is shown to be safe only when release 1.1 signs off again.

Netlist patch
~~~~~~~~~~~~~

The netlist patch compares the synthesized 1.2 netlist with the final netlist of release 1.1 and
copies the fan-in cones of the new and changed registers, reusing start nets as for release 1.1.
A register counts as changed when any of these holds:

* the cone of its next state in the 1.2 netlist differs in structure from its cone in the start
  netlist;
* its cone reads a register that the start netlist does not have;
* a solver finds an input on which its next-state functions in the two netlists differ.

Every proof must be decided. A proof that the solver leaves undecided within its time limit
(60,000 ms a miter, about ninety times the slowest proof of releases 1.1 to 1.3 on a loaded
machine) stops the patch with an error that names the pair of nets and the limit; it never
counts the register as changed, so that the patch, and the layout built from it, cannot depend
on the load of the machine that computes it. The solver's seeds and thread counts are fixed, so
a decided proof gives the same answer under any load and any limit.

Random signatures only propose pairs of nets for reuse and decide nothing about a register
alone. The 16 log bits show why. Their next state in release 1.2 differs from release 1.1 only
in a cycle in which a write to 0x05 is served with data equal to the log while the flag is
clear, which random vectors practically never produce. Judged by signature, the log would count
as unchanged, the patch would hold only the flag and the ID bits, and the bounds derived from it
would be too small. The log's cone reads the new flag, so it counts as changed by the first two
rules before any proof is tried. The failing cases of ``make eco-patch-fails`` include a
register whose change only such a rare input shows, and a proof held undecided by a short limit.

Hold on change
~~~~~~~~~~~~~~

The start database still carries the don't-touch marks that the 1.1 patch stage set on the 1.0
nets and cells, because the 1.1 finish stage releases them only in its own later database. The
1.2 patch stage first releases every mark, as that finish stage does, and then sets the marks
of release 1.2 on the start nets and cells that the patch leaves alone. It stops with an error if
a net that it must repair is still marked. A marked start net could drive the new flop's scan
input near the register unit, where fast-corner hold is closest to its limit (+7.0 ps in the
release 1.1 run ``signoff-c90651f``), and no stage could buffer it.

Layout steps
~~~~~~~~~~~~

The stages then make the changes listed for release 1.1 (section Release 1.1 ECO). Every 1.1 cell
keeps its place, and the gates that the patch leaves without a load are removed and listed. The
new flop ``log_read_flag`` takes ``clk_core`` from an ungated leaf and becomes a scan flop on the
nearest chain that has room within the limit of 1,000 flops and within 5% of the others. Slew,
capacitance, setup and hold are repaired on the new and changed nets alone, those nets alone are
routed again, and fill and the merged GDS follow as before.

The bounds on the cells added and the nets rerouted are derived from the patch before the layout
stages run, by the rule of release 1.1. Cells added may reach the cells of the patch plus one
repair buffer for each of its new nets, and nets rerouted may reach twice the nets on the patch's
own pins. No 1.1 cell may move.

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is signed off with ``signoff/tsf_log_clear.toml``. It includes the specification's
locked limits unchanged, has the modes, constraints and exceptions of the 1.1 configuration with
their reasons, and reads the 1.2 RTL and the synthesized 1.2 netlist. The equivalence checks
therefore compare the final 1.2 netlist with the synthesized 1.2 netlist and with the 1.2 RTL.
Its ``[frozen]`` table holds against the 1.1 database (``start.def``) and keeps the pins, the pin
order, the outline and the placement of every 1.1 cell. It lists each 1.1 cell that the patch
removes, with the reason for its removal. Its goals bound the cells added and the nets rerouted,
and allow no 1.1 cell to move.

Release 1.2 was signed off by a run from a clean checkout that rebuilt releases 1.0, 1.1 and 1.2 in
turn at a fixed thread count. It ran the whole sign-off of each with its own configuration, followed
by the project's own checks of its final netlist and layout and by its views, and checked that the
final DEFs of releases 1.0 and 1.1 that it rebuilt had the sha256 of their signed-off layouts. Each
release counts as signed off only when its sign-off ends in SIGNOFF PASS, so that run passed with
three such lines. Checking 1.0 and 1.1 by their DEF hashes alone would leave the 1.1 bench,
equivalence and views unchecked after a change to the shared stages and make rules.

The run ``signoff-dbeac23`` made release 1.2 this way from a clean checkout. The patch held 80
gates and one flop, reused 131 start nets and removed 79 start cells, and the bounds derived from
it were 162 cells added and 420 nets rerouted. The layout stages added 96 cells, moved none and
rerouted 367 nets, and the three configurations ended in SIGNOFF PASS, with setup at +27.6 ps
and hold at +6.7 ps at their worst (``runs/eco_log_clear.rst``).

Release 1.3 ECO
---------------

Release 1.3 is made as a third functional ECO, on the signed-off layout of release 1.2, in the
way that release 1.2 was made on release 1.1. Releases 1.0, 1.1 and 1.2 stay as they are and still
build, and their behaviour in the two cases below is listed as errata in the Interlaken-TSF
interface document (section Releases). The change is kept as two patches under
``eco/cpl_order``, which apply on top of those of release 1.2. make copies the patched 1.2 sources
from ``build/log_clear`` into ``build/cpl_order`` and applies the 1.3 patches there, so the four
layers are applied in turn and nothing under ``rtl/`` or ``tb/`` changes. The 1.3 bench runs every
case of release 1.2, changes an expectation only where release 1.3 changes the interface, and adds
the cases of the completion order and the reset width. Synthesis runs on the 1.3 RTL as for the
earlier releases, and its netlist is the source of the new logic.

Completion order
~~~~~~~~~~~~~~~~

The interface bounds each completion to 9 cycles after the last acknowledge that it waits for,
also when one flush-all holds many snoops (Interlaken-TSF interface document, section Snoop and
completion). Releases 1.0 to 1.2 can miss that bound. When a flush-all ends, every entry and waiting
register that it held is done in the same cycle, and the unit resolves one of them a cycle, the
done oldest waiting snoop first and then the lowest-numbered done entry. The completion buffer
sends in acceptance order, so when the oldest held snoop sits in a high-numbered entry it is
resolved last and every completion behind it waits. A trace of the ``flush_order`` run of the
release 1.3 bench on the 1.2 RTL showed it: the oldest of 20 held snoops sat in entry 15 and was
resolved twentieth, after the four waiting snoops and entries 0 to 14 (testbench run record).

Release 1.3 resolves in completion order. The completion buffer keeps a pointer to the oldest
slot that it has not yet seen resolved (``pending``) and a register with the slot after it
(``pending_next``), and gives both to the shootdown engine as ``oldest_slot`` and ``oldest_next``.
Each cycle the engine resolves, in this order of priority:

#. a done entry whose slot is ``oldest_slot``;
#. a done entry whose slot is ``oldest_next``;
#. the done oldest waiting snoop, or else the lowest-numbered done entry, as in release 1.2.

Release 1.4 changes the last rule (section Shootdown engine).

The buffer's head is not used for the compare, because it waits on a resolved slot until that
completion is due in cycle 36, and the oldest unresolved snoop can then lie two or more slots
further on. The pointer steps over one resolved slot a cycle, which is as fast as the head can
send, and stops at the slot that the next snoop will be written to. The second compare is needed
because the pointer moves one cycle after the resolve of its slot is written. A resolve written in
cycle d sets the slot's resolved bit at the end of d, and the pointer moves at the end of d+1, so
in d+1 only the slot after it can match. With the pointer alone, nothing would match in d+1 and
the last rule would resolve a younger snoop. Eight snoops held in entries 7 down to 0 would then
leave in d+1, d+3, d+5, d+7 and d+8 to d+11, and 20 held would leave about 10 cycles late.

``pending_next`` is a register of its own (six flops, reset to 1) so that the engine compares the
entry slots with two registers, and no incrementer and no subtraction of ages lies on its resolve
path. That path holds the 32 compares of six bits, the select of ``resolve_slot`` and
``resolve_count`` over the 16 entries and the 4 waiting registers, and the slot write enables of
the buffer. It was timed at placement before the layout stages went on (run record of the release
1.3 ECO). In release 1.3, when all 48 slots are taken and the pointer stands on the slot that the
next snoop will be written to, it waits until a slot frees, and for those cycles the last rule
decides. Release 1.4 changes this (section Release 1.4).

Every entry is older than every waiting snoop, because an entry is loaded from a new snoop only
while none waits. A done oldest waiting snoop is therefore younger than every busy entry. In release
1.3, while an entry is busy and one is free, it parks in the free entry with empty masks, where the
slot compare resolves it in its turn. It neither resolves ahead of the older entries nor holds up
the waiting snoops behind it. With no entry busy it is the oldest unresolved snoop and resolves in
place, as in release 1.2. Release 1.4 changes when it parks (section Release 1.4).

The snoop-to-invalidate path of 7 cycles and the cycle of the snoop's lookup don't change, and the
invalidate pickers are untouched. Assertions in the RTL check that a done entry at the head, or at
the slot after it while none is at the head, is never passed over, and that every busy entry is
older than every waiting snoop.

Ports held through a short reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 1.2 the ready and valid outputs are gated by the reset pin alone. When the pin
rises before the synchronized reset has acted, as after a pulse low at two edges, the outputs show
their values from before the reset until it acts, and a transfer accepted on that edge is
dropped. Release 1.3 gates every ready and valid output of the core domain with ``rst_core_n`` and
the second stage of its synchronizer (``settled``), and ``ring_out_valid`` with ``rst_ring_n`` and
the second stage of the ring synchronizer. ``tsf_reset_sync`` gains an output for ``settled``. The
outputs are then low from the fall of the pin until the first edge at which the synchronized reset
has acted on every register behind them.

The first stage (``sample``) keeps its single load, the second stage. A pulse that ends near an edge
can leave ``sample`` metastable while the pin and ``settled`` are high. Gated by ``sample``, the AND
gates would pass that level to 26 outputs and into the receivers' flops, and its net across the die
would take resolution time from the synchronizer. The outputs are gated by the pin and by flop
outputs only, so no new path leads from an input port to an output port.

The interface sets a minimum width of three rising edges of the domain's clock, with which
``settled`` is low before the pin rises even if the first edge is missed. In release 1.3 a shorter
pulse is also unsafe, because the logic behind the gates uses the ungated handshakes, and a pulse
that resets nothing can take a held snoop twice or lose an invalidate. In ``test_mode`` the
synchronizer is bypassed and ``settled`` is an ordinary scan flop, which holds the outputs low for
two more ``clk_core`` edges after the pin rises. Release 1.4 takes the pin out of the gate (section
Release 1.4).

Layout stages of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The start database is the release 1.2 ECO database as it leaves its timing stage, before fill,
together with its netlist and scan chain file. The stages of ``flow/eco/`` run with the settings
of release 1.3, and ``make cpl_order-gds`` runs them into ``build/cpl_order/layout``:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Setting
     - Release 1.2
     - Release 1.3
   * - Start database
     - Release 1.1 ECO after its timing stage
     - Release 1.2 ECO after its timing stage
   * - Start netlist and chain file
     - Those of the release 1.1 ECO
     - Those of the release 1.2 ECO
   * - Patch folder
     - ``build/log_clear/layout/patch``
     - ``build/cpl_order/layout/patch``
   * - Prefix of new cells and nets
     - ``eco12_``
     - ``eco13_``
   * - Clock leaves that take no new flop
     - None
     - ``clknet_leaf_238_clk_core``

The worst hold of release 1.2, +6.7 ps at FF in the shift mode, lies on a 1.0 scan hop whose
capture leaf, ``clknet_leaf_238_clk_core``, also clocks flops that the earlier ECOs added. That hop
may not lose margin, so the patch stage skips the leaf when it chooses the nearest ungated leaf
for a new flop, and it stops with an error if no other leaf is left.

As for release 1.2, the patch stage first releases every don't-touch mark that the start database
still carries from the 1.2 patch stage, then sets the marks of release 1.3 on the start nets and
cells that the patch leaves alone. Every 1.2 cell keeps its place, and the gates that the patch
leaves without a load are removed and listed. The twelve ``pending`` and ``pending_next`` flops
become scan flops on
the nearest chain that has room within the limit of 1,000 flops and within 5% of the others.
Slew, capacitance, setup and hold are repaired on the new and changed nets alone, those nets alone
are routed again, and fill and the merged GDS follow as before. The bounds on the cells added and
the nets rerouted are derived from the patch before the layout stages run, by the rule of release
1.1, and no 1.2 cell may move.

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is signed off with ``signoff/tsf_cpl_order.toml`` (``tsf_cpl_order``). It includes the
specification's locked limits unchanged, has the modes, constraints and exceptions of the 1.2
configuration with their reasons, and reads the 1.3 RTL and the synthesized 1.3 netlist. Its
``[frozen]`` table holds against the 1.2 database (``start.def``) and keeps the pins, the pin
order, the outline and the placement of every 1.2 cell. It lists each 1.2 cell that the patch
removes, with the reason for its removal. Its goals bound the cells added and the nets rerouted,
and allow no 1.2 cell to move.

Release 1.3 was signed off by a run from a clean checkout that rebuilt releases 1.0 to 1.3 in turn
at a fixed thread count and ran the whole sign-off of each with its own configuration, followed by
the project's own checks and its views. The 1.3 DEF then joined the list of signed-off final DEFs
(``signoff/released_defs.sha256``). ``make signoff-1.3`` rebuilds releases 1.0 to 1.3 and 1.3C
to those DEFs, runs the benches of 1.0 to 1.2, and signs off 1.3 and 1.3C in full with their own
checks (section Sign-off of release 1.4).

The run ``signoff-ad3dba2`` of commit ``ad3dba2`` gave SIGNOFF PASS for ``tsf``, ``tsf_error_log``,
``tsf_log_clear`` and ``tsf_cpl_order``. In it the 1.3 patch held 1,093 gates and 12 flops and
removed 568 start cells, and the bounds derived from it were 2,210 cells added and 3,246 nets
rerouted. The layout stages added 1,171 cells and moved none. At global route, setup at SS was +18.0
ps at its worst, on a 1.2 path that now ends in one patch cell, and the resolve path of the new
logic (slot write enables) kept +35.7 ps. After routing, the timing stage read setup at SS of +22.1
ps and hold at FF of +8.1 ps at their worst and repaired nothing, and the sign-off read +30.2 ps of
setup and +6.774 ps of hold. The run record of the release 1.3 ECO lists the rest.

Release 1.3C compact layout
---------------------------

Release 1.3C is the RTL of release 1.3 in a smaller outline, for the SoC's cost-reduced
floorplan, where the two instances of the block take twice its area. It has the ports, timing,
function and ID (0x75F3) of release 1.3. The ID names the RTL release, so software cannot tell
1.3 from 1.3C, and the SoC tells the two layouts apart by their views. The layout is new: it
starts from the synthesized netlist of release 1.3, and the floorplan, pins, power grid,
placement, scan order, clock tree and routing are built again by the stage scripts of release
1.0 with the settings of layout release ``1.3C`` (``LAYOUT_RELEASE=1.3C``). With their default
settings the same scripts build releases 1.0 to 1.3 as before, to their signed-off final DEFs.
The targets are those of release 1.0, with a die area of at most 24,360 um\ :sup:`2`, 10% below
27,068 um\ :sup:`2`.

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

The floorplan script fits the largest 3:2 die of 24,360 um\ :sup:`2` onto the row grid: a core
of 188.946 x 125.010 um (3,499 sites by 463 rows) with the margin of 1.08 um, and a die of
191.106 x 127.170 um (24,303 um\ :sup:`2`, 10.2% below release 1.0). The monitor does not shrink
with the block, so the keep-out keeps its release 1.0 size of 40.262 x 33.615 um at the
north-east corner, 21% of the new width and 26% of the new height. Snapped outward to the rows it
starts at (150.822, 93.420) um. The cells and macros of release 1.3 (7,594 and 6,001
um\ :sup:`2`) fill 60.85% of the core less the keep-out (22,339 um\ :sup:`2`) at the floorplan,
against 53.9% in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 to 1.3
     - Release 1.3C
   * - Die (um)
     - 201.312 x 134.460
     - 191.106 x 127.170
   * - Die area (um\ :sup:`2`)
     - 27,068
     - 24,303
   * - Core (um)
     - 199.152 x 132.300
     - 188.946 x 125.010
   * - Keep-out as laid (um)
     - 40.284 x 33.750
     - 40.284 x 33.750
   * - Band between the macro rows (um)
     - 48.3
     - 41.0
   * - Horizontal M4 and M6 tracks across the band
     - 1,761
     - 1,495
   * - Utilization at the floorplan
     - 53.9%
     - 60.85%

Macros and band
~~~~~~~~~~~~~~~

The macro plan of release 1.0 fits unchanged. A facing pair is 29.86 um wide (two macros of
8.93 um and a collar channel of 12 um) and a bank 60.26 um (two pairs 0.54 um apart). Banks 0 and
1 stand along the north edge from the west corner to x = 122.14 um, which leaves 28.7 um before
the keep-out for the north pins. Banks 2 and 3 stand in the south-west and south-east corners,
and the 68.4 um between them (x = 61.34 to 129.77 um) take the snoop and completion pins with
the logic that serves them.

The band between the macro rows falls from 48.3 to 41.0 um (y = 43.08 to 84.09 um), so it has
15% fewer horizontal tracks for the same east-west nets. In release 1.0 it held the tightest
routing of the block and most of the gcell edges over the global router's reserve. Two changes
were planned to take load off it. The first, pins spread along the whole edge, overloaded the
M6 over the south banks and was dropped (next section). The second, placement that spreads the
logic of the north banks against the router's reserve, is kept (section Placement).

The region of each unit is where the first placement of release 1.3C put it (``4_place`` of the
first trial, the 10th to the 90th percentile of its cells' positions). Cells whose names carry no
unit are counted with the unit that most of their neighbours belong to. Areas are those of the
placed cells, scan flops and repair buffers included (8,926 um\ :sup:`2` in all).

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Unit
     - Area (um\ :sup:`2`)
     - Share
     - Region (x, y in um)
   * - Bank logic (queues, slots, compare)
     - 3,393
     - 38.0%
     - 14 to 133, 33 to 99: the band and the collar channels of both rows
   * - Shootdown engine
     - 2,171
     - 24.3%
     - 119 to 177, 47 to 99: the east of the band, under the keep-out
   * - Walk tracker
     - 1,145
     - 12.8%
     - 51 to 97, 7 to 42: south middle, west of the snoop pins
   * - Collars
     - 785
     - 8.8%
     - in the channel of each pair
   * - Fill ports and arbiter
     - 634
     - 7.1%
     - 43 to 184, 28 to 65: the south half of the band
   * - Completion buffer
     - 410
     - 4.6%
     - 106 to 123, 4 to 33: south middle, above the completion pins
   * - Registers, ring and BIST controller
     - 286
     - 3.2%
     - 103 to 140, 83 to 125: north, between bank 1 and the keep-out
   * - Snoop pipeline and the rest
     - 102
     - 1.1%
     - 68 to 91, 2 to 58: above the snoop pins

Pins
~~~~

The pins keep the edges and the order of release 1.0. Each core's fill, response, invalidate,
acknowledge and ``core_active`` pins (94) take a quarter of their edge's span, cores 0 to 3 from
the north down the west edge and 4 to 7 down the east edge. The plan spread both spans from 2 um
above the core's south edge to 2 um below the keep-out (88.3 um for 376 pins), to keep the port
nets of the southern cores out of the band. The first trial showed the cost: those nets crossed
the south banks on M6, the only horizontal layer above the macros' obstructions, and overflowed
at the strap groups over them (compact layout record, trial T1). The spans are therefore those of
release 1.0, between the macro rows: 2 um inside the rows on the west (45.1 to 82.1 um as placed)
and from 2 um above the south row to 2 um below the keep-out on the east (45.1 to 85.8 um as
placed). The 66 south pins lie between the south banks (x = 63.4 to 127.6 um) and the 69 north
pins between bank 1 and the keep-out (x = 124.2 to 148.8 um).

Placement
~~~~~~~~~

The cells fill more of the band than in release 1.0, and the placer judged routing demand against
the whole capacity of each layer while the global router keeps a quarter of it in reserve. The
bank logic then stayed packed below the back-to-back macros of each north bank, where the strap
groups drop their stacks on every rail. Placement of release 1.3C therefore swells cells in
congested areas until the estimated demand is 65% of the capacity
(``place_routability_target``). Release 1.0 keeps the placer's default.

Power grid, scan and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid script of release 1.0 finds the channels, the row segments and the macros by query and
places 19 M9 pairs (12 over macro columns, 6 over row segments and 1 to close a gap) and 432 M8
strap pieces. The 14 scan chains are ordered from the placement, and the clock tree is built as
in release 1.0. The run record of the compact layout gives the static drop, the chain lengths
and the skew and insertion delay beside release 1.3.

Release 1.4
-----------

Release 1.4 is the RTL of release 1.3 with six faults mended, and it reads ID 0x75F4 (``ID_VALUE``
in ``tsf_pkg``), so that software can tell it from releases 1.3 and 1.3C, which read 0x75F3. Its
ports and protocols are those of release 1.3, and the behaviour of the earlier releases in the six
cases is listed as errata in the Interlaken-TSF interface document (section Releases). The RTL and
bench changes are kept as two patches under ``eco/fixes``, which apply on top of those of release
1.3. make copies the patched 1.3 sources from ``build/cpl_order`` into ``build/fixes`` and applies
the 1.4 patches there, so nothing under ``rtl/`` or ``tb/`` changes. The bench keeps the twelve runs
of release 1.3 and adds each new case to the run that already holds its kind of traffic
(``eco/fixes/bench_runs.mk``). Synthesis runs on the 1.4 RTL as for the earlier releases.

Walk compare of a held snoop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 the walks were compared from the cycle-1 register ``s1``, in the first cycle that a
snoop spent there (``s1_valid && s1_first``). A snoop that waited in the port for a write-queue
credit was therefore compared as many cycles late as it waited, while the interface's retry rule
counts from the accepting edge. A READ taken during the wait was marked stale, and a CACHE whose
READ came before the snoop could be recorded. The later lookup found that record and sent the
line shootdown, so the completion was still correct, but the walker could use the result until
the shootdown arrived.

Release 1.4 compares every snoop in cycle 1 counted from its acceptance, whatever the port does.
``compare0_line`` is loaded from the incoming line on the accepting edge and ``compare1_line``
from it on the next edge, each through a clock gate of its own, and ``compare1_valid`` enables
the compare. The port, the skid and ``s1`` are unchanged and still carry the snoop to its lookup.
Two registers of their own are used, rather than the port registers, because a snoop that arrives
while the port holds others is in the skid register, so the compare would need a select by age.
They also feed the 48 walk comparators from a register and keep that fan-out off the launch path.
``compare0_line`` also stands for the snoop in its cycle 0, whose line the tracker compares a
cycle early with the line of a CACHE in cycle 3. In release 1.3 that was the line of the port
register, the snoop that would be compared next.

Bank turn
~~~~~~~~~

In release 1.3 a CACHE was not eligible while the snoop that launched next was in its bank, so it
waited for as long as snoops of its bank arrived in every cycle, without a bound. Release 1.4 keeps
the snoop first when the two meet and gives the CACHE its bank's turn (section Fill). The snoop
keeps priority because the shootdown bound of the safety case rests on its invalidate, and it loses
at most one cycle because it gives way to one CACHE at most. ``s1_yielded`` records that the snoop
in cycle 1 has given way, and ``snoop_next_yielded`` then keeps every other CACHE of that bank
ineligible until it has launched. The turn is a flag per core (``bank_turn``), beside the CACHE that
holds it, and it clears when that CACHE is granted or leaves its port, so a turn never outlives its
CACHE. A turn is given only while no CACHE of the snoop's bank holds one, which the RTL asserts.

The arbiter still chooses in cycle 0 of the CACHE. The snoop pipe reads the fill launch of its bank
in cycle 1 and holds the snoop for that cycle, as it holds it for a write-queue credit. The costs,
with a write-queue credit and no CACHE of another core ahead in round-robin order, are these:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - Without giving way
     - After giving way
   * - Response to a CACHE
     - Cycle 6
     - Cycle 7
   * - Invalidate of an uncontended hit
     - Cycle 7
     - Cycle 8
   * - Shootdown credit of a snoop that missed
     - From cycle 6
     - From cycle 7

In the workload a snoop and a CACHE accepted together fall in different banks, so neither gives
way and the goal of one snoop and one CACHE a cycle is unchanged. The invalidate of a snoop that
gave way stays within the bound of 8, and ``CPL_DELAY`` still leaves it three cycles for
invalidates queued at one core (section Completion delay).

Waiting registers
~~~~~~~~~~~~~~~~~

In release 1.3 the four waiting registers were a ring from head to tail, and only the head could
resolve without an entry. A waiting snoop that needed no invalidate once its back-invalidate or
flush-all had been acknowledged kept its shootdown credit until every snoop ahead of it had moved
into an entry. A done head also parked whenever an entry was busy and another free, even when no
entry was at the completion pointer, which gave its credit back one cycle late.

Release 1.4 keeps the waiting registers as a free list with six order bits (section Shootdown
engine), and any done waiting snoop resolves in place, so its credit comes back in the cycle that
the interface gives for a snoop in an entry. The order of the resolve port has these reasons:

* The two slot compares come first, because the completion buffer sends in acceptance order, so
  the snoop at its pointer holds up every completion behind it (section Release 1.3 ECO). They cover the entries alone,
  because every busy entry is older than every waiting snoop.
* The head comes before the other waiting snoops, because it is the oldest of them and its
  completion is due first.
* Among the others the lowest-numbered done register is taken, because their completions wait
  for the head anyway. A four-bit priority pick is shorter on the resolve path than an age pick,
  which feeds only the registered head.
* A done head parks only while one of the slot compares takes the port, and only if an entry is
  free. The slot compare then resolves it in its turn, and the snoops behind it can move into
  entries in the meantime. With the port free it resolves at once.

A loaded register becomes younger than every other, and the order of a free register is never
read, so the order bits need no reset. The head is registered because it selects the wide fields
of a move. Its next value is the oldest register that stays busy, taken from the order bits before
they change, or the register that is loaded if none stays. A new waiting snoop takes the
lowest-numbered free register. All four are busy only while an entry is free, and then the head
leaves, so the snoop takes the head's register and the load needs no resolve decision. The entries
take their count and slot from the head whenever it could enter, since a park waits for the slot
compares and no new snoop loads an entry while one waits, so the resolve decision stays off the
entries' clock gates and selects. Assertions in the RTL check that the head is the oldest busy
register, that the order bits agree with the slots' distances from the pointer, and that a done
waiting snoop is passed over only for a done entry at the pointer or after it.

Completion pointer when every slot is taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pointer ``pending`` equals ``result_slot``, the slot that the next snoop is written to, both
when no snoop lies ahead of it and when all 48 slots have been written ahead of it. Release 1.3
stopped the pointer in both cases. When the buffer was full, the last rule of the resolve order
decided until a slot freed, and once the next snoop was written into that slot the pointer named
the youngest snoop until it was resolved, so the held snoops in between were resolved by entry
number.

Release 1.4 adds one flop, ``pending_full``. It is set by a result written into the slot just
before the pointer and cleared when the pointer steps, and the pointer steps over a resolved slot
when it is not on ``result_slot`` or when the flag is set. ``pending`` and ``pending_next`` stay
six-bit registers, so the resolve path timed in release 1.3 gains nothing, and the flag lies on the
pointer's own step enable alone. An assertion checks that no result is written while the flag is
set, which the slot credit of ``snp_ready`` ensures.

Memory BIST hand-over
~~~~~~~~~~~~~~~~~~~~~

In release 1.3 the collars were selected by the ``mbist_mode`` pin, while the ports and the
pipeline saw its two-flop synchronized copy. The macros left the functional path at the rise of
the pin, so a lookup or a queued write in flight reached no macro. A snoop taken in the cycle or
two before the rise could complete without its invalidate, queued writes were lost, and the ports
took transfers for two more edges.

Release 1.4 reads the pin only through ``u_mbist_sync`` and hands the macros over in steps (section
Memory BIST). If the pin rises between edges ``r-1`` and ``r``, ``mbist_active`` rises on edge
``r+1`` and closes the ports, and the ready registers fall on ``r+2``, one edge later if ``r`` comes
too soon after the rise to be seen. Every transfer taken up to then is served as without BIST.
``functional_idle`` holds from the cycle after the edge that ends the last lookup's cycle 4 or
writes the last queued entry, once no sweep runs. ``drained`` registers it on the next edge, and
``owned`` and the 16 copies of ``bist_owned`` rise on the edge after that. With nothing in flight
the macros pass to BIST on ``r+4``.

``functional_idle`` gathers the ready registers, the snoop and fill ports and the queue counts of
the four banks from across the die, so it is registered before it fans out. Because it stays high
until ``mbist_active`` falls, the register costs one edge and nothing else. Each collar keeps its
own copy of the ownership with the same inputs, so the select is a register output with a local
load. The collar's chip enable then stays a single AND-OR level, as it was with the static pin,
and no case analysis is needed on the select, so both sides of every collar are timed in the
functional and BIST modes. Ownership clears on the first edge that sees ``mbist_active`` low,
which is the edge at which ``tsf_init_ctrl`` starts the sweep. The sweep's first write therefore
goes through the functional side, and the ports stay closed in that cycle as before.

A start taken on edge ``s`` while ``owned`` is low sets busy and ``waiting``. The controller starts
issuing on ``o+1``, where ``o`` is the edge at which ``owned`` rises, and MBIST_CYCLES counts every
cycle of busy, so a run that waited reads 5,124 + (``o`` + 1 - ``s``) cycles instead of 5,124. A
start waits instead of being refused so that software may write it right after raising
``mbist_mode`` without a retry rule, and counting the wait keeps the counter on busy alone.
Assertions in the RTL check that no functional access reaches a macro that BIST owns and that the
controller issues commands only while it owns the macros.

Outputs in a reset
~~~~~~~~~~~~~~~~~~

In release 1.3 the ready and valid outputs were gated by the reset pin and ``settled``
(``core_out_enable = rst_core_n && core_settled``, and the same for the ring). They fell at the
moment the pin fell, between clock edges, and a receiver whose flops sampled that fall in their
setup and hold window could count a transfer in one flop and not in another.

Release 1.4 gates the outputs with ``settled`` alone (``core_settled``, ``ring_settled``). With
``test_mode`` low ``settled`` is also the reset of every register of the domain, so the ports and
the logic behind them agree in every cycle. Let ``c1`` be the first edge at which ``sample`` takes
the pin's low level. The outputs are low from just after ``c2``, and the reset acts on ``c3``.
Transfers on ``c1`` and ``c2`` are ordinary handshakes, and the reset drops those that the block
has not yet answered, which the flush-all after the reset covers. A pulse now resets the whole
domain or nothing, and the ports never show a level that the logic did not see. The cost is that
the outputs follow the logic for two edges after the fall of the pin, where release 1.3 lowered
them at once. With ``test_mode`` low the pin reaches only ``sample``, so no path leads from a reset
pin to an output port. In ``test_mode`` the registers follow the pin and the outputs still follow
``settled``, so they go low one edge after the registers are reset and stay low until two edges
after the pin rises.

Sign-off of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is signed off with ``signoff/tsf_fixes.toml`` (``tsf_fixes``). It includes the locked
limits of release 1.3C (``signoff/tsf_compact.limits.toml``) unchanged, reads the 1.4 RTL, its bench
runs (``eco/fixes/design.json``) and the synthesized 1.4 netlist, and signs off the final DEF and
GDS in ``build/fixes/layout``. Its modes, constraints, port budgets and exceptions are those of the
1.3C configuration, with their reasons. Two crossing reasons differ. With ``test_mode`` low each
reset pin is read only by the first flop of its synchronizer, so assertion and release both act at
an edge of the domain's clock, and ``mbist_mode`` is read only by its synchronizer, with the collars
selecting from the synchronized copy. Like 1.3C it has no ``[frozen]`` table, because the layout is
new.

``make fixes-signoff`` is the release run of release 1.4. It builds the layout, runs the whole
sign-off with this configuration and then the project's own checks of the final netlist and layout
with its views (``make fixes-own-checks``). ``make signoff-1.3`` is the release run of releases 1.3
and 1.3C, and ``make signoff-earlier`` signs off releases 1.0 to 1.2 in full.

Layout of release 1.4
~~~~~~~~~~~~~~~~~~~~~

The layout is built as the release 1.3C layout, from the release 1.4 netlist, and its run record
gives the figures.

Release 1.5
-----------

Release 1.5 is the RTL of release 1.4 with the sweep after the fall of ``mbist_mode`` mended, and
it reads ID 0x75F5, so that software can tell it from release 1.4. Its ports and protocols are those
of release 1.4, and release 1.4's behaviour in this case is listed as an erratum in the
Interlaken-TSF interface document (section Releases). The RTL and bench changes are two patches
under ``eco/mbist_fall`` on top of those of release 1.4, applied to copies in
``build/mbist_fall``. The bench keeps the twelve runs of release 1.4 and adds its cases to the
``mbist`` run (``eco/mbist_fall/bench_runs.mk``).

Sweep after the fall of ``mbist_mode``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.4 ``tsf_init_ctrl`` starts the sweep on the first edge that sees ``mbist_active``
low, whatever the ports took on the edges after the rise. The Interlaken-TSF interface document
lists what a snoop then sees (section Releases, subsection Errata of releases 1.0 to 1.4).

Release 1.5 adds the state ``HOLD`` to ``tsf_init_ctrl``. On the edge after the fall of
``mbist_active`` the controller enters ``SWEEP`` if ``ports_served`` holds, as release 1.4 did,
and ``HOLD`` if it does not. ``HOLD`` keeps the ports closed, lets the banks launch and drain as
in normal operation, and moves to ``SWEEP`` on the first edge at which ``ports_served`` holds with
``mbist_active`` low. It stays in ``HOLD`` while ``mbist_active`` is high again, because BIST may
then own the macros. The same ``ports_served`` gates the hand-over on the rise, so every
transfer that the ports take around a rise and a fall is looked up, written and completed as
without BIST before the filter is cleared. When BIST has run, the ports have long been served, and
the sweep starts on the same edge as in release 1.4. STATUS reads neither ready nor sweep running
while the controller holds. An assertion in ``tsf`` checks that no sweep cycle meets a transfer
that the ports took, beside the one in ``tsf_bank`` that no lookup launches into the sweep.

Sign-off of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is signed off with ``signoff/tsf_mbist_fall.toml`` (``tsf_mbist_fall``). It includes
the locked limits of release 1.3C (``signoff/tsf_compact.limits.toml``) unchanged, and reads the
1.5 RTL, its bench runs (``eco/mbist_fall/design.json``), the synthesized 1.5 netlist and the final
DEF and GDS in ``build/mbist_fall/layout``. Its modes, constraints, port budgets and exceptions are
those of release 1.4. ``mbist_mode`` has a crossing entry of its own, whose reason states that the
pin may change with the clocks running, since the ports, the collars and the initialization act
on its synchronized copy and wait for the ports' transfers on both edges. Each mode's constraints
hold the pin at that mode's value, so the crossing check finds no path from it and takes the entry
on its reason.

``make signoff`` is the release run of release 1.5. It builds the layout, runs the whole sign-off
with this configuration and then the project's own checks of the final netlist and layout with
its views (``make mbist_fall-own-checks``). ``make fixes-signoff`` is the release run of release
1.4. On every landing CI runs the lock, design, bench, coverage and mutant checks of release 1.5
and the lock, design and bench checks of releases 1.0 and 1.4. It also builds the placements of
releases 1.5 and 1.4, proves each placed netlist equal to its RTL, runs the early sign-off on each
placed DEF and the four-state check on each RTL, and runs the floorplan checks on faulty copies of
the 1.5 placement.

Layout of release 1.5
~~~~~~~~~~~~~~~~~~~~~

The layout is built as the release 1.4 layout, from the release 1.5 netlist
(``flow/layouts.mk``), with the port buffers kept from timing repair (section Port drivers and
loads), which the layouts of 1.3C and 1.4 did not do. Its run record gives the figures.
