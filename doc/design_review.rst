Interlaken-TSF design review
============================

The plan was reviewed against the requirements alone, by working concrete cases through it. Each row
below is a failing case that the review showed, with the fix that the specification now contains and
the test or run that covers it. Rows R1 to R18 come from the first review of the plan, rows C1 to C6
from a second one, rows E1 to E5 from the review of the release 1.1 ECO plan, rows F1 to F5 from the
review of the release 1.2 ECO plan, rows G1 to G3 from the review of the release 1.3 ECO plan and
rows H1 to H5 from the review of the plan of the compact layout, release 1.3C. No requirement was
eased. Section Faults of release 1.3 lists the faults that release 1.4 mends, and section Fault of
release 1.4 the fault that release 1.5 mends.

Bench runs are named as in ``design.json`` (for example ``test=directed``), those of release
1.1 as in ``eco/error_log/design.json``, those of release 1.2 as in
``eco/log_clear/design.json``, those of release 1.3 as in ``eco/cpl_order/design.json``, those
of release 1.4 as in ``eco/fixes/design.json`` and those of release 1.5 as in
``eco/mbist_fall/design.json``. The protocol models are run by ``make model`` and
recorded in the runs folder.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight stores to one line in eight cycles: later snoops compare the shootdown entries
       before the first snoop's entry exists, miss, and complete while cores still hold the
       line. A snoop to a victim one to three cycles after the evicting commit misses both the
       filter and the victim entry.
     - high
     - The victim and flush-all compare is in cycle 4 and includes entries allocated in that
       cycle. A snoop that matches takes an entry that depends on them. Older shootdowns of
       the same line are covered by the completion order.
     - ``test=directed`` (burst of 8, victim snoops), pipeline model
   * - R2
     - Two CACHEs of one set one cycle apart: the second merges before the first's update is
       queued and loses a sharer, or both take one free way.
     - high
     - The cycle-3 merge takes the update pushed in the same cycle, youngest last.
     - ``test=directed``, pipeline model
   * - R3
     - An update drained in the cycle after a lookup's read is in neither the read data nor the
       queue at that lookup's merge.
     - high
     - The entry drained in the previous cycle joins the merge. Lookups never wait between
       read and merge.
     - ``test=directed``, random runs, pipeline model (the model without the forwarding fails)
   * - R4
     - A READ armed the tracker only at its commit, behind the arbiter, so a store in that
       window was missed.
     - high
     - A READ writes its tracker entry in its port register's cycle, without arbitration.
     - ``test=directed``, message model
   * - R5
     - A READ cleared the stale bit, so a store to a level-1 line was forgotten by the next
       READ.
     - high
     - Only the CACHE response clears stale. A CACHE of another line, or of an unarmed walk, is
       retried. The walk order is part of the interface.
     - ``test=directed``, message model
   * - R6
     - A snoop whose tracker compare falls in the commit cycle set stale too late.
     - low
     - The commit also tests the same-cycle tracker match.
     - ``test=directed`` (sweep of the snoop from commit minus 3 to plus 3)
   * - R7
     - One completion per snoop and one slot per cycle: a hit waiting for acknowledges loses
       slots for good, and ``snp_ready`` falls.
     - high
     - Completions leave in acceptance order a fixed 36 cycles after acceptance.
     - ``test=workload`` (asserts ``snp_ready`` never falls)
   * - R8
     - A registered ready on the invalidate path loses or repeats an invalidate.
     - medium
     - Every valid/ready output has a skid buffer at its edge register. Invalidate credits
       return through a register.
     - ``test=backpressure``
   * - R9
     - The workload had no READs.
     - medium
     - The workload sends READ and CACHE pairs.
     - ``test=workload``
   * - R10
     - The planned models could not evict and had no drain timing.
     - medium
     - One set of two ways with three lines, drains in any idle cycle, adjacent lookups.
     - ``make model``
   * - R11
     - The flush-all after reset waited for cores held in reset. A late acknowledge from before
       the reset was counted against a reused entry.
     - high
     - ``core_active`` removes a core from every mask. The flush-all has its own code.
       Acknowledges before a core's flush-all acknowledge are ignored.
     - ``test=inactive``, ``test=core_reset``, message model
   * - R12
     - A reset of ``clk_core`` alone forgot an armed walk, and the readies stayed high until the
       synchronized reset.
     - high
     - Every walk is disarmed. Ready and valid outputs are gated by the raw pin.
     - ``test=core_reset``
   * - R13
     - After a parity error the flush-all matched no line, had no code, and no entry.
     - high
     - A busy flush-all matches every line and has its own code. An error while it is busy
       makes it run again. A ring bit injects wrong parity.
     - ``test=directed`` (parity through the ring)
   * - R14
     - A ring reset alone lost flit framing, and a toggle handshake replayed a request.
     - medium
     - A first-flit mark. The node waits for it after reset. A four-phase level handshake.
     - ``test=ring_reset``
   * - R15
     - March data stayed in the arrays after BIST without a reset.
     - medium
     - Ports are not ready while ``mbist_mode`` is 1, and its fall starts the sweep and the
       flush-all.
     - ``test=mbist``
   * - R16
     - The 12 um macro channels leave row segments without taps.
     - high
     - The floorplan script places a tap in every segment under 14 um.
     - floorplan check in CI, ``signoff run --early``
   * - R17
     - Channel rows were fed only where an M9 strap happened to fall.
     - medium
     - A VDD and a VSS M9 strap over every channel and boxed-in row segment.
     - power grid check in CI
   * - R18
     - Back-invalidates could delay a shootdown to cycle 9.
     - low
     - A core takes the line shootdown of the picked shootdown entry ahead of a back-invalidate.
     - ``test=latency``
   * - C1
     - A snoop that hits could complete while an older back-invalidate of the same line was
       still unacknowledged, and a miss could match two victim entries.
     - high
     - Every snoop, hit or miss, depends on every matching back-invalidate entry and on the
       flush-all, through a dependency mask.
     - ``test=directed`` (``inv_ready`` held low 100 cycles)
   * - C2
     - The order between a write reaching memory and its snoop was not defined, so an
       interconnect that holds the write until the completion lets a stale walk be recorded.
     - high
     - The interface requires the write to be visible before ``snp_valid`` and forbids holding
       it for the completion.
     - message model, every bench run (the bench's memory obeys the rule)
   * - C3
     - A full write queue and a lookup waiting at commit for a victim entry block each other.
     - high
     - A lookup launches only with a queue slot reserved. A CACHE that finds no free victim
       entry at commit is retried. Nothing waits after launch.
     - pipeline model, ``test=directed`` (slow acknowledges)
   * - C4
     - Neither scan nor BIST observed the functional address and enables of a macro.
     - high
     - In ``test_mode`` the bypass register loads the write data XORed with a fold of the
       address and enables.
     - ``make scan-capture`` captures 13 patterns through every chain of the final netlist and
       compares them with the good netlist's response; ``make scan-capture-fails`` ties one
       collar's address bit to 0 and sees 32 mismatches. No ATPG or fault simulation is run
       (``runs/scan_bist.rst``)
   * - C5
     - Snoops launched in cycle 1 and CACHEs in cycle 2, so a quarter of CACHEs met the next
       snoop in their bank.
     - high
     - The arbiter chooses in the port register's cycle, so a snoop and a CACHE accepted
       together launch together.
     - ``test=workload``
   * - C6
     - No mode timed the scan capture cycle between the two clock domains.
     - medium
     - The shift mode leaves ``scan_en`` free with the ring domain on ``clk_core``, and has no
       asynchronous exception between the domains.
     - sign-off timing in mode ``shift``

Faults found later
------------------

The protocol models and the testbench found these faults after the review. They changed the
architecture, so the fixes were worked through the same cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A late acknowledge of an earlier flush-all, arriving after a reset, opened the ports
       while the core still held lines that the filter had lost.
     - high
     - A flush-all acknowledge counts only after that flush-all was accepted at the core's
       port, and a core acknowledges a flush-all within 256 cycles.
     - message model, ``test=core_reset``
   * - M2
     - A walker waited for ever for the response to a CACHE that a reset lost.
     - high
     - The flush-all after a reset or BIST has invalidate kind 3, on which walkers drop their
       waiting CACHEs.
     - message model, ``test=core_reset``
   * - M3
     - A response to a CACHE from before a core's reset reached the core after it.
     - medium
     - While ``core_active`` is low the core's fill port is emptied without a response and its
       walks are disarmed.
     - message model, ``test=inactive``
   * - B1
     - A READ that arrived behind a CACHE waiting for the arbiter armed its walk too late, so a
       stale fill was recorded.
     - high
     - READs arm their walk in the cycle after the handshake, never behind a CACHE.
     - ``test=directed``, random runs
   * - B2
     - The ports opened for one cycle after the fall of ``mbist_mode``, before the sweep.
     - medium
     - The ports stay closed in the cycle that sees the fall.
     - ``test=mbist``
   * - B3
     - The workload stalled the snoop port: nine busy shootdown entries plus six reserved left
       none, and a busy bank filled its 12-entry write queue.
     - high
     - Four waiting registers behind the 16 entries with an exact free count, and 16-entry
       write queues.
     - ``test=workload``
   * - E1
     - Copying whole fan-in cones recopies the 16 entry parity trees (33 XOR2 each, 528 cells)
       and the whole ring read multiplexer (about 150 cells), so the patch is about 760 cells
       and any fixed bound of 400 fails.
     - high
     - The netlist patch reuses every 1.0 net that simulation pairs and a solver proves equal,
       and the cells-added bound is derived from the patch's own count and its repair buffers
       before the layout stages run.
     - ECO record (patch cell count, cells added, removed, resized), goal ``cells_added``,
       ``equiv`` of the 1.1 configuration
   * - E2
     - A new flop hung on the nearest leaf can land behind a clock gate (the banks' read-data
       flops are gated by stage 2, so a WAYS register beside them keeps a stale mask when no
       stage-2 lookup runs) or behind the ring clock multiplexer near the register unit (a
       ``clk_ring`` flop misses one-cycle error pulses).
     - high
     - Each new flop takes its clock from the nearest leaf below the source that the synthesized
       1.1 netlist gives it, found by tracing the tree through buffers only: ``clk_core`` with
       no gate or multiplexer above, or the ring clock multiplexer for the ring node's new
       write-data flops.
     - ``equiv`` and ``crossings`` of the 1.1 configuration, ``test=error_log`` (idle-bank case)
       on the final ECO netlist in ``gatesim``, ECO record (clock arrival)
   * - E3
     - Copied cells come from a netlist synthesized without wires: the 215 um bank-to-register
       nets get no repeaters (RC about 320 ps, over the 320 ps transition limit), and new scan
       hops get no hold repair while 1.0 hops sit at +8.9 ps.
     - high
     - Slew, capacitance, setup and hold are repaired on the new and changed nets only, with
       every 1.0 cell and net held. The paths met without the optional pipeline register.
     - ``electrical`` and ``slack`` of the 1.1 configuration, ECO record (worst paths of the new
       logic)
   * - E4
     - Read-then-clear over the ring takes at least 80 core cycles: an error in between only sets
       OVERFLOW and the clear erases it, and a resent write after a clear that took effect
       erases a new first error.
     - medium
     - A write clears the log only when its data equal the register's value, so software writes
       back what it read. A write-back of a value with OVERFLOW set still clears the errors that
       followed it, and a resent write clears a new error of exactly the same content; the
       interface states both.
     - ``test=error_log`` (error between read and write-back, resent write after a new error,
       clear and capture in one cycle)
   * - E5
     - Chains hold 971 to 972 flops, so each has 28 free places, and flops placed together all
       pick the same nearest chain end (68 flops with a per-bank pipeline stage: 1,040 flops,
       7% over the shortest).
     - medium
     - Each new flop goes on the nearest chain that stays at or under 1,000 flops and within 5%
       of the shortest, ahead of its nearest flop there, and the chain file is written again.
     - ``make check-targets`` and ``make scan-sim`` on the ECO layout, chain file read back by
       ``make views-check``
   * - F1
     - The netlist patch judged a register unchanged when its signature over random vectors
       matched. The next state of the 16 log bits in release 1.2 differs from 1.1 only when a
       write to 0x05 is served with data equal to the log while the read flag is clear, about
       one vector in 2\ :sup:`28`, so the patch would hold only the flag and the ID bits, the
       bounds would be derived from that, and equivalence and the blind-write bench case would
       fail.
     - high
     - A register counts as changed when its cone differs in structure from the start netlist,
       reads a new register, or is not proved equal by the solver. Random signatures alone
       decide nothing.
     - ``make eco-patch-fails`` (rare-write case), ``equiv`` of the final 1.2 netlist in the
       1.2 configuration, ``test=error_log`` of release 1.2 (blind-write case)
   * - F2
     - The 1.1 database after its timing stage still carries the don't-touch marks of the 1.1
       patch stage. A 1.0 net that release 1.1 left alone may drive the new flop's scan input
       near the register unit, where fast-corner hold is already +7.0 ps
       (``signoff-c90651f``), and no stage may buffer it.
     - high
     - The patch stage releases every mark first, then sets the marks of release 1.2, and stops
       if a net that it must repair is still marked.
     - ``slack`` of the 1.2 configuration (hold at FF in the shift mode), release 1.2 ECO record
       (new scan hops)
   * - F3
     - Inside the block a write is served like a read. If a write also set the read flag,
       resends could erase an error. The write-back of V clears the log but is not reported
       done, a new identical error clears the flag, the resent write is ignored but sets the
       flag, and a third send clears an error that software never read.
     - medium
     - Only a served read of ERROR_LOG sets the flag, and a clear that takes effect clears it.
     - ``test=error_log`` of release 1.2 (resend after a new identical error, blind write with
       and without a read before it)
   * - F4
     - With a failing way in a busy set, an error arrives in every window between the read and
       the write-back, every write-back is ignored, and a driver that loops until the log reads
       0 never ends.
     - medium
     - Software clears the log once per poll, with one read, one write-back and one more read,
       and ends the poll whatever the second read shows. The log keeps the first error, and
       PARITY_ERRORS counts them all.
     - ``test=error_log`` of release 1.2 (an error in every window over several polls), the
       once-per-poll sequence in the Interlaken-TSF integration notes (section Error log)
   * - F5
     - Signing off release 1.2 alone and checking 1.0 and 1.1 by DEF hashes leaves the 1.1
       bench, equivalence and views unchecked after the shared ECO stages and make rules
       change, while every release, each ECO included, must pass the sign-off command.
     - medium
     - ``make signoff`` signs off releases 1.0, 1.1 and 1.2 at a fixed thread count and checks
       the final DEFs of 1.0 and 1.1 against their signed-off sha256.
     - The clean-checkout ``make signoff`` run, with three SIGNOFF PASS lines
   * - G1
     - The plan resolved the done snoop whose slot is the completion buffer's head. A resolve is
       written in cycle d, the completion leaves in d+1, and the head moves only at the end of
       d+1, so in d+1 nothing matches and the fallback resolves a younger snoop. Eight snoops held
       by one flush-all in entries 7 down to 0 leave in d+1, d+3, d+5, d+7 and d+8 to d+11, and
       20 held leave about 10 cycles late.
     - high
     - The shootdown engine compares each done entry's slot with the buffer's pointer to its
       oldest unresolved slot and with the slot after it, each a register of its own. The
       compare, the 20-input select and the slot write enables are timed at placement.
     - the flush_order case of release 1.3, which the directed run ends with (20 held in the reverse of acceptance order, a gap of
       exactly one cycle between completions), the random runs of release 1.3 with parity errors
       (``test=random`` at seeds 1 and 2), ``slack`` of the 1.3 configuration (setup at SS)
   * - G2
     - The plan gated the ports with both synchronizer stages. A pulse that ends near an edge can
       leave the first stage (``sample``) metastable while the pin and ``settled`` are high, and
       the AND gates pass it to 26 outputs and into the receivers' flops. ``sample`` would also
       drive a net across the die, taking resolution time from the synchronizer.
     - medium
     - The ports are gated by the pin and ``settled`` only, and ``sample`` keeps its single load.
       The minimum width is three rising edges, so that ``settled`` is low before the pin rises
       even if the first edge is missed.
     - the reset_width case of release 1.3, which the core_reset run ends with (a reset of minimum width in
       mid-traffic on each domain, with an access in the first cycle after it), ``crossings`` of
       the 1.3 configuration
   * - G3
     - The plan said that a pulse below the minimum may reset the domain or not but drops no
       accepted transfer. A pulse low across one edge that ``sample`` resolves to 1 resets
       nothing, while the ports show ready and valid low at that edge and the logic behind them
       uses the ungated handshakes. A held snoop is taken twice, or an invalidate counted as sent
       never reaches its core and its entry stalls.
     - medium
     - The interface forbids a pulse below the minimum and says that the block is undefined until
       a reset of full width, for ``rst_core_n`` and ``rst_ring_n`` alike.
     - The reset width table of the Interlaken-TSF interface document (section Resets and modes),
       the minimum-width cases of the reset_width case of release 1.3
   * - H1
     - At 23,000 um\ :sup:`2` (15% smaller) the band between the macro rows falls from 48.3 to
       37.7 um, 22% fewer horizontal tracks for the same east-west nets, and the cells fill about
       62% of the core less the keep-out and macros. Release 1.0's tightest routing and five in
       six of its edges over the reserve lay in that band.
     - high
     - The outline is at most 24,360 um\ :sup:`2` (band 41.0 um). The band, the pin spans and the
       unit regions are sized from their nets in the specification (section Release 1.3C compact
       layout), and a smaller outline is taken only where the first trial's map shows room.
     - The trials T1 to T5 of the compact layout record, with the congestion map by direction
       after each, and ``routing`` of ``tsf_compact``
   * - H2
     - The gate "no global-route overflow" before detailed routing would have stopped release 1.0,
       which closed with 14 tracks over the 25% reserve, all under M9 via stacks. 1.3C keeps that
       grid, so every run would stop or the gate would be waived without a record.
     - high
     - ``7_route`` starts detailed routing only when the router reports no edge short of real
       tracks, every edge over the reserve lies under an M9 strap group (counted in the log), and
       setup misses by at most 50 ps. The detailed router's violations then judge.
     - ``make check-stages-fail`` (an edge away from the groups, edges short of tracks and an
       unread count each stop the gate), the trials of the compact layout record, 0 violations in
       ``routing`` of ``tsf_compact``
   * - H3
     - Checking 1.0 to 1.3 by DEF hash alone drops their sign-off on a figure (18,702 s for four
       releases) taken beside other runs, while the installed command's shift-setup reading of
       the unchanged 1.0 layout moved from +4.879 to +1.410 ns.
     - high
     - The release run (``make signoff``) rebuilds releases 1.0 to 1.3 to their signed-off DEFs
       with their benches and signs off 1.3 and 1.3C in full with the own checks.
       ``make signoff-earlier`` signs off 1.0 to 1.2 in full once a release. The shift reading is
       explained from the report (release 1.3 record, section Shift-mode setup).
     - The release run ``signoff-90c4e81`` (every final DEF to its hash, the benches of 1.0 to
       1.2, SIGNOFF PASS for 1.3 and 1.3C with their own checks, 11,848 s) and the run
       ``signoff-earlier-90c4e81`` of ``make signoff-earlier`` in the table of runs, the README's
       table of releases. The whole five-configuration run was not timed on an idle machine.
   * - H4
     - The netlist patch of 1.1 to 1.3 gave each proof 5,000 ms and counted an undecided register
       as changed, so under load a proof time-out gave another patch and another 1.3 DEF.
     - high
     - An undecided proof stops the patch with an error, with a limit of 60,000 ms a proof. The
       signed-off patches and DEFs still come out.
     - ``make eco-patch-fails`` (a miter held undecided stops the patch), two rebuilds of 1.3 to
       the signed-off DEF in the record of the patch proofs
   * - H5
     - Release 1.3C keeps 1.3's ID 0x75F3 while the targets table reads "ID: a value per release",
       so the claim that it meets every target is false, and a new ID would need an RTL and bench
       change that the plan rules out.
     - medium
     - 1.3C is a layout variant of 1.3. The ID names the RTL release, and the SoC tells the layouts
       apart by their views. The targets table's ID row says so.
     - The Interlaken-TSF interface document (section Releases), the README's targets and releases
       tables

Faults of release 1.3
---------------------

Release 1.4 mends these six faults of release 1.3, which releases 1.0 to 1.2 share except where
the case says otherwise. Their cases were added to the release 1.4 testbench, each in the run that
already holds its kind of traffic (``eco/fixes/bench_runs.mk``). The directed run takes its new
cases after a power-up each, ahead of the completion order after a flush-all.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The collars switched the macros to BIST at the raw ``mbist_mode`` pin, while the ports
       and the pipeline saw its two-flop synchronized copy. A snoop taken in the cycle or two
       before the rise completed without its invalidate, queued writes were lost, and the ports
       kept taking transfers for two edges after the rise.
     - high
     - The pin reaches only its synchronizer. Its synchronized level closes the ports, and the
       macros pass to BIST only once everything taken is served (``functional_idle``, then
       ``drained``, then ``owned`` and a ``bist_owned`` in each collar). A start waits for
       ownership and its wait counts in MBIST_CYCLES.
     - ``test=mbist`` of release 1.4 (``mbist_mode`` raised in the first cycles of a snoop and of
       an evicting CACHE), the RTL assertions that no functional access reaches an owned macro
       and that commands go out only under ownership
   * - I2
     - Once all 48 completion slots were taken, the pointer to the oldest unresolved slot stood on
       the slot that the next snoop is written to and then named the youngest snoop, so the held
       snoops were resolved by entry number and a completion could miss the bound of 9 cycles
       after its last acknowledge. Release 1.3 only.
     - medium
     - A flag beside the pointer (``pending_full``) marks a buffer written all the way round, and
       the pointer then steps over its resolved slot. The six-bit compares of the resolve path
       are unchanged.
     - ``test=directed`` of release 1.4 (the oldest completion slot after all slots were taken),
       the RTL assertion that no result is written while the flag is set
   * - I3
     - A snoop waiting in the port was compared with the walks only when it left the port
       (``s1_valid && s1_first``). A READ taken during the wait was marked stale, and a CACHE
       whose READ came first could be recorded, so a walker could use a stale result until the
       line shootdown arrived.
     - medium
     - Two compare registers (``compare0_line``, ``compare1_line``) follow the accepted snoop, so
       every snoop is compared in cycle 1 after its acceptance, whether or not the port holds it.
     - ``test=directed`` of release 1.4 (snoops held in the port against the walks)
   * - I4
     - A CACHE of the bank of the snoop that launched next was ineligible, so it waited without a
       bound while snoops of its bank arrived in every cycle.
     - medium
     - A CACHE that gives way takes its bank's turn (``bank_turn``, a flag per core), and the
       snoop waits one cycle while the CACHE launches. A snoop gives way at most once, so its
       invalidate leaves by cycle 8 (7 if it did not give way), and a CACHE is answered by cycle
       7 (6 if it did not give way).
     - ``test=directed`` of release 1.4 (CACHEs beside a snoop in every cycle), the RTL
       assertions of one turn a bank and of a snoop that gives way once
   * - I5
     - A done waiting snoop that needed no invalidate resolved only at the head of the waiting
       registers, so it kept its shootdown credit until the snoops ahead of it had moved into
       entries, and ``snp_ready`` rose late.
     - low
     - The waiting registers are a free list with six age-order bits and a registered head. Any
       done waiting snoop resolves in place, and its credit comes back in the cycle that the
       interface gives, wherever it stands.
     - ``test=backpressure`` of release 1.4 (the snoop that waits for a back-invalidate placed
       behind other waiting snoops), the RTL assertions on the head and the age order
   * - I6
     - The ready and valid outputs were gated by the raw reset pin (``core_out_enable =
       rst_core_n && core_settled``), so they fell between clock edges, where a receiver can take
       a transfer in one flop and not in another.
     - medium
     - The outputs are gated by the synchronizer's second flop alone (``core_settled``,
       ``ring_settled``), the flop that resets the domain, so they change only at a clock edge.
     - ``test=core_reset`` and ``test=ring_reset`` of release 1.4 (pins moved between clock
       edges, with the outputs checked against the edges), ``crossings`` of the 1.4
       configuration

Fault of release 1.4
--------------------

Release 1.5 mends this fault of release 1.4. Releases 1.0 to 1.3 have it within their erratum
"A snoop and ``mbist_mode``". Its cases were added to the mbist run of the release 1.5 testbench
(``eco/mbist_fall/bench_runs.mk``), which fails on the RTL of release 1.4 and passes on that of
release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - A fall of ``mbist_mode`` within three edges of its rise started the sweep on the first edge
       that saw ``mbist_active`` low, whatever the ports had taken on ``r`` to ``r+2``. A bank
       may not launch or drain its write queue during the sweep, so a snoop still in the port
       launched into the sweep, so that the sweep's write of that cycle was lost and its set kept
       its records, or waited past cycle 36, when its completion slot sent the previous
       occupant's ``txn`` and count.
     - high
     - ``tsf_init_ctrl`` holds the fall in state ``HOLD`` until the ports have served what they
       took (``ports_served``: no transfer held in a port or on its way to a bank, every bank's
       write queue empty) and only then starts the sweep. The hand-over on the rise waits for
       the same condition.
     - ``test=mbist`` of release 1.5 (the pin high at one to six edges, behind a full write queue
       and with nothing queued, and an evicting CACHE on ``r`` to ``r+2``), the RTL assertions
       that no sweep runs while a transfer is unserved (``tsf``) and that no bank launches
       during the sweep (``tsf_bank``)
